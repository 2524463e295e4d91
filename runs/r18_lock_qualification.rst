r18 and r19: release 1.1, the lock qualification ECO on release 1.0's database
==============================================================================

Release 1.1 reports a burst locked when its lock counter is at least 16 in the burst's last cycle, where release
1.0 asks for 63 (specification, section Lock and error energy). The change is an ECO on the final database of
release 1.0: rtl/, model/, tests/cases/ and the flow scripts keep release 1.0, the rule lives as patches in
eco/lock_qualification/, and flow/eco_lock_qualification.tcl makes the same change in the routed layout.

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 8a57f04 beside the project's checkout,
with build/ a link to an empty folder. It built release 1.0 from nothing, then the patched copy, its synthesis
and the ECO, and ran both sign-off configurations and the own scripts on both layouts. Run r19 is ``make signoff
SIGNOFF_ARGS=--release`` of the same commit in a second clean clone, run alongside r18. Both ran at 8 threads,
took 192 minutes each side by side, and every part of both passed.

The ECO
-------

The report's lock register ``u_burst_report.locked_last`` takes an AND2 of the registered reset qualifier and
the all-ones decode of ``u_loop_filter.lock_count``, and the decode also feeds the counter's saturation. The
script finds the register and the counter bits by name, walks the fan-in of each AND input to the registers
that it reaches, and takes the input whose cone is exactly the six counter bits as the decode. It keeps the
decode for the saturation and moves the AND's decode input to a new OR2 of counter bits 4 and 5. The script's
lines in r18::

  lock eco: _099953_/A reaches 1 registers
  lock eco: _099953_/B reaches 6 registers
  lock eco: decode _047313_ drives _099953_/B and 1 more
  lock eco: counter bits 4 and 5 from _047295_ and _047302_
  lock eco: eco_lock_qualifier placed at (142.128, 22.680) R0, 0.34 um from its load
  window (132.128, 12.680) to (167.140, 46.720) um: 4 nets to route, 3231 nets held as 58844 fixed shapes
  lock eco: fillers removed for the gate: FILLER_76_2592, FILLER_76_2594, FILLER_76_2596; fillers added in the gap left:
  lock eco: cells added: 1 (eco_lock_qualifier OR2x2_ASAP7_75t_L), fillers added: 0
  lock eco: cells removed: 0, fillers removed: 3
  lock eco: cells moved: 0
  lock eco: cells resized: 0
  lock eco: nets added: 1 (eco_lock_qualified)
  lock eco: nets removed: 0
  lock eco: nets with new connections: 3 (_047295_, _047302_, _047313_)
  lock eco: nets rerouted: 4 (eco_lock_qualified, _047295_, _047302_, _047313_)

The last lines compare the DEF of release 1.0's final database with the DEF that the script writes, cell by
cell and net by net.

Two attempts decided the routing. A global route with ``-start_incremental`` and ``-end_incremental`` and a
detailed route on the ECO'd database routed every net of the block again: track assignment took 217,284 wires,
and the first pass ended with 146 violations at 17 GB. Clearing the guides of every net but the four touched
ones left 36 guides, and the router still ripped up and rerouted every wire in its first pass. So the touched
nets are routed in a scratch session: flow/eco_window.py writes a DEF in which they are the only regular nets,
and every other wire within 10 um of their cells is special wiring of a net of its own, which the router keeps
fixed. The router's patches become short special wires, grown to an even width where they are odd: with the
patches at their own widths the router crashed reading the held wires, and with the odd widths evened it did not. The scratch session routes the four nets in 18 s with no violation, and their
wires are written into the real database with the wire encoder, as the DEF reader would.

The gate was first a NAND2 of the counter bits' QN pins. Its lock path left 3.3 ps of hold at FF on the
extracted layout of a trial, thinner than release 1.0's 14.2 ps on the same path, since it has one stage fewer
than the decode. The OR2 takes the bits from the decode's own inverters, which adds an inverter and an OR stage:

======== ================ ================ ================ ================
Corner   Setup, 1.0 (ps)  Setup, 1.1 (ps)  Hold, 1.0 (ps)   Hold, 1.1 (ps)
======== ================ ================ ================ ================
SS       +643.6           +713.1           +40.7            +44.1
FF       +773.5           +810.6           +14.2            +15.5
======== ================ ================ ================ ================

From ``make lock-path`` (extracted parasitics, propagated clocks), release 1.1 at FF::

  setup: 810.6 ps from u_loop_filter.lock_count[4]$_SDFFE_PP0P_/QN through SDFHx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, OR2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_L
  hold: 15.5 ps from u_loop_filter.lock_count[4]$_SDFFE_PP0P_/QN through SDFHx1_ASAP7_75t_L, INVx1_ASAP7_75t_L, OR2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_L
  lock path fast: setup 810.6 ps, hold 15.5 ps: PASS

.. image:: img/r18_lock_before.png
   :width: 400

.. image:: img/r18_lock_after.png
   :width: 400

The four nets of the ECO, marked, before (release 1.0) and after (release 1.1), with M2 to M4 shown. Before,
the decode runs from the counter at the top right to the AND2 at the bottom left. After, the decode ends at the
saturation logic beside the counter, and the two counter bits run to the OR2 (the marked cell) beside the AND2.

Sign-off
--------

The frozen check of signoff/bcdr_lock_qualification.toml compares the ECO's final database with release 1.0's,
and the ECO's goals were set from the plan before the run::

  PASS  frozen       6 of 6 items passed
  frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
  cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4
  PASS  goals        8 of 8 items passed
  goals cells_added 1 (at least 1, at most 1), cells_removed 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 4 (at least 4, at most 4)

The three fillers that made room for the gate are not counted by the check, so no ``except`` was needed.

Both configurations in both runs, with the lines of the block's worst paths::

  r18, signoff/bcdr.toml:                  SIGNOFF PASS bcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  r18, signoff/bcdr_lock_qualification.toml: SIGNOFF PASS bcdr_lock_qualification: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  r19, signoff/bcdr.toml:                  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r19, signoff/bcdr_lock_qualification.toml: SIGNOFF PASS bcdr_lock_qualification: 30 passed; not applicable: antenna, rebuilt, levels, faults
  r19 record (each configuration): PASS  record       18 of 18 items passed

  slack setup/func/SS: 0.003606 ns, u_burst_timer.loop_period$_SDFF_PP1_/QN to u_nco.twelve_loop$_DFF_P_/D
  slack hold/func/FF:  0.005103 ns, u_state_manager.baseline_data[1]$_DFF_P_/QN to u_state_manager.u_baseline.u_macro/wd_in[1]

The release 1.0 figures of r19 were compared with run r15's rows of runs/signoff.csv. The release 1.1 rows were
recorded by a sign-off of the same ECO layout in the project's checkout before these runs, from the same
databases (the final databases of release 1.0 and of the ECO, and the patched netlist, are equal byte for byte in
r18, r19 and that build). r18 recorded both configurations again, and runs/signoff.csv did not change. r19 ran
beside r18 rather than after it, so its record check of release 1.1 rests on that earlier recording.

The own scripts on release 1.1's layout, the same in both runs, and those on release 1.0's layout are r17's
lines with the lock path added::

  loop slack slow: setup 139.2 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 91.8 ps ..., preload path setup 398.1 ps hold 91.8 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 499.8 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 39.4 ps ..., preload path setup 646.6 ps hold 39.4 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 302 of 58022 cells (0.52%, limit 25%), LVT 57720, RVT 0, SRAM 0: PASS
  clock report slow (extracted): PASS
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  worst paths func slow / fast, shift slow / fast: 10 paths listed (extracted parasitics, propagated clocks): PASS
  scan enable slow / fast: PASS
  lock path slow: setup 713.1 ps, hold 44.1 ps: PASS
  lock path fast: setup 810.6 ps, hold 15.5 ps: PASS
  handoff func slow / func fast / shift slow / shift fast: PASS
  model check func slow: 19 figures, 0 over 3 ps, worst difference 0.4 ps: PASS
  model check func fast: 19 figures, 0 over 3 ps, worst difference 0.2 ps: PASS
  model check shift slow: 26 figures, 0 over 3 ps, worst difference 1.1 ps: PASS
  model check shift fast: 26 figures, 0 over 3 ps, worst difference 1.1 ps: PASS
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS
  lef equal: build/handoff/bcdr.lef equals build/handoff_release_1.0/bcdr.lef: PASS
  selftest lef equal on a pin moved to another edge: fails as expected, lef equal: build/handoff/lef_equal_selftest/bcdr.lef differs from build/handoff_release_1.0/bcdr.lef: FAIL

The reset simulation ran on the patched RTL, the scan shift on the ECO's final netlist. Against the runs of
release 1.0:

=================================== ============ ============ ============ ============
Figure                              r15 (1.0)    r17 (1.0)    r18 (1.0)    r18 (1.1)
=================================== ============ ============ ============ ============
Setup, func, SS (ps)                +3.6         +3.6         +3.6         +3.6
Hold, func, FF (ps)                 +5.1         +5.1         +5.1         +5.1
Accumulator loop setup SS / FF (ps) +139.2/499.8 +139.2/499.8 +139.2/499.8 +139.2/499.8
Lock path hold SS / FF (ps)         not run      not run      +40.7/14.2   +44.1/15.5
Placed cells                        58,021       58,021       58,021       58,022
Logic cells of files.synth          52,326       52,326       52,326       52,695
Wire length (um)                    234,108      234,108      234,108      234,136
Power, TT (mW)                      38.34        38.34        38.34        38.34
Port skew, clk, SS (ps)             25.8         25.8         25.8         25.8
IR drop VDD / VSS (%)               1.74/1.03    1.74/1.03    1.74/1.03    1.74/1.03
Coverage, lines / branches (%)      97.84/94.77  97.84/94.77  97.84/94.77  97.91/94.95
Record check                        recorded     18 of 18     recorded     recorded
=================================== ============ ============ ============ ============

The logic cells differ because files.synth of release 1.1 is the patched RTL's own synthesis, which maps the
rest of the design a little differently; equivalence passed against it. The coverage of release 1.1 counts the
new case too.

Cases
-----

The patched copy's cases were compared with release 1.0's, and the new case was run on both RTLs, in r18::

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
  eco case release 1.1: lock_qualification on build/lock_qualification/rtl: BENCH PASS, 10 reports, 5 locked at a counter of 16 to 62, build 7 s, run 0.5 s: PASS
  eco case release 1.0: lock_qualification on rtl: BENCH FAIL with 5 mismatches, each on {rpt_valid, rpt_data} in bit 3 alone, in the cycles of the 5 reports locked at a counter of 16 to 62, build 6 s, run 0.5 s: PASS

A report that waits on the port is shown again in later records, so one changed report can change many
records (both_resets, core_reset). The sign-off of the patched design ran all twelve cases on the patched RTL,
on its synthesized netlist and on the ECO's final netlist, the last two from four starting states each, and
all passed.

The sign-off's DRC deck runs on 41 of the die's 204 windows. In r18 they held metal at the new gate and along the
lower half of the rerouted nets, but not near the counter, where the nets end (x 156.9 um, y 33 to 36.5 um). Four
more DRC runs on the same layout in the project's checkout, ``signoff run signoff/bcdr_lock_qualification.toml
--only drc --seed N`` for N from 2 to 5, drew windows that hold metal at all four points checked along the route
and passed each::

  PASS  drc          3 of 3 items passed
  SIGNOFF PARTIAL bcdr_lock_qualification (not signed off): 1 passed; not run: ...

What this run did not check: the sign-off's DRC deck ran on 41 of the die's 204 windows, LVS traced the metal
to the cells' pins since the kit has no LVS deck, and the SRAMs are black boxes in the GDS. Timing through the
SRAMs rests on their typical-only view and is an estimate. The held shapes of the window routing approximate
the real wires, and the routed result rests on the sign-off's routing and DRC checks.
