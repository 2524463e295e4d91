r13: make signoff of the fixed register file, one net over the slew limit
=========================================================================

Run r13 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e810d2c beside the project's checkout, with
build/ a link to an empty folder. e810d2c takes the register file's response data and status out of the core
reset (design review, D4), which the synchronizer skew test had shown to be wrong, so every stage ran again for
the new RTL. The run took 126 minutes at 8 threads and ended with status 2: sign-off failed on slew, the own
clock report failed on one SRAM lead, and the model check of that commit's hand-off failed.

Sign-off
--------

::

  FAIL  electrical   7 of 13 items passed, 104 s
        fail slew/func/SS: 50 pins over; worst _088457_/B 0.3684 ns (at most 0.32), _088455_/A1 0.3683 ns (at most 0.32)
        fail slew/func/FF: 51 pins over; worst _088457_/B 0.3917 ns (at most 0.32), _088455_/A1 0.3916 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 106 s
  PASS  clocks       16 of 16 items passed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL bcdr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the limit is a load of one net, net3630: 84 loads driven by place3631, a BUFx10 that the
placement repair put in the register file's east end. The driver's output slew is 97 ps, and the loads see up
to 368 ps at SS, because the wires that the ECO timing round laid when it routed the layout again add up to
8.7 kOhm over 18.8 fF. The round judges setup, hold and the clock after that route, but not slew or
capacitance, and no repair follows it. At FF the slew is higher still (392 ps), as the wire's RC does not scale
with the corner.

The own scripts, on the same layout::

  loop slack slow: setup 133.5 ps ..., hold 91.5 ps ..., preload path setup 395.2 ps hold 91.5 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 496.6 ps ..., hold 39.5 ps ..., preload path setup 646.0 ps hold 39.5 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 303 of 58017 cells (0.52%, limit 25%), LVT 57714, RVT 0, SRAM 0: PASS
  SRAM u_state_manager.u_loop_state.u_macro/clk: 53.4 ps ahead of the clk mean (limit 30 to 50 ps)
  clock report slow (extracted): FAIL, u_state_manager.u_loop_state.u_macro/clk 53.4 ps ahead
  clock report fast (extracted): PASS
  worst paths func slow / fast, shift slow / fast: 10 paths listed (extracted parasitics, propagated clocks): PASS
  scan enable slow / fast: 5676 scan flop and 38 clock gate SE pins, all driven from scan_en (extracted parasitics): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  measure selftest on the routed layout: PASS

The clock round moved the loop-state SRAM's chain up one level, since its lead of 23.0 ps was under the window;
routing again put it at 71.9 ps. The timing round then put a BUFx2, the slowest trim it offers, in front of the
chain for 49.6 ps, and routing once more left 53.4 ps. The hand-off of e810d2c failed its model check as at
d1e96e8 (inputs up to 23.4 ps optimistic). The hand-off of bd93655 was then run on this layout in the same
tree (``make handoff model-check lef-check``; the stamps kept every stage)::

  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

Its worst difference is 1.2 ps, on scan_in in shift at SS (integration notes, section Model check).

Worst paths
-----------

``make worst-paths`` lists each path with its launch and capture clock, its cells and wires and what limits it.
Setup in ``func`` at SS::

  setup 1: +6.5 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[13]  22 cells 791.4 ps, wires 14.3 ps, launch 293.0 ps, capture 215.6 ps, skew -77.4 ps
  setup 2: +6.7 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[15]  22 cells 791.3 ps, wires 14.2 ps, skew -77.4 ps
  setup 3: +6.7 ps  u_burst_timer.join_period to u_nco.step_11[26]               20 cells 833.6 ps, wires 26.7 ps, launch 297.0 ps, capture 246.0 ps, skew -51.0 ps
  setup 4: +6.9 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[4]   22 cells 792.4 ps, wires 14.4 ps, skew -75.8 ps
  setup 5: +7.0 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[14]  22 cells 792.4 ps, wires 14.2 ps, skew -75.8 ps

Hold in ``func`` at FF::

  hold 1: +4.6 ps  u_interpolator.lane[11].u_lane.sum[7] to u_interpolator.previous_sample[42] SI     2 cells 40.1 ps, skew +32.8 ps
  hold 2: +5.6 ps  u_interpolator.lane[0].u_lane.product[0][13] to u_interpolator.previous_sample[29] SI  4 cells 61.6 ps, skew +49.4 ps
  hold 3: +5.7 ps  u_state_manager.baseline_data[1] to u_state_manager.u_baseline.u_macro/wd_in[1]    4 cells 68.3 ps, skew +16.6 ps
  hold 4: +6.1 ps  u_interpolator.converter_sample[56] to u_interpolator.previous_sample[56] D        3 cells 48.6 ps, skew +48.8 ps
  hold 5: +6.4 ps  u_interpolator.converter_sample[52] to u_interpolator.previous_sample[52] D        3 cells 49.3 ps, skew +47.7 ps

In ``shift`` the worst setup paths are the two handshake crossings under their one-period bound (+812.8 ps at
SS) and the worst hold is +9.1 ps at FF, a scan link in the burst timer (u_burst_timer.lead_current[20] to
[19] SI, one cell).

The five setup paths are logic paths of 20 to 22 cells, 790 to 830 ps of cells and under 30 ps of wire, whose
capture clock arrives 51 to 77 ps before the launch clock. The gain register kp sits on the ungated tree,
while the loop filter's correction registers hang on its clock gate, whose branch the tree built shorter. The
hold paths are scan links and short paths into the interpolator's sample registers, whose capture clock arrives
33 to 49 ps after the launch, and one SRAM write input. The next speed-up on the worst path is on the clock: a
later loop-filter branch, by about half of its 77 ps, gains that much setup on the four kp paths. The hold
paths into the correction registers are not among the five worst, but their margin was not measured, and it
bounds how much later the branch may come. The third path, from the burst timer to the NCO, has 51 ps of the
same skew and would gain from a later NCO branch. Shortening the logic itself would change the RTL, which the
freeze leaves as it is.

Paths that start or end at an SRAM pin rest on the SRAMs' typical-only view with a 10% derate and are
estimates:

========= ================================================================== =========
Corner    Worst path through an SRAM pin                                     Slack
========= ================================================================== =========
SS, setup u_state_manager.loop_write to u_loop_state.u_macro/we_in, 3 cells  +471.0 ps
SS, hold  u_grant_queue.write_data[55] to u_bank1.u_macro/wd_in[55], 3 cells +55.1 ps
FF, setup u_state_manager.loop_write to u_loop_state.u_macro/we_in           +638.2 ps
FF, hold  u_state_manager.baseline_data[1] to u_baseline.u_macro/wd_in[1]    +5.7 ps
========= ================================================================== =========

Scan enable
-----------

``make scan-enable`` times ``scan_en``, which both modes hold constant, with the shift-mode clocking and
``scan_en`` launched at the clock edge of the port:

=============== ================= =============== ================= ====================== ==================
Corner, clock   SE pins           Latest arrival  Worst slew        Settle before an edge  Hold after an edge
=============== ================= =============== ================= ====================== ==================
SS, ``clk``     5,518             340.2 ps        232.7 ps          262.3 ps               223.1 ps
SS, ring_clk    196               228.7 ps        128.7 ps          244.1 ps               0 ps
FF, ``clk``     5,518             244.7 ps        230.6 ps          180.8 ps               119.5 ps
FF, ring_clk    196               181.2 ps        115.0 ps          202.0 ps               0 ps
=============== ================= =============== ================= ====================== ==================

Every one of the 5,676 scan flop and 38 clock-gate SE pins is driven from ``scan_en``. The tester must change
``scan_en`` at least 262.3 ps before the next edge of ``clk`` at the port and at least 223.1 ps after the edge
before it; at the 10 ns test period that leaves a window of 9.5 ns.

Against r12
-----------

============================ =============================== ===============================
Figure                       r12 (RTL of c59decb)            r13 (RTL of e810d2c)
============================ =============================== ===============================
setup slack, func SS         +12.0 ps                        +6.5 ps
hold slack, func FF / TT     +4.4 / +11.2 ps                 +4.6 / +12.0 ps
port skew                    38.6 ps (limit 47.05)           24.9 ps
clock slew                   35.1 ps                         29.5 ps
worst data slew, SS          287 ps                          368 ps (limit 320)
SRAM leads, SS               44.1 to 45.6 ps                 31.2 to 53.4 ps
loop setup slack, SS / FF    +163.2 / +514.3 ps              +133.5 / +496.6 ps
synthesized, placed cells    55,020, 58,111                  54,794, 58,017
IR drop, VDD / VSS           1.29% / 1.03%                   1.75% / 1.03%
power                        38.3 mW                         38.3 mW
============================ =============================== ===============================

What follows
------------

The block is not signed off on this RTL. Both misses stand in signoff/pending. They come from the ECO timing
round, which routes the whole layout again and then trusts it: the next flow change reads slew and
capacitance on the extracted layout after that route and repairs them before the final route, and gives the
SRAM trim a wider range (a slower cell or two in series) with margin for the few ps that routing moves it.
Both need one more clean run.

.. image:: img/r13_final.png
   :width: 600
   :alt: routed layout of run r13
