Floorplan and power
===================

Outline
-------

The outline follows from the synthesized area. At TAPS = 4 the netlist holds 9,499 um2 of cells and SRAMs, of
which the four SRAMs take 2,809 um2 (16.72 x 42.0 um each). At 54% starting utilization the core needs
9,499 / 0.54 = 17,590 um2, which at 1.4:1 gives a core of 156.92 x 112.05 um (snapped to the row and site
grid) inside a 2.16 um margin. The outline is frozen with the RTL at these figures:

=========== ============================================
Area        Corners (um)
=========== ============================================
Die         (0, 0) to (161.274, 116.385)
Core        (2.16, 2.16) to (159.084, 114.21)
=========== ============================================

flow/config.mk gives them as DIE_AREA and CORE_AREA, and the floorplan check holds the flow to them and the
synthesized netlist to within one point of 54% starting utilization.

South band
----------

The SRAMs stand in R0 or MY, flush with the south core edge. Each SRAM has all of its pins on M4 along one long
edge, so each pair faces its pin edges across a 20 um channel that holds the logic between them and leaves
about 10 um at each pin edge for hold buffers:

============================= =========== ====================================================
Instance                      Orientation Place
============================= =========== ====================================================
u_grant_queue.u_bank0         MY          core's west edge, pins east
u_grant_queue.u_bank1         R0          20 um east of bank 0, pins west
u_state_manager.u_loop_state  MY          west of the core's centre line, pins east
u_state_manager.u_baseline    R0          20 um east of the loop-state SRAM, pins west
============================= =========== ====================================================

The ``map_`` pins sit on the south edge under the grant channel and ``clk`` under the state channel, so the
grant-queue logic and the state manager settle between their SRAMs. Each SRAM has a 2 um halo, and the tap step
cuts the rows by the same amount. The band is 44 um high.

North band
----------

Above the south band 68 um of height remain for the 12 interpolator lanes, about 5.7 um (21 rows) a lane.
Lane i takes samples i - 1 to i + 2 of its cycle at TAPS = 4, so the sample window stays local to each lane.
The ``adc_sample`` pins run down the west edge in sample order, north to south, over the lane band, and the
``eq_`` pins of each lane sit on the east edge at the lane's height, with ``eq_burst_start`` and
``eq_burst_end`` at the middle. The remaining south pins run west to east in the order ``map_``,
``frame_pulse``, ``clk``, ``rst_n``, ``rpt_``, ``scan_``, ``ring_``.

Power grid
----------

================ ========= =========== ==========================================================
Layer            Width um  Pitch um    Use
================ ========= =========== ==========================================================
M1, M2           0.018     0.54        rails on every row
M5               0.12      5.4         vertical straps; 2.7 um over the SRAMs, which meet their M4 pins
M6               0.288     5.4         horizontal straps
M7               0.544     10.8        vertical straps, the block's supply pins
M8, M9           none                  left to the chip's grid
================ ========= =========== ==========================================================

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the default via arrays break the
deck's V6 spacing.

The static drop is analysed by the sign-off command with the power of the bench workload, at 0.7 V, against
2.5% of the supply on each rail. The feed points lie on the M7 straps where the chip's M8 straps are expected to
cross them: M8 straps at a 21.6 um pitch, VDD 10.8 um and VSS 21.6 um above the core's lower edge, which gives
five feed points on each M7 strap, 70 for VDD on its 14 straps and 75 for VSS on its 15. flow/power_sources.py writes them into the
sign-off configuration from the placed database.

====== ================ =============== ==================
Rail   Worst drop       Average drop    Run
====== ================ =============== ==================
VDD    12.2 mV (1.74%)  1.2 mV          r15
VSS    7.2 mV (1.03%)   1.4 mV          r15
====== ================ =============== ==================

Layout measurements
-------------------

The sign-off command judges timing, port skew, slew, the grid and IR drop. ``make measure`` adds the figures that
it does not judge, on the final database with extracted parasitics, one corner to an OpenROAD session:

=============================== ================================================ ===============================
Figure                          Limit                                            Script
=============================== ================================================ ===============================
Accumulator loop slack          setup and hold >= 0 at SS and FF, preload path   flow/loop_slack.tcl
                                included
SLVT share                      at most 25% of the standard cells                flow/vt_mix.py
Utilization                     at most 65% after repair and the clock tree      flow/clock_report.tcl
SRAM clock lead                 30 to 50 ps ahead of the register mean at SS,    flow/clock_report.tcl
                                0 to 50 ps at FF
Insertion delay, port skew      reported only                                    flow/clock_report.tcl
Scan shift                      every chain shifts a pattern, every scan flop    tests/scan_shift/run.py
                                on a chain of its own clock
Reset                           no unknown control output after reset            tests/reset_x/run.py
Worst paths                     reported only: five worst setup and hold paths   flow/worst_paths.tcl
                                per mode and corner, worst through an SRAM
Scan enable                     every SE pin driven from scan_en, hold-off       flow/scan_enable.tcl
                                under half the 10 ns test period
=============================== ================================================ ===============================

The 65% ceiling leaves the margin that the router needed at this cell count, and the lead window reads the plan's
"about 40 ps" at the slow corner, where the SRAMs' 50 ps input hold binds. ``make measure-selftest`` runs each
script on a bad input built from the placed database (a cut clock period, cells swapped to SLVT, a tightened
utilization limit, a broken or misclocked chain, a removed reset) and fails unless every one of them fails.
``make measure-selftest-routed`` does the same on copies of the final layout, one with a clock net's wires
removed (loop slack and worst paths) and one with a scan flop's SE pin cut from ``scan_en``.
