r11: clock corrections in the timing round, SIGNOFF PASS
=======================================================

The timing round (flow/eco_timing.tcl) now also corrects the clock on the arrivals that the clock round's
routing left, before its setup swaps and hold buffers: a far-sink buffer whose flops arrive more than 35 ps after
the clk register mean moves one tree level up, and an SRAM clock more than 50 ps ahead of the mean gets a buffer
in front of its chain, of the size whose delay brings it nearest 40 ps.

How it was run
--------------

In the tree of run r10 (a clean clone of d06d75f after its ``make signoff``), commit 48be8a0 was pulled and
``make final`` was run. The content-hashed stamps left every stage through the clock round as r10 built it and
reran the timing round, fill, the final report and the GDS. Commit 9059cd2 (empty pending list) was then pulled,
and the commands that ``make signoff`` runs after ``make final`` were run by hand: ``signoff run
signoff/bcdr.toml --record``, ``make -k measure``, ``make measure-selftest-routed`` and ``make handoff``. The
flow scripts of the final commit differ from 48be8a0 only in comments and in the picture target. A whole
``make signoff`` from a clean checkout of the final commit was not run in this session, and its result is
expected to equal this one because runs r06 and r07 showed that the flow repeats exactly at 8 threads.

The timing round
----------------

::

  before the timing round: latest register 50.5 ps after the clk mean
  before the timing round: u_state_manager.u_baseline.u_macro/clk 59.0 ps ahead of the mean
  clknet_4_10_0_u_interpolator.lane\[10\].u_lane.lane_clk_far16: flops 50.5 ps after the mean, fed from clknet_1_1_0_u_interpolator.lane\[10\].u_lane.lane_clk now
  u_state_manager.u_baseline.u_macro/clk: 59.0 ps ahead of the mean, u_state_manager.u_baseline.u_macro_clock_trim7487 BUFx6f_ASAP7_75t_L in front of its clock buffers takes 21.1 ps
  clock changes: 6
  gates moved to SLVT: 1
  hold buffers added: 45
  routed again: latest register 45.9 ps after the clk mean
  routed again: u_state_manager.u_baseline.u_macro/clk 44.6 ps ahead of the mean
  routed again
  worst slack max 6.3
  worst slack min 6.0

Four far-sink buffers moved (lanes 10 and 11) and both state SRAMs got a BUFx6f in front of their chains. The
earlier lane clocks shortened hold paths into the timing detector's symbol delay line, which took most of the 45
hold buffers. The layout was routed again with no router violation.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 108 s
  PASS  clocks       16 of 16 items passed, 240 s
  PASS  drc          3 of 3 items passed, 322 s
  PASS  lvs          7 of 7 items passed, 149 s
  SIGNOFF PASS bcdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that tree, which lies outside the folder that holds the locked limits;
``signoff lock`` in the project's own checkout passed (``LOCK PASS``). ``record`` wrote runs/signoff.csv and
compared nothing, as a recording run does. ``make measure`` and the rest::

  loop slack slow: setup 154.3 ps ..., hold 86.3 ps ..., preload path setup 385.3 ps hold 86.3 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 511.1 ps ..., hold 39.8 ps ..., preload path setup 638.3 ps hold 39.8 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 276 of 58117 cells (0.47%, limit 25%), LVT 57841, RVT 0, SRAM 0: PASS
  clock report slow (extracted): PASS
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  measure selftest on the routed layout: PASS

============================ =============================== ===============================
Figure                       r10                             r11
============================ =============================== ===============================
setup slack, func SS         +6.4 ps                         +6.3 ps
hold slack, func FF / TT     +8.0 / +14.6 ps                 +6.0 / +11.1 ps
port skew                    49.7 ps (limit 47.05)           43.1 ps
clock slew                   35.9 ps                         36.2 ps
state / grant SRAM lead, SS  58.2 / 44.9 ps                  44.6 / 43.9 ps
loop setup slack, SS / FF    +165.4 / +513.8 ps              +154.3 / +511.1 ps
placed cells                 58,093                          58,117
wire                         235,877 um                      235,856 um
IR drop / power              1.29% / 38.3 mW                 1.29% / 38.3 mW
============================ =============================== ===============================

Every check of the command and every project script passed, so the block is signed off on this layout. The
margins are small: 6.3 ps of setup at SS and 6.0 ps of hold at FF, 4.0 ps under the port-skew limit. Timing
through the SRAMs rests on their typical-only view and is an estimate.

.. image:: img/r11_final.png
   :width: 600
   :alt: routed layout of run r11
