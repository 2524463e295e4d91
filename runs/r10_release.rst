r10: measurements on extracted wires, a timing round in the ECO, and a clean-checkout run
=======================================================================================

Measurement fault
-----------------

The clock report and the loop-slack script extracted the routed wires with ``extract_parasitics`` and then timed
the layout, but OpenROAD keeps that extraction in the database, and the timer sees it only when it is written as a
SPEF and read back. Every loaded net of the earlier routed measurements therefore had no wire at all. The two
scripts now write and read the SPEF (flow/read_extracted.tcl) and fail when a connected net is left without
parasitics. ``make measure-selftest-routed`` shows that failure on a copy of the final layout with the wires of
one clock leaf net removed::

  wire_removed.odb: wires of clknet_leaf_50_u_timing_detector.detector_clk removed
  selftest loop slack on a net without wires: fails as expected, loop slack slow: FAIL, 1 drivers without extracted parasitics

On the final layout of r09 the figures changed as follows.

================================= ======================== ========================
Figure, layout of r09             without wires (r08, r09) extracted wires
================================= ======================== ========================
loop setup slack, SS / FF         +291.1 / +578.6 ps       +160.8 / +512.4 ps
loop hold slack, SS / FF          +69.4 / +31.0 ps         +86.9 / +39.8 ps
preload path setup, SS / FF       +589.1 / +739.0 ps       +391.6 / +640.7 ps
clk insertion delay, SS mean      216.8 ps                 297.3 ps
grant-queue SRAM lead, SS         23.3 ps                  44.3 and 45.7 ps
state SRAM lead, SS               47.2 ps                  52.7 and 52.3 ps
================================= ======================== ========================

So the grant-queue SRAMs met the 30 to 50 ps window all along, and the 55 ps aim of the tree step, which had
been set to make up for a routing loss that the faulty reading showed, was too high. It is 40 ps again. The
placement estimate had read 44.4 to 56.0 ps for the same pins, within 4 ps of the extracted figures.

ECO in two rounds
-----------------

The ECO stage is now two scripts, each judged on the extracted parasitics of the layout before it. The clock
round (flow/eco.tcl) moves late far-sink buffers and SRAM clocks that lead by less than 30 ps one tree level up
and routes the layout again. The timing round (flow/eco_timing.tcl) reads the functional constraints as signoff
does (scan_en held at 0), swaps the slowest LVT gate on each setup path within 3 ps to SLVT, puts a BUFx2 at each
capturing pin whose hold slack is under 8 ps, routes the layout again if it added a buffer, and swaps setup
paths once more on the new extraction. Three trials on the layout of r09 set its form:

- Routing only the changed nets failed. ``global_route -start_incremental`` gave every net a guide, and the
  detailed router laid every net anew over the kept wires (``Completing 30% with 519139 violations``). The round
  now routes the whole layout again, as the clock round does (about 30 minutes).
- Writing the database after a second extraction lost the router's patch shapes. Extraction rewrites the wires
  in memory: the database held 90,338 patch rectangles before and none after, and signoff then found 13,842
  V1 enclosure errors, 948 M3 and 135 M2 corner-spacing errors and two short M2 stubs missing from the GDS
  (``Joining path ... because of short-edged begin or end segments``). The round now applies its swaps to a copy
  read from the file.
- With both fixes the round on r09 added one SLVT swap and 14 hold buffers, and signoff passed every check of
  that layout: setup +3.9 ps at SS, hold +7.4 ps at FF, port skew 34.8 ps, clock slew 35.3 ps, 0 DRC errors
  beyond a stock block's, LVS and the GDS complete. Its only failure was the stale ``bcdr:slack`` pending row.

The clean-checkout run
----------------------

``make signoff`` in a clean clone of d06d75f took 113.8 minutes at 8 threads and exited with status 2::

  FAIL  slack        36 of 37 items passed, 111 s
          fail pending/*: nothing fails under the pending row bcdr:slack: remove the row
  FAIL  clocks       15 of 16 items passed, 258 s
          fail port_skew/func/SS/clk: 0.049672 ns (at most 0.04705), u_interpolator.lane[10].u_lane.symbol[0]$_SDFF_PP0_/CLK at 0.3233, mean 0.2737; 7 of 361 port registers over
  SIGNOFF FAIL bcdr (not signed off): 26 passed; failed: slack, clocks

and ``make measure``::

  loop slack slow: setup 165.4 ps from u_nco.phase[6]$_SDFF_PP0_/QN, hold 87.3 ps ..., preload path setup 391.5 ps hold 87.3 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 513.8 ps ..., hold 40.0 ps ..., preload path setup 644.7 ps hold 40.0 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 276 of 58093 cells (0.48%, limit 25%), LVT 57817, RVT 0, SRAM 0: PASS
  SRAM u_state_manager.u_baseline.u_macro/clk: 58.2 ps ahead of the clk mean (limit 30 to 50 ps)
  clock report slow (extracted): FAIL, u_state_manager.u_baseline.u_macro/clk 58.2 ps ahead, u_state_manager.u_loop_state.u_macro/clk 58.2 ps ahead
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  measure selftest on the routed layout: PASS

``make handoff`` wrote the GDS, netlist, LEF, SDC, SPEF and both Liberty models.

============================ =============================== ===============================
Figure                       r09                             r10
============================ =============================== ===============================
setup slack, func SS         -1.2 ps                         +6.4 ps
hold slack, func FF          -8.5 ps                         +8.0 ps
port skew                    39.0 ps                         49.7 ps (limit 47.05)
clock slew                   35.4 ps                         35.9 ps
state / grant SRAM lead, SS  52.7 / 44.3 ps                  58.2 / 44.9 ps
placed cells                 58,036                          58,093
wire                         235,800 um                      235,877 um
IR drop / power              1.29% / 38.3 mW                 1.29% / 38.3 mW
============================ =============================== ===============================

Timing closed, and two clock figures missed. With the 40 ps aim the tree step hung the state SRAMs where the
placement estimate read 33 to 34 ps of lead, routing left 24.3 ps, and the clock round moved them one level up,
which gave 58.2 ps, past the window on the other side. The clock round's moves and its new wires also left the
far-sink buffer of seven lane-10 symbol registers 50.5 ps after the mean, although the reading before that round
had not put it over 35 ps. Both were judged only before the clock round's routing, so the timing round now
corrects the clock on the arrivals after it (run r11, runs/r11_signoff_pass.rst).

.. image:: img/r10_final.png
   :width: 600
   :alt: routed layout of run r10
