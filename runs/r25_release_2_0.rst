r25: release 2.0, make signoff with --release of bb9a0b8
=========================================================

Run r25 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of bb9a0b8 beside the project's checkout,
with build/ a link to an empty folder, at 8 threads and alone on the machine. bb9a0b8 holds the design and flow
of run r23 and that run's figures in runs/signoff.csv. The release bars apply, so nothing may stand open, and
the record check compares every main figure with r23's. Every stage ran from nothing in one piece, without a
resumption, and took 141 minutes. Every part of it passed.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 128 s
  PASS  clocks       16 of 16 items passed, 312 s
  PASS  drc          3 of 3 items passed, 400 s
  PASS  ir           2 of 2 items passed, 447 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  setup_slack_ns 0.004074, recorded as 0.004074 (within 0.0188)
  hold_slack_ns 0.006071, recorded as 0.006071 (within 0.0188)
  power_mw 38.613, recorded as 38.613 (within 0.772)

r23 gave 28 passed. The record check is the one part more here, since a ``--record`` run writes the figures
that this check reads.

Same layout as r23
------------------

r23 was resumed twice at the ECO rounds after faults that later commits fixed (runs/r23_release_2_0.rst). r25
shows that the final commit builds r23's layout from nothing in one run. The stage hashes of the two builds
agree at every stage, from synthesis through the ECO rounds to the final database::

  stage hashes compare: all 99 stage items agree: PASS

The hand-off LEF equals r23's byte for byte. The GDS files differ in 678 bytes, all of them in the date fields of
the library and structure headers. With those fields masked, the 8,606,404 records are equal. Every figure of
r23's record and of the README's targets table therefore holds for this run too.

Own scripts and hand-off
------------------------

On the same layout::

  loop slack slow: setup 87.1 ps ..., preload path setup 413.6 ps hold 70.1 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 465.8 ps ..., preload path setup 650.3 ps hold 28.7 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 260 of 59585 cells (0.44%, limit 25%), LVT 59325, RVT 0, SRAM 0: PASS
  scan shift: 9 chains, 5735 flops, 793 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  lock path slow: setup 712.2 ps, hold 27.9 ps: PASS
  lock path fast: setup 809.5 ps, hold 9.0 ps: PASS
  spares: 59 groups, 885 cells, inputs tied, outputs open, flops on clk chains, 46960 points of the logic area,
    1 um apart along the rows, within 18 um of each kind: PASS
  measure selftest on the routed layout: PASS
  netlist cases: 12 of 12 runs pass on 1_2_yosys.v, build 93 s, runs 13 s on 4 jobs: PASS
  netlist cases: 12 of 12 runs pass on 6_final.v, build 105 s, runs 13 s on 4 jobs: PASS
  selftest netlist cases: fails as expected, lock_qualification: BENCH FAIL, cycle 133157 on {rpt_valid, rpt_data}, ...
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

The clock reports, the worst-path listings of both modes and corners, the scan-enable timing, the four hand-off
sessions and the spare selftests passed as well. The back_to_back case of the sign-off's bench gave 40 bursts at
the 128-symbol guard, bit-exact, with a turnaround of 4 cycles, and passed on the synthesized and final netlists.

Netlist cases from other start states
-------------------------------------

The netlist cases of this run started every register, latch and SRAM word at zero. Verilator left the flop
models' output ports at zero even under ``+verilator+rand+reset``, so the harness could not start elsewhere. After
the release the models keep the stored bit in a variable of their own, and tests/netlist_cases/run.py runs every
case from a zero, an all-ones and a random start (seed 1). On this run's netlists::

  netlist cases: 36 of 36 runs pass on 6_final.v, starts zero, ones, random (seed 1), build 82 s, runs 36 s on 4 jobs: PASS
  netlist cases: 36 of 36 runs pass on 1_2_yosys.v, starts zero, ones, random (seed 1), build 115 s, runs 47 s on 4 jobs: PASS
  selftest netlist cases: fails as expected, lock_qualification, zero start: BENCH FAIL, cycle 133157 on {rpt_valid, rpt_data}, bits 0x8, ...

A probe of 16 DFFHQNx1 and 16 SDFHx1 models printed all zeros, all ones and mixed words at time 1 under the three starts,
so the start states reach the cell models. The release itself is unchanged by this, since only the harness changed.

Not run
-------

As in r23, the sign-off's DRC deck ran on 41 of the die's 204 windows, LVS traced metal to pins, and the SRAM
figures rest on the typical-only view. The layout of release 2.0 was built on this machine only.
