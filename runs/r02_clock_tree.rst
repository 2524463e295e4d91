r02: clock tree and the SRAM clock plan
=======================================

The placed database of r01 went through placement repair, detailed placement and the clock tree with ``make cts``
(6 threads). The tree is built of LVT BUFx12f_ASAP7_75t_L with clock wires estimated on M5. The four SRAM clock
pins are taken off the clock net before the tree is built (flow/pre_cts.tcl), and flow/post_cts.tcl hangs them
on the register tree once it stands, reads constraints/func.sdc again with the tree built, and repairs setup and
hold at the slow and fast corners with a hold margin of 10 ps. Figures were read afterwards in OpenROAD on
4_cts.odb with placement parasitics and the committed func.sdc.

SRAM clocks
-----------

The first version connected each SRAM clock pin straight to the ungated tree net whose driver arrived nearest
40 ps before the register mean. The driver's arrival left out the wire to the macro pin, and the two grant banks
shared one net::

  register mean clock arrival 321.8 ps, SRAM target 281.8 ps
  u_grant_queue.u_bank0.u_macro/clk on clknet_3_1_0_clk_regs: 305.6 ps, -16.2 ps from the mean
  u_grant_queue.u_bank1.u_macro/clk on clknet_3_1_0_clk_regs: 293.4 ps, -28.4 ps from the mean
  u_state_manager.u_baseline.u_macro/clk on clknet_4_11__leaf_clk_regs: 357.7 ps, 35.9 ps from the mean
  u_state_manager.u_loop_state.u_macro/clk on clknet_4_11__leaf_clk_regs: 372.9 ps, 51.1 ps from the mean

The state SRAMs then lagged the registers, the opposite of the plan, and would have given the read path away
while doing nothing for the 50 ps input hold. Each SRAM now gets its own BUFx4f at its clock pin. The source net
is picked by the driver's arrival and corrected by the arrival measured at the pin, up to four picks, and where
the tree's levels lie too far apart (the grant banks in the south-west corner) a BUFx2 adds a stage::

  u_grant_queue.u_bank0.u_macro/clk from clknet_0_clk_regs: 277.6 ps, -44.2 ps from the mean
  u_grant_queue.u_bank1.u_macro/clk from clknet_0_clk_regs: 276.4 ps, -45.4 ps from the mean
  u_state_manager.u_baseline.u_macro/clk from clknet_leaf_2_clk: 279.5 ps, -42.3 ps from the mean
  u_state_manager.u_loop_state.u_macro/clk from clknet_leaf_0_clk: 283.7 ps, -38.1 ps from the mean

After repair and legalization the four pins lie 39.1 to 45.9 ps ahead of the register mean.

Figures
-------

=========================================== ======================================
Figure                                      After the tree and repair (slow corner)
=========================================== ======================================
clk registers                               5,639
register clock arrival, min / mean / max    281.1 / 317.1 / 374.9 ps
register arrival spread                     93.8 ps
port registers (176) against the mean       288.9 to 359.9 ps, worst +42.7 ps
SRAM clock pins against the mean            -39.1, -40.1, -45.9, -40.2 ps
setup WNS / TNS, slow                       -119.8 ps / -13.91 ns (410 endpoints)
setup, fast                                 met
hold, slow and fast                         met with the 10 ps margin
hold buffers inserted                       3,709 (2.6% area)
cells / SLVT                                60,657 / 3,864 (6.4%)
utilization                                 61% (10,726 um2)
run time                                    12 min for the tree step, 2 min for placement repair
=========================================== ======================================

Clock gates
-----------

The tree builder treats the 38 clock gates as macro sinks on a tree of their own and balances their gated
branches against the ungated registers, so each gate's clock pin arrives one gated subtree earlier than the
registers (120.5 ps for the detector's gate, which clocks 1,010 flops). Every enable path therefore loses that
subtree's insertion, and the worst setup endpoint after repair is a gating check::

  355.3 source latency u_core_reset_sync.second_stage_n$_DFF_P_/CLK ^
 -120.5 target latency u_timing_detector.u_clock_gate.u_cell/CLK ^
  262.8 setup skew

  final |  5 | 3632 | 328 | 35 | 547 | +0.5% | -118.817 | -7903.4 | -16906.3 | 562 | u_loop_filter.u_clock_gate.u_cell/ENA

The same skew between gated and ungated branches gave 1,465 hold misses on scan paths (worst -111.9 ps at
u_burst_report.ready SI) before repair, which the 3,709 hold buffers mended. The enables of the large gates need
a register near the gate or a gate cloned per leaf cluster, so that the enable is not timed against a clock pin
100 ps or more ahead of the registers.

Not checked here: the clock slew limit of sign-off, and the figures at the fast corner's clock arrival.
