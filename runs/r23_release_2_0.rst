r23 and r24: release 2.0, the record run and a second build from another path
==============================================================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of de34f60 beside the project's checkout, with
build/ a link to an empty folder, at 8 threads. de34f60 holds the lock rule in the RTL, the spare groups, the
scan stitcher's order by name and the slew repair of the timing round as daddfe0 made it. The run was not made
in one piece:

* Its timing round stopped in the detailed route with DRT-0222 (runs/r20_release_2_0.rst). The clone was
  brought to 77e26be and 218c22d in turn and the build resumed with ``make signoff SIGNOFF_CLEAN=
  SIGNOFF_ARGS=--record``, which keeps every stage whose inputs are unchanged. Synthesis, floorplan,
  placement, clock tree and routing were therefore built once, from nothing.
* With 218c22d the clock round ran again, now with the ``scan_en`` slew repair, and the timing round stopped
  once more on the same pin. dac8793 removes the driver that the clock move leaves without loads. The clone was
  brought to dac8793, and the timing round, fill, final report and GDS ran with ``make -o
  build/flow/eco_clock.stamp final``, keeping the clock round of 218c22d. No move of that clock round left a
  driver without loads (its log lists each move), so dac8793's script gives the same clock round. The sign-off,
  stage hashes, own scripts and hand-off then ran as ``make signoff`` runs them.

A release therefore still needed a clean ``--release`` run of the final commit, which would also show whether that
commit rebuilds r23's layout byte for byte. Run r25 is that run (runs/r25_release_2_0.rst). It passed in one
piece, and its stage hashes agree with r23's at every stage.

Run r24 is ``make final`` of de34f60 in a second clone at a path of another length
(/work/repeatability_check_longer_path against /work/r22), so that the environment differs in size, brought to
77e26be before its timing round. Both runs stopped in the timing round on the same DRT-0222. Up to there they
agree byte for byte::

  stage hashes compare: all 64 stage items agree: PASS

from 1_2_yosys to 5_2_route, and the two clock-round databases (5_2_eco_clock.odb, of 78c595b's clock round)
are equal too. The environment's size no longer reaches the layout, as run r21 found for placement and global
routing.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 137 s
  PASS  slack        36 of 36 items passed, 140 s
  PASS  clocks       16 of 16 items passed, 312 s
  PASS  drc          3 of 3 items passed, 497 s
  PASS  ir           2 of 2 items passed, 546 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS bcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  slack setup/func/SS | 0.004074 ns (at least 0), u_loop_filter.kp[4]$_DFF_P_/QN to u_loop_filter.correction_update[3]$_SDFF_PN1_/D
  slack hold/func/FF | 0.006071 ns (at least 0), u_register_file.scratch[29]$_DFF_P_/QN to u_state_manager.baseline_data[52]$_DFF_P_/SI
  electrical slew/func/SS | 0 pins over; worst u_interpolator.lane[2].u_lane.product[3][5]$_DFF_P_/SE 0.2682 ns (at most 0.32)

runs/signoff.csv now holds r23's figures. The ECO rounds' own lines::

  clock buffers moved up: 17
  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
  clkbuf_4_10__f_u_interpolator.lane\[8\].u_lane.lane_clk: no load left, removed with clknet_4_10__leaf_u_interpolator.lane\[8\].u_lane.lane_clk
  clock changes: 3
  hold buffers added: 26

The worst setup path is the loop filter's proportional product, as on the other host's build of f3033ff, with
22 cells and 72 ps of clock lead at its capture flop; release 1.0's was the NCO's loop register, +3.6 ps. The
worst hold at FF is a scan link into the state manager, a single cell with 27 ps of clock skew. The worst hold
at an SRAM pin is +10.5 ps at FF, the grant bank's write data (release 1.0: +5.1 ps, the baseline SRAM's write
data), and rests on the typical-only view.

Own scripts
-----------

::

  loop slack slow: setup 87.1 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 70.1 ps ..., preload path setup 413.6 ps hold 70.1 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 465.8 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 28.7 ps ..., preload path setup 650.3 ps hold 28.7 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 260 of 59585 cells (0.44%, limit 25%), LVT 59325, RVT 0, SRAM 0: PASS
  scan shift: 9 chains, 5735 flops, 793 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  worst paths func slow / fast, shift slow / fast: 10 paths listed (extracted parasitics, propagated clocks): PASS
  scan enable slow / fast: 5735 scan flop and 38 clock gate SE pins, all driven from scan_en (extracted parasitics): PASS
  slow clk: scan_en settles 253.9 ps before the next edge at the port (...), holds 226.0 ps after an edge (...)
  lock path slow: setup 712.2 ps, hold 27.9 ps: PASS
  lock path fast: setup 809.5 ps, hold 9.0 ps: PASS
  distance sdfh : 59 spares, farthest site 14.6 um at (30.4, 44.4), within 18 um
  spares: 59 groups, 885 cells, inputs tied, outputs open, flops on clk chains, 46960 points of the logic area, 1 um apart along the rows, within 18 um of each kind: PASS
  selftest loop slack on a net without wires: fails as expected, loop slack slow: FAIL, 1 drivers without extracted parasitics
  selftest worst paths on a net without wires: fails as expected, worst paths func slow: FAIL, 1 drivers without extracted parasitics
  selftest lock path on a net without wires: fails as expected, lock path slow: FAIL, 1 drivers without extracted parasitics
  selftest scan enable with one SE pin cut: fails as expected, scan enable slow: FAIL, 1 SE pins not driven from scan_en, first spare_g01_sdfh_1/SE
  selftest spares with an output in use: fails as expected, spare_g00_nand2_1/Y drives spare_g00_inv_1/A
  selftest spares with a group removed: fails as expected, group g05 was removed
  netlist cases: 12 of 12 runs pass on 1_2_yosys.v, build 100 s, runs 14 s on 4 jobs: PASS
  netlist cases: 12 of 12 runs pass on 6_final.v, build 95 s, runs 14 s on 4 jobs: PASS
  selftest netlist cases: fails as expected, lock_qualification: BENCH FAIL, cycle 133157 on {rpt_valid, rpt_data}, bits 0x8, with the lock gate inverted: _100728_ (OA21x2_ASAP7_75t_L) of .../6_final.v
  handoff func slow / func fast / shift slow / shift fast: PASS
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS (worst 2.0 ps, shift SS)
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS
  reference: outline and 446 pins against release 1.1's bcdr.lef (built by run r19 from 8a57f04), 0 differ: PASS

The resumed ``make signoff`` ended with status 0, so every part of it passed. The comparison with release
1.1's LEF ran once, by hand, on the same hand-off, and the two files are also equal byte for byte.


Against releases 1.0 and 1.1
----------------------------

Release 1.0 and 1.1 figures are those of run r18 (release 1.1 is release 1.0's layout with one gate more).

=================================== ===================== ===================== =====================
Figure                              1.0 (r18)             1.1 (r18)             2.0 (r23)
=================================== ===================== ===================== =====================
Setup, func, SS (ps)                +3.6                  +3.6                  +4.1
Hold, func, FF (ps)                 +5.1                  +5.1                  +6.1
Worst hold at an SRAM pin, FF (ps)  +5.1                  +5.1                  +10.5
Loop setup SS / FF (ps)             +139.2 / +499.8       +139.2 / +499.8       +87.1 / +465.8
Loop hold SS / FF (ps)              +91.8 / +39.4         +91.8 / +39.4         +70.1 / +28.7
Preload path setup SS / FF (ps)     +398.1 / +646.6       +398.1 / +646.6       +413.6 / +650.3
Lock path hold SS / FF (ps)         +40.7 / +14.2         +44.1 / +15.5         +27.9 / +9.0
Port skew, clk, SS (ps)             25.8                  25.8                  40.7
Clock slew / data slew (ps)         28.8 / 299            28.8 / 299            35.2 / 268
IR drop VDD / VSS (%)               1.74 / 1.03           1.74 / 1.03           1.12 / 1.05
Utilization (%)                     59.0                  59.0                  59.8
Logic / placed / spare cells        52,326 / 58,021 / 0   52,695 / 58,022 / 0   52,695 / 59,585 / 885
Wire length (um)                    234,108               234,136               240,693
Power, TT (mW)                      38.34                 38.34                 38.61
Coverage, lines / branches (%)      97.84 / 94.77         97.91 / 94.95         97.91 / 94.95
Mutants, all / control              30 of 30 / 19 of 20   30 of 30 / 19 of 20   30 of 30 / 19 of 20
Throughput, turnaround              11,703, 4 cycles      11,703, 4 cycles      11,703, 4 cycles
=================================== ===================== ===================== =====================

The loop's setup slack at SS fell by 52 ps, the lock path's hold at FF by 6.5 ps and the port skew rose by
15 ps, though all stay inside their limits. The new placement put the NCO's loop a little farther from its increment registers, and the equalizer
port registers 39 ps late at SS against the mean, where release 1.0 had 27 ps. The 885 spares and 59 spare
flops on the ``clk`` tree account for most of the 1,563 extra placed cells; the rest are the slew repair's 8
buffers and the hold and tree buffers of the new layout.

.. image:: img/r23_spares.png
   :width: 600
   :alt: routed layout of run r23 with a box around each spare group

Not run or not complete
-----------------------

The record run was resumed twice, as described above, and is not a single clean build of one commit. The
release run, a clean ``--release`` of the final commit in a second clone after this one, has not been made.
