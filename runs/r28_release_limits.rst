r28: release run against the planned 50,000 cells
=================================================

Run r26 checked only the size of release 2.0's synthesized netlist against the limits file with ``cells =
50000``. Run r28 is the whole release sign-off under that file: ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of cbc8599, with build/ a link to an empty folder, at 8 threads. For its first 33 minutes a
clean-clone CI run shared the machine, so it took 167 minutes where r25 took 141. Every stage ran from nothing
in one piece.

cbc8599 differs from release 2.0 (bb9a0b8) in the limits file, the response crossing's reason in
signoff/bcdr.toml, the netlist-case harness (three start states), model/loop_stability.py and the documents.
The RTL, constraints and flow scripts are those of release 2.0.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
          pass cells: 52695 cells (at most 75000), buffers and ties aside; 50000 planned
  PASS  slack        36 of 36 items passed, 160 s
  PASS  drc          3 of 3 items passed, 487 s
  PASS  ir           2 of 2 items passed, 566 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=55177 ... wire_length_um=2.4069e+05 power_mw=38.613 period_ns=0.941
    setup_slack_ns=0.004074 hold_slack_ns=0.006071 timed_endpoints=23880 ...
  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 22 checks passed as in r25, with the same notes: SRAM paths, power and IR drop are estimates on the
typical-only FakeRAM views, equivalence compares with ``scan_en`` at 0 only, the DRC deck ran on 41 of the 204
windows, LVS traced metal and vias to the cells' pins, and mutant 107 in the burst timer's drain count
survives.

=================== ================ ================
Figure              r25, cells       r28, cells
                    = 100,000        = 50,000
=================== ================ ================
Checks passed       29               29
Logic cells         52,695           52,695
Allowed             150,000          75,000
Setup slack, SS     +4.074 ps        +4.074 ps
Hold slack, FF      +6.071 ps        +6.071 ps
Wire length         240,693 um       240,693 um
Power, TT           38.613 mW        38.613 mW
=================== ================ ================

Own scripts and hand-off
------------------------

::

  loop slack slow: setup 87.1 ps ..., preload path setup 413.6 ps hold 70.1 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 465.8 ps ..., preload path setup 650.3 ps hold 28.7 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 260 of 59585 cells (0.44%, limit 25%), LVT 59325, RVT 0, SRAM 0: PASS
  scan shift: 9 chains, 5735 flops, 793 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  lock path slow: setup 712.2 ps, hold 27.9 ps: PASS
  lock path fast: setup 809.5 ps, hold 9.0 ps: PASS
  spares: 59 groups, 885 cells, ...: PASS
  netlist cases: 36 of 36 runs pass on 1_2_yosys.v, starts zero, ones, random (seed 1), ...: PASS
  netlist cases: 36 of 36 runs pass on 6_final.v, starts zero, ones, random (seed 1), ...: PASS
  selftest netlist cases: fails as expected, lock_qualification, zero start: BENCH FAIL, cycle 133157 ...
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

The clock reports, the worst-path listings, the scan-enable timing, the measure and spare selftests and the four
hand-off sessions passed as well. ``make`` ended with status 0.

Not compared
------------

r25's build folder was not kept, so the stage hashes of this run were not compared with it. The figures above
and the record check (18 of 18 against r23) agree with r25, but a byte-for-byte equality of the layouts was not
shown.

.. image:: img/r28_final_small.png
   :width: 600
   :alt: routed layout of run r28
