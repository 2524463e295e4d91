r15: make signoff of the repaired timing round, SIGNOFF PASS from a clean checkout
==================================================================================

Run r15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 4835bd2 beside the project's checkout,
with build/ a link to an empty folder and the pending list empty. 4835bd2 holds the RTL of e810d2c (run r13)
and the ECO timing round that repairs slew on its new global route and trims an SRAM clock in two stages
(404d66a, tried on r13's route as r14). Every stage ran from nothing at 8 threads. The run took 148 minutes, in
parallel with run r16 of the same commit, and every part of it passed.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 127 s
  PASS  slack        36 of 36 items passed, 130 s
  PASS  clocks       16 of 16 items passed, 445 s
  PASS  ir           2 of 2 items passed, 749 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  slack setup/func/SS:  0.003606 ns, u_burst_timer.loop_period$_SDFF_PP1_/QN to u_nco.twelve_loop$_DFF_P_/D
  slack hold/func/FF:   0.005103 ns, u_state_manager.baseline_data[1]$_DFF_P_/QN to u_state_manager.u_baseline.u_macro/wd_in[1]
  electrical slew/func/SS: 0 pins over; worst scan_out_1_port_buffer/A 0.2988 ns (at most 0.32)
  clocks port_skew/func/SS/clk: 0.025787 ns (at most 0.04705)
  ir drop/VDD: 1.7431 % (at most 2.5), drop/VSS: 1.0283 % (at most 2.5)

The timing round found the two nets of r13 over the slew limit on its new global route and buffered them, and
trimmed the loop-state SRAM clock with two buffers::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  repair after the new global route: 3 cells added
  routed again: u_state_manager.u_loop_state.u_macro/clk 36.4 ps ahead of the mean
  worst slack max 3.6
  worst slack min 5.1

The own scripts, on the same layout::

  loop slack slow: setup 139.2 ps ..., hold 91.8 ps ..., preload path setup 398.1 ps hold 91.8 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 499.8 ps ..., hold 39.4 ps ..., preload path setup 646.6 ps hold 39.4 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 302 of 58021 cells (0.52%, limit 25%), LVT 57719, RVT 0, SRAM 0: PASS
  clock report slow (extracted): PASS
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  worst paths func slow / fast, shift slow / fast: 10 paths listed (extracted parasitics, propagated clocks): PASS
  scan enable slow / fast: 5676 scan flop and 38 clock gate SE pins, all driven from scan_en (extracted parasitics): PASS
  measure selftest on the routed layout: PASS
  handoff func slow / func fast / shift slow / shift fast: PASS
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

The model check's worst difference is 1.1 ps, on scan_in in shift at SS and FF.

The final database, netlist and DEF equal those of the r14 trial bit for bit, and those of run r16 (the same
commit with ``--release``, run at the same time in another clone): the flow repeated exactly through every
stage at 8 threads in both processes. Only the GDS differs, in its time stamp.

Worst paths
-----------

``make worst-paths``, setup in ``func`` at SS::

  setup 1: +3.6 ps  u_burst_timer.loop_period to u_nco.twelve_loop                   24 cells 836.2 ps, wires 18.0 ps, launch 298.6 ps, capture 245.1 ps, skew -53.5 ps
  setup 2: +6.0 ps  u_burst_timer.join_period to u_nco.step_11[26]                   20 cells 833.6 ps, wires 26.8 ps, skew -51.5 ps
  setup 3: +6.5 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[13]       22 cells 792.6 ps, wires 13.3 ps, skew -77.2 ps
  setup 4: +6.6 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[4]        22 cells 793.8 ps, wires 13.1 ps, skew -75.7 ps
  setup 5: +6.7 ps  u_loop_filter.kp[3] to u_loop_filter.correction_update[15]       22 cells 792.5 ps, wires 13.2 ps, skew -77.2 ps

Hold in ``func`` at FF::

  hold 1: +5.1 ps  u_state_manager.baseline_data[1] to u_baseline.u_macro/wd_in[1]             4 cells 68.0 ps, skew +16.8 ps: SRAM access
  hold 2: +5.2 ps  u_interpolator.lane[11].u_lane.sum[7] to u_interpolator.previous_sample[42] SI  2 cells 40.1 ps, skew +32.3 ps
  hold 3: +5.9 ps  u_state_manager.baseline_data[43] to u_baseline.u_macro/wd_in[43]           2 cells 67.9 ps, skew +16.9 ps: SRAM access
  hold 4: +6.0 ps  u_interpolator.converter_sample[52] to u_interpolator.previous_sample[52] D   3 cells 49.1 ps, skew +48.0 ps
  hold 5: +6.0 ps  u_interpolator.converter_sample[56] to u_interpolator.previous_sample[56] D   3 cells 48.6 ps, skew +48.8 ps

In ``shift`` the worst setup paths are the two handshake crossings under their one-period bound (+813.1 ps at
SS), and the worst hold is +8.6 ps at FF, a scan link in the burst timer (u_burst_timer.lead_current[20] to
[19] SI, one cell).

The worst setup path is new: the loop-state trim moved the NCO's branch, and the burst timer to NCO paths now
lead. All five are logic paths of 20 to 24 cells whose capture clock arrives 51 to 77 ps before the launch
clock, so the next speed-up is again on the clock (a later NCO and loop-filter branch), which the hold paths
into those registers bound. Paths through an SRAM pin rest on the typical-only view and are estimates: setup
+481.2 ps at SS and +642.7 ps at FF (u_state_manager.loop_write to the loop-state SRAM's we_in), hold +54.7 ps at
SS and +5.1 ps at FF (the baseline SRAM's wd_in[1]).

Scan enable
-----------

=============== ================= =============== ================= ====================== ==================
Corner, clock   SE pins           Latest arrival  Worst slew        Settle before an edge  Hold after an edge
=============== ================= =============== ================= ====================== ==================
SS, ``clk``     5,518             341.6 ps        228.5 ps          258.8 ps               225.6 ps
SS, ring_clk    196               227.2 ps        114.7 ps          233.5 ps               0 ps
FF, ``clk``     5,518             241.5 ps        225.3 ps          182.2 ps               121.9 ps
FF, ring_clk    196               171.5 ps        89.9 ps           189.8 ps               0 ps
=============== ================= =============== ================= ====================== ==================

Against r13
-----------

============================ =============================== ===============================
Figure                       r13 (e810d2c)                   r15 (4835bd2)
============================ =============================== ===============================
sign-off                     FAIL (electrical)               PASS
setup slack, func SS         +6.5 ps                         +3.6 ps
hold slack, func FF / SS     +4.6 / +20.5 ps                 +5.1 / +21.3 ps
port skew, SS                24.9 ps (limit 47.05)           25.8 ps
clock slew, TT               29.5 ps                         28.8 ps
worst data slew, SS          368 ps (limit 320)              299 ps
SRAM leads, SS               31.2 to 53.4 ps                 31.1 to 47.1 ps
loop setup slack, SS / FF    +133.5 / +496.6 ps              +139.2 / +499.8 ps
loop hold slack, SS / FF     +91.5 / +39.5 ps                +91.8 / +39.4 ps
synthesized, placed cells    54,794, 58,017                  54,794, 58,021
IR drop, VDD / VSS           1.75% / 1.03%                   1.74% / 1.03%
power (TT, bench workload)   38.3 mW                         38.3 mW
============================ =============================== ===============================

The setup margin fell by 2.9 ps, since the trim buffers moved the NCO's clock branch, and it is thin: 3.6 ps at
SS on a 941 ps period. runs/signoff.csv holds this run's figures, and later runs are compared with them.

.. image:: img/r15_final.png
   :width: 600
