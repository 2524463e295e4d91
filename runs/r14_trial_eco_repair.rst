r14 (trial): the timing round repairs slew and trims an SRAM clock in two stages, on r13's route
================================================================================================

Both misses of run r13 came from the ECO timing round, which routes the whole layout again after its clock
corrections and hold buffers. Two changes to flow/eco_timing.tcl address them:

* After the new global route and before detailed routing, the round estimates the global-route parasitics and
  runs the flow's repair_design, then legalizes the new and resized cells and finishes the global route
  incrementally, as the clock round does. On r13's layout the global route alone already showed the fault
  (354 ps at the worst load of net3630, against 368 ps on the routed wires), so the repair can see it there.
* An SRAM clock more than 50 ps ahead of the register mean gets a second trim buffer in front of the first when
  one buffer leaves it over 45 ps, and both are sized together for the lead nearest 40 ps, read on the timer
  after each choice. The round also reads the flow's dont-use list, which the repair needs.

The trial is not a clean run. In a copy of r13's build folder, a clone of fb86bbf with the changed script ran
``make final``; the content-hashed stamps kept every stage through the clock round and reran the timing round,
fill, the final report and the GDS (31 minutes). The pending list was emptied in that copy, and ``signoff run
signoff/bcdr.toml`` and ``make -k measure`` followed.

::

  u_state_manager.u_loop_state.u_macro/clk: 71.9 ps ahead of the mean, ..._clock_trim7413 BUFx3_ASAP7_75t_L, ..._clock_trim7412 BUFx4f_ASAP7_75t_L in front of its clock buffers, 39.8 ps ahead now
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  repair after the new global route: 3 cells added
  routed again: u_state_manager.u_loop_state.u_macro/clk 36.4 ps ahead of the mean
  [INFO DRT-0199]   Number of violations = 0.

  PASS  electrical   13 of 13 items passed, 88 s
  PASS  slack        36 of 36 items passed, 89 s
  PASS  clocks       16 of 16 items passed, 274 s
  SIGNOFF PASS bcdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  clock report slow (extracted): PASS
  loop slack slow: setup 139.2 ps ..., hold 91.8 ps ..., preload path setup 398.1 ps hold 91.8 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 499.8 ps ..., hold 39.4 ps ..., preload path setup 646.6 ps hold 39.4 ps (extracted, propagated clocks): PASS
  vt mix, clock report fast, scan shift, reset x, worst paths (4), scan enable (2): PASS

The record check compared the figures with those of r13 in runs/signoff.csv and passed.

============================ =============================== ===============================
Figure                       r13                             r14 trial
============================ =============================== ===============================
setup slack, func SS         +6.5 ps                         +3.6 ps
hold slack, func FF / TT     +4.6 / +12.0 ps                 +5.1 / +12.8 ps
worst data slew, SS          368 ps (limit 320)              299 ps
SRAM leads, SS               31.2 to 53.4 ps                 31.1 to 47.1 ps
port skew, clock slew        24.9 ps, 29.5 ps                25.8 ps, 28.8 ps
placed cells                 58,017                          58,021
IR drop, VDD                 1.75%                           1.74%
============================ =============================== ===============================

The worst setup path is now u_burst_timer.loop_period to u_nco.twelve_loop (+3.6 ps at SS, 24 cells, 836 ps
of cells, capture clock 54 ps early), a path that the new routing made 3 ps slower; the kp paths of the loop
filter follow at +6.5 ps. The worst hold is an SRAM write input, u_state_manager.baseline_data[1] to the
baseline SRAM's wd_in[1], at +5.1 ps at FF, an estimate on the SRAM's typical-only view.

The layout passes, but it is r13's route with the timing round rerun, not a ``make signoff`` from a clean
checkout. The next run is that, and the pending rows of r13 stand until it passes. The setup margin of 3.6 ps
is the smallest of any recorded run.

.. image:: img/r14_trial_final.png
   :width: 600
   :alt: routed layout of the r14 trial
