r04: RTL restructured for the clock, and the synthesis script
=============================================================

Run r01 missed the clock at global placement by 143.8 ps, with 51.2 ns of negative slack, and every failing
group was logic depth that started at the accumulator or its period terms. The RTL was changed without moving
any port cycle (commit 5dc9634; the bench stays bit-exact):

- the NCO's 11-or-12 count is a register, summed a cycle ahead for each source of the next accumulator value,
  so neither the loop select nor the burst timer waits for a carry chain;
- the burst timer's join and start compares are registered a cycle ahead, and the period select in front of the
  NCO's step adders is one gate on registered selects;
- the loop filter selects its gains a cycle ahead and forms each product as a carry-save tree with the
  saturation compares beside it;
- the register file and grant queue sum both outcomes of a late increment and select with it;
- the interpolator lane registers its coefficient row as one word, because synthesis had folded the lane-phase
  register into the table.

Global placement of that RTL with the flow of r01 (``make place``, 8 threads) gave::

  worst slack max -113.82
  tns max -6241.21

================================================= ============== ===============================
Group at global placement, slow corner            r01 (ps)       r04 (ps)
================================================= ============== ===============================
u_nco.phase -> u_state_manager.ending_offset      -143.8         -113.8
frequency and period terms -> u_nco.lane_offset   -117.5         -101.1
period terms -> u_nco.step_11, step_12            -115.1         -94.0
lane phase -> coefficient ROM                     -136.7         met
end-of-burst fan-out (baseline_enable, drain)     -131.3         met
loop filter frequency and energy                                 -37.7
================================================= ============== ===============================

The accumulator loop itself now meets at the slow corner (``make loop-slack``: setup +7.0 ps from
u_nco.twelve_loop, preload path +370.7 ps; fast corner +389.6 ps, hold +38.5 ps, placement estimate, ideal
clocks). ``make vt-mix``: SLVT 938 of 54,323 cells (1.73%).

The remaining groups are adders that ABC's default speed script maps as ripple chains: that script recovers area
on every path shorter than its own longest one, and the logs show the adders off that path as chains of
majority cells. Trial syntheses of the same RTL with ``ABC_AREA = 1`` (whose script keeps the carry trees)
reached +4.8 ps and no negative slack at global placement, with 9,440 um2 against 9,502. Run r05 takes that
setting into the committed flow.

.. image:: img/r04_place.png
   :width: 600
