Integration notes
=================

The block is one hard macro per upstream port. Its ports, registers and formats are given in the interface
description, and its behaviour in the specification.

Clocks and resets
-----------------

``clk`` is the core clock at 1.0625 GHz and ``ring_clk`` the register ring clock at 100 MHz. They are
asynchronous, and every path between them crosses through a two-flop synchronizer or a field that is held
until its toggle has been seen. Both resets are active low and are synchronized inside the block, assertion
and release alike, so the chip may drive them from any source. ``rst_n`` must stay low for at least 64 ``clk``
cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks running. A reset of one domain
leaves the other running, and while the core is in reset the ring node answers every request for the core with
status 01. An access that the core completed just before its reset may still be answered with status 00 and its
data, when the ring acts before it sees the reset. A write answered with status 01 may have taken effect, so
the requester reads the register back.

The clock insertion delay inside the block, from the clock port to the register clock pins, is part of every
arc of the timing models. On the layout of run r23:

============ ======== ============================== ==================================================
Clock        Corner   Registers: mean (min to max)   Port registers against the mean, worst group
============ ======== ============================== ==================================================
``clk``      SS       292.7 ps (270.5 to 338.0 ps)   +39.1 ps (equalizer), -8.7 to +25.6 ps others
``clk``      FF       169.7 ps (154.6 to 195.8 ps)   +26.0 ps (report), -5.1 to +25.0 ps others
``ring_clk`` SS       94.6 ps (90.5 to 97.4 ps)      +2.6 ps
``ring_clk`` FF       54.1 ps (49.8 to 56.9 ps)      +2.7 ps
============ ======== ============================== ==================================================

The port budgets below count from the mean, so a chip that balances its clock to the block's ports takes the
mean as the block's latency. The four SRAMs are clocked 30.8 to 42.9 ps ahead of the mean at SS.

Each of the eight instances takes its ring address from ``ring_node_id``, a static 3-bit input that the chip
ties to a distinct value from 0 to 7. A node forwards every packet that is not addressed to it, so the
addresses may follow any order around the ring.

Port timing
-----------

=============================================== =========== ============ ====================================
Ports                                           Edge        Clock        Budget outside the block
=============================================== =========== ============ ====================================
``adc_sample``                                  west        ``clk``      424 ps in
``eq_symbol``, ``eq_symbol_valid``,             east        ``clk``      612 ps out
``eq_burst_start``, ``eq_burst_end``
``eq_decision``, ``eq_decision_valid``          east        ``clk``      612 ps in
``map_``, ``rpt_``, ``frame_pulse``             south       ``clk``      376 ps in and out
``ring_``                                       south       ``ring_clk`` 5 ns in and out
``scan_``                                       south       both         5 ns in and out in shift mode
=============================================== =========== ============ ====================================

The budgets count from the mean clock arrival at the block's port registers. Every port is registered at the
block edge. The equalizer has no registers at its own boundary, so its decision path and the block's symbol
path must both keep to their 612 ps. Port drivers are taken as BUFx2_ASAP7_75t_R and loads as 10 fF.

The functional models leave the following slack when the chip uses exactly these budgets, with the driver and
load of the constraints, read by ``make model-check`` on the layout of run r23. Clock-to-output counts from the
block's clock port and includes the clock insertion delay. The figures through the SRAMs are not part of any
port arc.

=============================== ========== ========================= ========================= ===================
Ports                           Budget     SS setup / hold slack     FF setup / hold slack     Clock-to-output
                                                                                               SS / FF (latest)
=============================== ========== ========================= ========================= ===================
``adc_sample``                  424 ps in  +300.1 / +46.8 ps         +390.2 / +14.0 ps
``eq_decision``, its valid      612 ps in  +115.8 / +40.0 ps         +201.6 / +15.3 ps
``eq_symbol``, ``eq_burst_``    612 ps out +12.4 / +125.7 ps         +131.6 / +59.0 ps         523.8 / 315.5 ps
``map_`` inputs                 376 ps in  +354.3 / +52.3 ps         +441.0 / +15.1 ps
``map_ready``, ``rpt_`` outputs 376 ps out +233.9 / +99.7 ps         +382.2 / +47.7 ps         538.3 / 300.9 ps
``rpt_ready``, ``frame_pulse``  376 ps in  +335.4 / +66.1 ps         +437.9 / +17.8 ps
``ring_`` inputs                5 ns in    +4842.3 / +37.7 ps        +4901.9 / +13.2 ps
``ring_`` outputs               5 ns out   +4647.3 / +98.9 ps        +4797.2 / +47.9 ps        396.6 / 220.0 ps
=============================== ========== ========================= ========================= ===================

The equalizer outputs are the tightest group, 12.4 ps of setup at SS, since their budget leaves the block 329 ps
of the period.

Test
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) the reset pins bypass the synchronizers, and the chains run
at 100 MHz: chains 0 to 7 in ``clk`` from ``scan_in[7:0]`` to ``scan_out[7:0]``, chain 8 in ``ring_clk`` from
``scan_in[8]`` to ``scan_out[8]``. The scan flops have only an inverting output, so each chain inverts between
flops. ``scan_en`` is also the test enable of every clock gate. In functional mode both scan pins must be 0.
A capture cycle holds ``scan_mode`` at 1 and ``scan_en`` at 0.

Neither mode of the sign-off times ``scan_en``, since each holds it constant. ``make scan-enable`` times its
tree on the final layout with ``scan_en`` changing at the clock edge of the port. On the layout of run r23 it
reaches all 5,735 scan flop and 38 clock-gate SE pins, spare flops included, at the latest 396.5 ps after the
edge at SS, with a worst slew of 268.2 ps. The tester must therefore change ``scan_en`` at least 253.9 ps
before the next ``clk`` edge at the port, capture or shift, and at least 226.0 ps after the edge before it
(216.2 and 125.4 ps at FF). For ``ring_clk`` it must change at least 208.2 ps before the next edge and at least
19.8 ps after the edge before it (160.7 and 5.2 ps at FF).

Power and layers
----------------

The block uses M1 to M7, and its abstract blocks M1 to M7 over the whole outline, so the chip places nothing
over the block and routes across it only on M8 and M9. The signal pins lie on the west (``adc_``), east
(``eq_``) and south edges (all others), on M4 and M5. The supply pins are the vertical M7 straps, 0.544 um wide:
14 VDD straps at x = 10.26 + 10.8k um (k = 0 to 13) and 15 VSS straps at x = 4.86 + 10.8k um (k = 0 to 14),
from the die's lower left corner, each running the height of the core. The chip's horizontal M8 straps must
cross them. The static drop of the block was analysed with M8 straps at a 21.6 um pitch, VDD at y = 12.96 +
21.6k um and VSS at y = 23.76 + 21.6k um, feeding 70 VDD and 75 VSS points (Floorplan and power, section Power
grid): 1.12% on VDD and 1.05% on VSS in run r23. A chip grid with fewer crossings raises the drop.

On the bench workload the block draws 38.6 mW at TT (run r23), 24.0 mW of it in the four SRAMs, 3.8 mW in the
clock network and 0.60 mW of leakage, all at TT. Leakage at SS was not analysed.

The SRAM views are FakeRAM models with a typical corner only. The flow and the sign-off time them at every
corner with those typical delays and a derate of 10%, so every timing figure through an SRAM, in the block's
reports and in its Liberty models, is an estimate that a characterised SRAM must confirm.

Spare cells
-----------

The block carries groups of spare cells for fixes in the metal layers alone. Each group holds two INVx2, one
BUFx4f, one each of NAND2x1, NOR2x1, AND2x2, OA21x2, AOI21x1, OAI21x1 and XOR2x1, two AO21x1, and one SDFHx1,
all LVT, with two TIELOx1 cells that hold every spare input low. A spare is named spare_gNN_KIND_I, for example
spare_g07_nand2_1 or spare_g12_sdfh_1, with the kinds inv, buf, nand2, nor2, ao21, and2, oa21, aoi21, oai21,
xor2, sdfh and tielo. The floorplan document gives the reasons for the mix, the count and the spread.

A fix that uses a spare gate must clear its dont_touch flag first, detach its inputs from the tie net and
connect them and its output to the nets of the fix. The spare flops are already scan flops on the ``clk``
chains and clocked from the ``clk`` tree, so a fix connects only their D pin and adds loads to their QN, whose
chain link stays in place. The tie cells stay, and the spare inputs that a fix leaves alone stay on them.

The groups stand at these centres on the layout of run r23, as ``make spares`` printed them:

=================== =================== =================== ===================
Group  centre (um)  Group  centre (um)  Group  centre (um)  Group  centre (um)
=================== =================== =================== ===================
g00  (121.3, 9.9)   g01  (129.9, 9.4)   g02  (138.5, 9.5)   g03  (147.9, 9.8)
g04  (156.0, 9.9)   g05  (121.1, 25.7)  g06  (129.7, 25.7)  g07  (138.2, 25.7)
g08  (147.1, 25.6)  g09  (156.1, 25.8)  g10  (12.3, 47.9)   g11  (46.7, 47.9)
g12  (64.3, 47.9)   g13  (120.7, 42.0)  g14  (129.8, 42.0)  g15  (138.7, 42.0)
g16  (151.6, 42.5)  g17  (12.1, 57.8)   g18  (25.2, 57.8)   g19  (33.8, 57.8)
g20  (42.5, 57.8)   g21  (51.4, 57.8)   g22  (59.8, 58.1)   g23  (68.7, 58.0)
g24  (77.4, 57.8)   g25  (86.3, 57.7)   g26  (95.3, 57.7)   g27  (103.4, 58.0)
g28  (116.9, 57.9)  g29  (134.1, 57.8)  g30  (151.7, 58.0)  g31  (12.3, 74.3)
g32  (29.3, 74.5)   g33  (46.9, 74.6)   g34  (59.9, 74.3)   g35  (68.7, 74.5)
g36  (81.6, 74.4)   g37  (99.6, 74.4)   g38  (117.1, 74.4)  g39  (134.1, 74.3)
g40  (151.6, 74.4)  g41  (12.0, 90.1)   g42  (29.6, 90.0)   g43  (46.7, 89.9)
g44  (64.4, 90.1)   g45  (81.6, 90.0)   g46  (99.7, 90.0)   g47  (116.9, 90.0)
g48  (134.4, 90.2)  g49  (151.7, 90.0)  g50  (11.9, 106.0)  g51  (29.3, 106.0)
g52  (46.7, 105.9)  g53  (64.6, 106.0)  g54  (81.8, 106.0)  g55  (99.2, 106.0)
g56  (116.8, 106.3) g57  (134.2, 105.9) g58  (151.5, 105.9)
=================== =================== =================== ===================

Hand-off views
--------------

``make handoff`` writes the views of the final layout into build/handoff. Each Liberty model is written in a
session that loads only its own corner and mode, because with both corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the chip level.

Release 2.0 keeps the outline, the pins and their order, the SRAM places and the power grid of release 1.x.
Its abstract equals release 1.1's byte for byte (run r23), and ``make lef-check LEF_REFERENCE=FILE`` compares
an abstract's outline and pin shapes with an earlier release's.
Its timing models follow from a new layout, so the chip's timing must be read again with them. The clock,
port and scan-enable figures of these notes are those of release 2.0's layout (run r23).

=========================== ===================================================================================
File                        Contents
=========================== ===================================================================================
``bcdr.gds``                final layout, SRAMs as empty FakeRAM cells
``bcdr.lef``                abstract with the pins and the occupied layers M1 to M7 blocked
``bcdr.v``                  final netlist
``bcdr_func.sdc``           functional constraints as the timer read them, with the mean clock arrival resolved
``bcdr_shift.sdc``          shift constraints as the timer read them, with ``scan_en`` left free
``bcdr.spef``               parasitics extracted from the routed wires (one set of rules serves both corners)
``bcdr_func_slow.lib``      functional max model at SS, 0.63 V, 100 C, for setup and the latest clock-to-output
``bcdr_func_slow_min.lib``  functional min model at SS, for hold and the earliest clock-to-output
``bcdr_func_fast.lib``      functional max model at FF
``bcdr_func_fast_min.lib``  functional min model at FF
``bcdr_shift_slow.lib``     shift max model at SS, with the arcs of ``scan_in``, ``scan_out`` and ``scan_en``
``bcdr_shift_slow_min.lib`` shift min model at SS
``bcdr_shift_fast.lib``     shift max model at FF
``bcdr_shift_fast_min.lib`` shift min model at FF
=========================== ===================================================================================

The chip reads each max model for its late analysis and the min model of the same corner and mode for its early
analysis (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). The two models differ only in their
clock-to-output tables. Both carry the derates of the block's constraints, 5% on cells and wires and 10% on the
SRAMs, so the chip must set a derate of 1.0 on the block's instance.

The clock ports are taken as ideal, so the chip's clock driver is counted once, at the chip level, and the clock
insertion delay inside the block is part of every arc (see "Clocks and resets"). The data inputs are timed with the slew of the BUFx2_ASAP7_75t_R driver of the constraints but
without its delay, which the chip counts itself. Without that slew the inputs came out up to 4 ps optimistic.
The shift models leave ``scan_en`` free, because held at 1 it would have no arcs, and chip-level scan timing
needs its setup and hold towards the scan flops and clock gates. The chip's shift constraints hold it as they
need.

write_timing_model leaves out set_timing_derate. The block's delays are therefore written as an SDF, scaled by
the derates, early delays as minimum and late ones as maximum, and read back before the model is written. The
timing checks are left to the timer, since some of them were read back from the SDF under the wrong condition.
write_timing_model also builds each clock-to-output table from the latest path to the output and takes the load
from the output cell's library table, without derate and without the wire to the pin. Each table is therefore
moved onto the block's own arrival at the 10 fF load of the constraints, the latest late arrival in the max
model and the earliest early one in the min model, and its slope is derated as the cells are.

Model check
~~~~~~~~~~~

``make model-check`` times each pair of models inside an empty top and compares it with the flat block on the
hand-off SPEF at the same corner and mode. The top takes the mode's clocks, uncertainty, port budgets, drivers,
loads and derates, with a derate of 1.0 on the block. Its clocks reach the model's clock pin with no tree, driver
or wire, so the model supplies the whole insertion delay, and the flat block is timed with its clock ports driven
ideally in the same way. Since the budgets count from the mean clock arrival, the top's port delays are the
budgets moved by the reference register's latency. The max model serves the late analysis and the min model the
early one, so the hold figures come from the min model. For every port group, the worst setup slack, the worst
hold slack and the latest clock-to-output of the model must lie within 3 ps of the flat block's. ``make
model-check-selftest`` writes the fast functional models once more from a session with both corners loaded, and
the check must fail on them.

The check passes in every corner and mode on the layout of run r23, in that run, and did so on the layouts of
runs r15 and r11. The worst differences, model minus flat, are:

=============== ============ ================ ================ ================ ================ ================
Mode, corner    Layout       Input setup      Input hold       Output setup     Output hold      Clock-to-output
=============== ============ ================ ================ ================ ================ ================
func, SS        r23 / r15    +0.1 / +0.1 ps   +0.4 / +0.4 ps   0.0 ps           0.0 ps           0.0 ps
func, FF        r23 / r15    +0.2 / +0.2 ps   +0.2 / +0.1 ps   0.0 ps           0.0 ps           0.0 ps
shift, SS       r23 / r15    +0.6 / +1.1 ps   +2.0 / +0.8 ps   0.0 ps           0.0 ps           0.0 ps
shift, FF       r23 / r15    +0.6 / +1.1 ps   +0.7 / +0.4 ps   0.0 ps           0.0 ps           0.0 ps
=============== ============ ================ ================ ================ ================ ================

A positive difference means that the model is optimistic. At the outputs the models agree by construction at the
10 fF of the constraints. With 5 and 25 fF on every output, the functional SS models of run r11's layout came
within 1.4 and 3.9 ps of the flat block on each output, because the library slope leaves out the resistance of the block's wire to
the pin, which is longest on ``rpt_data``. At the inputs the chip's driver sees the model's pin as one
capacitance in place of the block's wire. On that layout this cost up to 2 ps on a single port (``scan_in[2]``,
whose wire carries 8.5 fF) and 0.7 ps on a group. These two measurements were not repeated on later layouts.

The paths from ``scan_en`` into the ``ring_clk`` flops of chain 8 are shown and not compared. They fall under
the 941 ps crossing bound of the shift constraints, whose -ignore_clock_latency leaves out the block's
``ring_clk`` latency, while a Liberty setup arc is taken against the clock pin and keeps it. The model is
therefore 56 ps optimistic there at SS and 36 to 38 ps at FF (r23, r15 and r11 alike). Both show about -4.5 ns of setup slack, and the
scan-enable measurement gives the timing of ``scan_en``.

``make lef-check`` holds the abstract to the pin plan: every ``adc_`` pin on the west edge and every ``eq_`` pin
on the east edge on M4, every other signal pin on the south edge on M5 in the order of the floorplan, and the
supply pins as the M7 straps of the grid, 15 for VSS and 14 for VDD at a pitch of 10.8 um. ``make
lef-check-selftest`` moves one ``adc_`` pin to the south edge and must see the check fail.
