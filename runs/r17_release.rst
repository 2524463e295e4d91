r17: release 1.0, make signoff with --release of 4e9bc0b
=========================================================

Run r17 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 4e9bc0b beside the project's checkout,
with build/ a link to an empty folder. 4e9bc0b holds the design and flow of run r15 and that run's figures in
runs/signoff.csv. The release bars apply, so nothing may stand open, and the record check compares every main
figure with r15's. Every stage ran from nothing at 8 threads, alone on the machine. The run took 117
minutes and every part of it passed.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 132 s
  PASS  slack        36 of 36 items passed, 133 s
  PASS  clocks       16 of 16 items passed, 310 s
  PASS  drc          3 of 3 items passed, 413 s
  PASS  ir           2 of 2 items passed, 496 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  setup_slack_ns 0.003606, recorded as 0.003606 (within 0.0188)
  hold_slack_ns 0.005103, recorded as 0.005103 (within 0.0188)
  power_mw 38.343, recorded as 38.343 (within 0.767)

The final database, DEF and netlist equal those of runs r15 and r16 byte for byte, so every figure of r15's
record and of the targets table holds for this run too.

The own scripts and the hand-off, on the same layout::

  loop slack slow: ... preload path setup 398.1 ps hold 91.8 ps (extracted, propagated clocks): PASS
  loop slack fast: ... preload path setup 646.6 ps hold 39.4 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 302 of 58021 cells (0.52%, limit 25%), LVT 57719, RVT 0, SRAM 0: PASS
  clock report slow (extracted): PASS
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  worst paths func slow / fast, shift slow / fast: 10 paths listed (extracted parasitics, propagated clocks): PASS
  scan enable slow / fast: PASS
  measure selftest on the routed layout: PASS
  handoff func slow / func fast / shift slow / shift fast: PASS
  model check func slow: 19 figures, 0 over 3 ps, worst difference 0.4 ps: PASS
  model check func fast: 19 figures, 0 over 3 ps, worst difference 0.2 ps: PASS
  model check shift slow: 26 figures, 0 over 3 ps, worst difference 1.1 ps: PASS
  model check shift fast: 26 figures, 0 over 3 ps, worst difference 1.1 ps: PASS
  model check: 4 of 4 corners and modes within 3 ps of the flat block: PASS
  lef check: 444 signal pins on their edges and layers, 0 faults: PASS

Acceptance records
------------------

The accumulator loop, from ``make loop-slack`` (extracted parasitics, propagated clocks). The endpoints are the
28-bit phase accumulator and the registered phase that feeds the lanes, and each line gives the worst path from
one group of start points. The preload path starts at ``preload_select`` and ``preload_phase``. At SS::

  endpoints: u_nco.loop_phase (28 flops), u_nco.phase (28 flops)
    from u_core_reset_sync.second_stage_n         setup    204.4 ps hold    318.2 ps
    from u_nco.loop_phase                         setup    356.5 ps hold    102.0 ps
    from u_nco.phase                              setup    144.8 ps hold    152.2 ps
    from u_nco.step_11                            setup    234.4 ps hold    138.9 ps
    from u_nco.step_12                            setup    244.4 ps hold    121.2 ps
    from u_nco.twelve_loop                        setup    139.2 ps hold    173.8 ps
    from u_state_manager.preload_phase            setup    632.1 ps hold     91.8 ps
    from u_state_manager.preload_select           setup    398.1 ps hold    194.9 ps
  loop slack slow: setup 139.2 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 91.8 ps from u_state_manager.preload_phase[23]$_SDFFE_PP0P_/QN, preload path setup 398.1 ps hold 91.8 ps (extracted, propagated clocks): PASS

At FF::

  endpoints: u_nco.loop_phase (28 flops), u_nco.phase (28 flops)
    from u_core_reset_sync.second_stage_n         setup    539.7 ps hold    176.6 ps
    from u_nco.loop_phase                         setup    619.0 ps hold     47.9 ps
    from u_nco.phase                              setup    511.9 ps hold     71.5 ps
    from u_nco.step_11                            setup    557.6 ps hold     66.9 ps
    from u_nco.step_12                            setup    565.1 ps hold     57.5 ps
    from u_nco.twelve_loop                        setup    499.8 ps hold     86.5 ps
    from u_state_manager.preload_phase            setup    772.8 ps hold     39.4 ps
    from u_state_manager.preload_select           setup    646.6 ps hold     94.3 ps
  loop slack fast: setup 499.8 ps from u_nco.twelve_loop$_DFF_P_/QN, hold 39.4 ps from u_state_manager.preload_phase[23]$_SDFFE_PP0P_/QN, preload path setup 646.6 ps hold 39.4 ps (extracted, propagated clocks): PASS

The back-to-back bursts are the bench case back_to_back: 40 bursts at the minimum guard of 128 symbols, 13
hand-overs to the same ONU and 26 to a different one, each ONU with its own baseline phase and frequency. The
bench compares every output with the model's expectation bit for bit and reads the longest hand-over, from the
end-of-burst strobe to the next ONU's state in the accumulator, from the ``HANDOVER_MAX`` register. From the
sign-off's bench run of this commit, on the RTL::

  case tests/cases/back_to_back: 1006 stimulus and 896 expect records, 136114 cycles
  ring: 26 requests answered, 0 lost to a ring reset
  FIGURE cycles 136114
  FIGURE turnaround_cycles 4
  40 bursts, 4584 valid symbols, 40 descriptors accepted, 0 left queued, 40 reports taken
  BENCH PASS

The same case on the final netlist, in the sign-off's gate-level runs (with registers reset to ones and to
three random seeds), printed ``FIGURE turnaround_cycles 4`` and ``BENCH PASS`` each time.

Hand-off
--------

``make handoff`` wrote build/handoff from the final database of this run, each Liberty model in a session of
its own, and ``make model-check`` and ``make lef-check`` passed on it (lines above). The checks' own selftests
were run on r15's layout, which this run built again::

  model check func fast: 19 figures, 18 over 3 ps, worst difference 239.5 ps: FAIL
  model check selftest: the check fails on the model with both corners loaded: PASS
  selftest lef check on a pin moved to another edge: fails as expected, pin adc_sample[5]: south edge on M5, the floorplan gives west on M4: FAIL
  lef check selftest: PASS

What this run did not check: the sign-off's DRC deck ran on 41 of the die's 204 windows, LVS traced the metal
to the cells' pins since the kit has no LVS deck, and the SRAMs are black boxes in the GDS. Timing through the
SRAMs rests on their typical-only view and is an estimate.

.. image:: img/r15_final.png
   :width: 600
