r20 and r22: release 2.0 in development, the scan_en slew and the lock rule in the source
==========================================================================================

Release 2.0 takes the lock rule of release 1.1 into rtl/, model/ and the case generator, adds groups of spare
cells, and implements the block anew on the floorplan of release 1.x. Run r20 is ``make final`` of f47f35b in
the project's checkout followed by ``signoff run signoff/bcdr.toml`` on its layout. Run r22 is ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of 78c595b, which was brought to daddfe0 before its ECO timing round and
stopped in that round once run r21 had found an environment dependence in the scan stitcher.

The lock rule in the source
---------------------------

Before release 1.1's patches were removed, ``make eco-cases-compare`` and its selftest were run once more on
f3033ff. The cases regenerated from the patched model differ from release 1.0's only in the lock bit, and only
in the reports whose counter ended at 16 to 62::

  acquisition: 6 reports in 6 records, lock bit changed in 1 (1 records): PASS
  arbitration: 278 reports in 1805 records, lock bit changed in 1 (1 records): PASS
  back_to_back: 40 reports in 40 records, lock bit changed in 0 (0 records): PASS
  both_resets: 4 reports in 398 records, lock bit changed in 2 (396 records): PASS
  core_reset: 2 reports in 94 records, lock bit changed in 1 (92 records): PASS
  frame_parity: 7 reports in 7 records, lock bit changed in 3 (3 records): PASS
  frame_pulse_errors: 1 reports in 1 records, lock bit changed in 0 (0 records): PASS
  gaps_and_short_bursts: 22 reports in 22 records, lock bit changed in 1 (1 records): PASS
  lane_shift_wrap: 24 reports in 24 records, lock bit changed in 0 (0 records): PASS
  lock_qualification: 10 reports in 10 records, 5 locked by the release 1.1 rule alone, new case: PASS
  ring_reset: 6 reports in 6 records, lock bit changed in 0 (0 records): PASS
  workload: 21 reports in 21 records, lock bit changed in 0 (0 records): PASS
  cases compare: 12 cases, 0 failed, 421 reports, lock bit changed in 9: PASS
  selftest cases compare: fails as expected, back_to_back: FAIL, record 16 at cycle 133157, kind 14, differs in bits 0x10

The patches were then applied to rtl/, model/ and model/gen_cases.py, and every case was regenerated. The
result equals the patched copy's cases file for file. ``make cases-check``, the bench with coverage and mutants
(12 cases) and the clock-gate test with its mutant (which now fails 12 of 12 cases) passed.

Netlist cases
-------------

``make eco-case-netlist`` had failed on a synthesized netlist of release 1.0 with a symbol mismatch in the first
burst. The first signal to differ from the RTL was the core reset: in the netlist ``core_reset`` fell at
67.28 ns, at the same edge at which ``u_core_reset_sync.first_stage_n`` rose, one cycle early. Verilator turns the
kit's UDP flop table into a blocking assignment, so a flop's output changes before the other flops of the same
edge have sampled it and data passes a two-stage synchronizer in one cycle. The ring reset and the SRAM enables
moved the same way. The design was not at fault. tests/netlist_cases/run.py now simulates flops, latches and
clock gates with models that update at the end of the edge, generated under the kit's names for every cell of
its sequential library, and runs every bench case. On release 1.1's netlists of run r19, with release 1.1's
cases::

  netlist cases: 12 of 12 runs pass on 1_2_yosys.v, build 88 s, runs 13 s on 4 jobs: PASS
  netlist cases: 12 of 12 runs pass on 6_final.v, build 86 s, runs 14 s on 4 jobs: PASS
  selftest netlist cases: fails as expected, lock_qualification: BENCH FAIL, cycle 133157 on {rpt_valid, rpt_data}, bits 0x8, with the lock gate inverted: _099953_ (AND2x2_ASAP7_75t_L) of .../6_final.v

The harness ran from a zero start state only, where the sign-off's gate-level runs also start from random
states and all ones. It gained those starts after release 2.0 (runs/r25_release_2_0.rst).

Spares
------

flow/spares.tcl ran after global placement, ahead of the scan stitcher, so the spare flops joined the chains::

  spares: keep-out u_grant_queue.u_bank0.u_macro 0.16000000000000014 0.16000000000000014 30.88 46.16
  spares: keep-out u_grant_queue.u_bank1.u_macro 26.880000000000003 0.16000000000000014 57.6 46.16
  spares: keep-out u_state_manager.u_baseline.u_macro 84.336 0.16000000000000014 115.056 46.16
  spares: keep-out u_state_manager.u_loop_state.u_macro 57.616 0.16000000000000014 88.336 46.16
  spares: 59 groups, 885 cells, pitch 17.0 um, 9 by 7 tiles
  scan chain 0: 692 flops

Two first attempts stopped in the placement step. The hook is sourced inside a procedure, so the lists that
the script's procedures share had to be global, and the macro halo had to be read from the instances, since the
flow's halo variable does not reach that step. A third fault showed in a test on a copy: global_connect skips
dont_touch cells, so the spares' supplies are joined before the flag is set. The flow's checks on the placed
database passed (constraints in both modes with no unconstrained endpoint, floorplan, 8 chains of 692 and 693
flops and one of 196, ``signoff run --early``). An equivalence, structure and crossings run of the sign-off on
r20's routed database, before the ECO rounds, passed, so the spare flops on the chains need no entry there.

Run r20 and the scan_en slew
----------------------------

The sign-off of r20's layout failed in one check besides the record (whose wire length was release 1.0's)::

  FAIL  electrical   7 of 13 items passed, 226 s
        fail slew/func/SS: 63 pins over; worst u_state_manager.baseline_word[50]$_DFF_P_/SE 0.354 ns (at most 0.32), ...
  PASS  slack        36 of 36 items passed, 230 s
  SIGNOFF FAIL bcdr (not signed off): 27 passed; failed: electrical, record

The 63 pins hang on one net of the ``scan_en`` tree, a BUFx10 with 122 SE loads spread over 34 x 19 um of the
state channel, none of them a spare. The timing round already repairs slew on the new global route, but it
reads the functional constraints, which hold ``scan_en`` at 0, and the resizer leaves a constant net alone. On
the global route the net read 326 ps, on its routed wires 354 ps. daddfe0 made that repair with ``scan_en``
live and a slew margin of 20%. On r20's clock-round layout it found 7 nets and added 13 buffers, and in run r22
the same::

  [INFO RSZ-0034] Found 7 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 7 nets.
  repair after the new global route: 13 cells added

In run r23 the detailed route of the timing round then stopped with
``[ERROR DRT-0222] Pin clkbuf_4_10__f_u_interpolator.lane\[8\].u_lane.lane_clk/Y is not visited by any guide``.
A full global route in place of the incremental one (77e26be) stopped the same way, and so did the timing round
as it was before daddfe0, once the repair had moved to the clock round (218c22d), so the repair was not the
cause. The round's clock correction had hung the far-sink buffer ``..._lane_clk_far0`` one tree level up, off
the only output of its driver ``clkbuf_4_10__f_...``, whose net then kept one pin. The global router gives such
a net no guide, and the detailed router stops on the pin. The move now removes a driver that it leaves without
loads, with its net (dac8793). No move of the clock round left one, so its layout stands. The repair of the
``scan_en`` tree stays in the clock round, which times ``scan_en`` live and repairs on the routed parasitics
anyway.

r20's other figures, on the layout without that repair: setup +5.0 ps at SS (``u_loop_filter.kp[3]`` to
``u_loop_filter.correction_update[3]``), hold +4.7 ps at FF (``u_register_file.access_data[26]`` to
``u_state_manager.baseline_data[58]``), port skew 42.4 ps, clock slew 34.5 ps, 59,572 placed cells, 240,607 um
of wire, 38.6 mW. The spare check, its selftest (after the fix of its output filter in 93c199f) and the scan
shift on the final netlist passed::

  spares: 59 groups, 885 cells, inputs tied, outputs open, flops on clk chains, 46960 sites within 18 um of each kind: PASS
  selftest spares with an output in use: fails as expected, spare_g00_nand2_1/Y drives spare_g00_inv_1/A
  selftest spares with a group removed: fails as expected, group g05 was removed
  scan shift: 9 chains, 5735 flops, 793 shift cycles at 10 ns: PASS

Run r22 built the same routed database as r20 byte for byte, although its environment differed: the scan
stitcher's sort of handles happened to give the same order. It was stopped in the timing round when run r21
traced the host difference to that sort, because the fix changes the placement, and the release runs build
with it.
