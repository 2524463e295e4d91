r01: first placement of the full design
=======================================

The RTL at TAPS = 4 went through synthesis, floorplan, scan swap, macro and pin placement, power grid and
timing-driven global placement with ``make place`` (8 threads, OR_SEED 1). Timing was read afterwards in
OpenROAD on 3_3_place_gp.odb with placement-estimated parasitics and the committed constraints/func.sdc.

.. image:: img/r01_place.png
   :width: 600

Figures
-------

========================================== ================================
Figure                                     Value
========================================== ================================
logic cells at synthesis                   50,141 (54,156 with buffers)
flops, clock gates                         5,865, 38
core                                       156.92 x 112.05 um (1.40:1)
starting utilization                       54.3%
utilization at global placement            57.9%
scan chains                                8 in clk (704 or 705 flops), 1 in ring_clk (196)
worst setup slack, slow corner             -143.8 ps
total negative slack                       -51.2 ns, 610 endpoints
worst hold, fast corner, ideal clocks      -14.5 ps (SRAM address inputs)
========================================== ================================

Worst paths
-----------

=========================================================== ======= =========================================
Path                                                        Slack   Cause
=========================================================== ======= =========================================
u_nco.phase -> u_state_manager.ending_offset                -143.8  ending-state wrap in one cycle after a
                                                                    27-stage subtract and compare
u_nco.phase -> lane 11 coefficient ROM                      -136.7  lane phase add feeds the ROM lookup in
                                                                    the same cycle
u_nco.phase -> u_nco.phase (accumulator loop)               -106.8  ripple carry through the loop add
converter inputs, equalizer outputs, equalizer inputs       +414.9, port budgets met
                                                            +34.0,
                                                            +210.3
crossings                                                   +377.4  within the 941 ps bound
=========================================================== ======= =========================================

The accumulator loop figure counts the preload path, which ends at the same register.

Diagnosis and next step
-----------------------

All three failing groups start at the accumulator copy and are logic depth in the RTL, not placement: the
ending-state normalization is computed in one cycle from the accumulator, the lane-phase add and the
coefficient lookup share a cycle, and the loop add is mapped as a ripple carry. The fixes are made in the RTL
(pipelining the ending-state wrap across the cycles that the hand-over allows, registering the lane phase ahead
of the lookup, and a faster loop adder) before the next run.

``signoff run signoff/bcdr.toml --early`` on this database passed lock, placement (taps), constrained, exceptions
and sdc. The SRAM-input hold figure rests on the typical-only SRAM view and is an estimate.
