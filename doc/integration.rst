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
status 01.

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

Test
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) the reset pins bypass the synchronizers, and the chains run
at 100 MHz: chains 0 to 7 in ``clk`` from ``scan_in[7:0]`` to ``scan_out[7:0]``, chain 8 in ``ring_clk`` from
``scan_in[8]`` to ``scan_out[8]``. The scan flops have only an inverting output, so each chain inverts between
flops. ``scan_en`` is also the test enable of every clock gate. In functional mode both scan pins must be 0.

Power and layers
----------------

The block uses M1 to M7. Its supply pins are the VDD and VSS straps on M7, and M8 and M9 above the block are
left to the chip's grid, whose M8 straps must cross the M7 straps to feed them. The SRAM views are FakeRAM
models with a typical corner only, so every timing figure through an SRAM is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into build/handoff. Each Liberty model is written in a
session that loads only its own corner and mode, because with both corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the chip level.

======================== ======================================================================================
File                     Contents
======================== ======================================================================================
``bcdr.gds``             final layout, SRAMs as empty FakeRAM cells
``bcdr.lef``             abstract with the pins and the occupied layers M1 to M7 blocked
``bcdr.v``               final netlist
``bcdr_func.sdc``        functional constraints as the timer read them, with the mean clock arrival resolved
``bcdr_shift.sdc``       shift constraints as the timer read them, with ``scan_en`` left free
``bcdr.spef``            parasitics extracted from the routed wires (one set of rules serves both corners)
``bcdr_func_slow.lib``   functional timing model at SS, 0.63 V, 100 C
``bcdr_func_fast.lib``   functional timing model at FF
``bcdr_shift_slow.lib``  shift timing model at SS, with the arcs of ``scan_in``, ``scan_out`` and ``scan_en``
``bcdr_shift_fast.lib``  shift timing model at FF
======================== ======================================================================================

The models are written with an ideal drive on every input, so the chip's own clock and port drivers are counted
once, at the chip level. The driving cells of the SDC are therefore held back until the model is written,
because the timer keeps a driving cell once it is set and would count the clock port's driver into every arc.
The clock insertion delay inside the block is part of every arc (184 to 278 ps at SS and 109 to 177 ps at FF
on the layout of run r11). The shift models leave ``scan_en`` free, because held at 1 it would have no arcs, and
chip-level scan timing needs its setup and hold towards the scan flops and clock gates. The chip's shift
constraints hold it as they need.

Model check
~~~~~~~~~~~

``make model-check`` times each model inside an empty top and compares it with the flat block on the hand-off
SPEF at the same corner and mode. The top takes the mode's clocks, uncertainty, port budgets, drivers, loads
and derates. Its clocks reach the model's clock pin with no tree, driver or wire, so the model supplies the
whole insertion delay, and the flat block is timed with its clock ports driven ideally in the same way. Since
the budgets count from the mean clock arrival, the top's port delays are the budgets moved by the reference
register's latency. For every port group, the worst setup slack, the worst hold slack and the latest
clock-to-output of the model must lie within 3 ps of the flat block's. ``make model-check-selftest`` writes the
fast functional model once more from a session with both corners loaded, and the check must fail on it.

On the layout of run r11 the check fails in every corner and mode. The worst differences, model minus flat, are:

=============== ================ ================ ================ ================ ================
Mode, corner    Input setup      Input hold       Output setup     Output hold      Clock-to-output
=============== ================ ================ ================ ================ ================
func, SS        +22.1 ps         +16.1 ps         +4.3 ps          +18.5 ps         -4.2 ps
func, FF        +12.3 ps         +9.7 ps          +2.1 ps          +8.2 ps          -2.2 ps
shift, SS       +72.7 ps         +16.2 ps         +1.1 ps          +18.5 ps         -1.2 ps
shift, FF       +47.3 ps         +10.3 ps         +1.0 ps          +8.3 ps          -1.0 ps
=============== ================ ================ ================ ================ ================

A positive difference means that the model is optimistic. Three causes were found:

* The model holds nominal delays, because write_timing_model does not apply set_timing_derate. The chip's
  derates restore the clock-to-output arcs, but the setup and hold arcs of the inputs miss 5% of the block's
  own insertion delay and input paths. The scan_en figures in shift are the largest, because its paths run
  through the long scan-enable tree. Written from delays scaled by the derates (through an SDF), the functional
  SS model came to within +4.1 ps on input setup and -2.1 ps on input hold.
* A Liberty arc holds one clock-to-output table, from the late analysis. The chip then checks hold at the
  outputs against the late paths, while the flat block uses its early ones, whose cells see the low end of the
  ASAP7 pin capacitance ranges.
* The ideal input drive leaves the data inputs without slew, and the slower slew from the port driver merges
  into some internal paths in the flat block. With the drivers kept on the data inputs, the ring output's
  clock-to-output came to within 0.9 ps.

Until the models hold these, the chip must keep the differences in the table as margin at the block's ports.
With ``scan_en`` free, its paths into the ``ring_clk`` flops of chain 8 fall under the 941 ps crossing bound of
the shift constraints and show about -4.5 ns of setup slack, in the model and the flat block alike.

``make lef-check`` holds the abstract to the pin plan: every ``adc_`` pin on the west edge and every ``eq_`` pin
on the east edge on M4, every other signal pin on the south edge on M5 in the order of the floorplan, and the
supply pins as the M7 straps of the grid, 15 for VSS and 14 for VDD at a pitch of 10.8 um. ``make
lef-check-selftest`` moves one ``adc_`` pin to the south edge and must see the check fail.
