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
session that loads only its own corner, because with both corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the chip level.

=================== ===========================================================================================
File                Contents
=================== ===========================================================================================
``bcdr.gds``        final layout, SRAMs as empty FakeRAM cells
``bcdr.lef``        abstract with the pins and the occupied layers M1 to M7 blocked
``bcdr.v``          final netlist
``bcdr_func.sdc``   functional constraints as the timer read them, with the mean clock arrival resolved
``bcdr.spef``       parasitics extracted from the routed wires (one set of rules serves both corners)
``bcdr_slow.lib``   timing model at SS, 0.63 V, 100 C
``bcdr_fast.lib``   timing model at FF
=================== ===========================================================================================

The models are written with an ideal drive on every input, so the chip's own clock and port drivers are
counted once, at the chip level. The clock insertion delay inside the block (about 300 ps at SS, run r10) is
part of every arc.
