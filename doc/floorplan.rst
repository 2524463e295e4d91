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

Spare cells
-----------

Groups of spare cells let a later fix be made in the metal layers alone. flow/spares.tcl makes them after global
placement, ahead of the repair and the detailed placement that legalize them with the rest, and finds everything
it needs by query: the logic area from the rows, each SRAM's halo and the pin edge that faces its channel from
the macro and its pins, and the control units' registers from their instance names.

Reach. A spare helps only where the detour to it costs less than the fix gains. At SS an LVT x1 gate slows by
about 5 ps per fF of load (NAND2x1 in its Liberty tables), and signal wire on M2 and M3 holds about 0.17 fF/um,
so each micron of wire costs some 0.9 ps. A spare d um away from the path adds about 2d of wire, out and back,
so 18 um adds some 32 ps, about 3% of the 941 ps period and the size of a typical late fix. Every site of the
logic area must therefore lie within 18 um of a spare of each kind.

Count and spread. The core is cut into 9 by 7 tiles of 17.4 x 16.0 um. A group in the middle of its tile leaves
no site of the tile more than 12 um away, and the remaining 6 um absorb the offset of a group that a keep-out
pushes off centre. A tile gets its group at the legal point nearest the centroid of its logic area, and no group
when less than a quarter of it is logic area. A tile that holds 60 or more registers of the control units after
global placement gets two groups, one in each half, because most late fixes are expected in the control logic
(grant queue, state manager, burst timer, loop filter and NCO, burst report, register file and ring node) and
not in the wide, regular interpolator datapath. No group stands in an SRAM's 2 um halo or in the 10 um channel at
its pin edge, which the hold buffers of the SRAM inputs need. The SRAM band therefore holds groups only east of
the baseline SRAM. On release 2.0's placement this gives 59 groups of 15 cells, 885 cells or 1.7% of the 52,695
logic cells (run r23). The flow adds them after synthesis, so the sign-off's cell count does not include them.

Mix. flow/spare_mix.py counts the cell types in the fan-in cones of the control units' registers. Of the 22,597
cells in those cones, inverters take 15%, AO21 14%, NOR2 11%, XOR2 10%, AND2 9%, NAND2 8%, OA21, AOI21 and
OAI21 4 to 5% each, and buffers 3%. A group holds the most common of them, with a second inverter and AO21,
a strong buffer for slew and load repair, and one flop:

================ ======================= ===== ==========================================================
Kind             Cell                    Count Use
================ ======================= ===== ==========================================================
inv              INVx2_ASAP7_75t_L       2     inversion, and a second stage of a buffer
buf              BUFx4f_ASAP7_75t_L      1     slew and load repair
nand2, nor2      NAND2x1, NOR2x1         1     each, general logic
ao21             AO21x1_ASAP7_75t_L      2     the commonest complex gate of the control logic
and2, oa21       AND2x2, OA21x2          1     each
aoi21, oai21     AOI21x1, OAI21x1        1     each
xor2             XOR2x1_ASAP7_75t_L      1     counters and compares
sdfh             SDFHx1_ASAP7_75t_L      1     a register, already a scan flop
tielo            TIELOx1_ASAP7_75t_L     2     each drives at most 14 spare inputs
================ ======================= ===== ==========================================================

All cells are LVT like the rest of the netlist; a fix can swap a spare's flavour like any other cell's. Every
input of a spare gate and the D pin of the spare flop are tied low within the group. No gate of the mix needs
a high input to sit still, so the groups have no tie-high cell. Outputs are left open. Gates and ties are
dont_touch, so that repair neither sizes nor removes them, and a fix clears the flag on the cells it uses.

Spare flops. The spare flop is not dont_touch, because the tree builder stops on such a sink. It takes ``clk``
from the tree like any ungated register, so its clock pin is timed and balanced and a fix that uses it needs no
new clock wiring. Its D pin is tied, so it is a constrained endpoint with a constant input, not an
unconstrained one. It is a scan flop on one of the eight ``clk`` chains, with SE on ``scan_en``, and the scan
stitcher orders it by location with the other flops. A fix that uses it therefore leaves the chains as they
are and adds no unscanned flop; only its D pin and its QN loads change. The 59 spare flops lengthen the eight
``clk`` chains from 685 to 692 or 693 flops, which the scan shift simulation and the chain check read from the
layout.

Names follow group and kind, spare_gNN_KIND_I (spare_g07_nand2_1 is the first NAND2 of group 7), so an ECO
script finds them by query. ``make spares`` (flow/spare_check.py) reads the final layout and fails unless every
spare made is still there with its master, every spare input is on a tie of its group, every gate output is
unloaded and every flop output reaches only its chain, every flop is clocked from ``clk`` and sits on a ``clk``
chain, gates and ties are dont_touch, and every logic-area site lies within 18 um of a spare of each kind. Its
selftest (``make spares-selftest``) runs it on a copy with one spare output put to use and on one with a group
removed, and passes only when both fail.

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
Spare cells                     every spare as made, tied, unloaded, flops on    flow/spare_check.py
                                ``clk`` chains, within 18 um of every site
=============================== ================================================ ===============================

The 65% ceiling leaves the margin that the router needed at this cell count, and the lead window reads the plan's
"about 40 ps" at the slow corner, where the SRAMs' 50 ps input hold binds. ``make measure-selftest`` runs each
script on a bad input built from the placed database (a cut clock period, cells swapped to SLVT, a tightened
utilization limit, a broken or misclocked chain, a removed reset) and fails unless every one of them fails.
``make measure-selftest-routed`` does the same on copies of the final layout, one with a clock net's wires
removed (loop slack and worst paths) and one with a scan flop's SE pin cut from ``scan_en``.
