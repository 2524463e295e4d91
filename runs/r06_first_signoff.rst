r06: frozen RTL routed, the ECO stage, and a whole sign-off
===========================================================

The RTL is that of commit 76952cd (lane-gate and clock-gate reset fixes; the synthesized tree differed from the
commit only in a comment of rtl/burst_timer.sv), with the outline fixed in flow/config.mk, buffers on the scan
outputs and the ECO stage of flow/eco.tcl. The stages ran with ``make route`` (8 threads, OR_SEED 1) and the
ECO stage with the commands of ``make eco`` (7 threads). The stage stamps had been built by hand, so this is a
development run; ``make signoff`` from a clean checkout is run r08.

Clock tree and repair
---------------------

The post-tree hook hung the SRAM clocks 32.7 to 45.3 ps ahead of a register mean of 321.5 ps (placement
estimate). Setup repair left -10.2 ps on the scan-enable pins of the ring node's registers, which the flow times
because it leaves scan_en free for hold repair on the shift paths; both sign-off modes hold scan_en constant, so
these paths are not timed there. Hold repair found 1,343 endpoints, almost all scan inputs, and inserted 2,751
buffers (+2.0% area) to reach +10.0 ps.

Routing
-------

Global routing overflowed nowhere (M2 40.8%, M3 25.5%, M4 16.9%, 318,188 um). Detailed routing reached zero
violations in 30.6 minutes at a peak of 18.1 GB::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 235851 um.
  Total wire length on LAYER M7 = 64 um.
  Total wire length on LAYER M8 = 0 um.

ECO stage
---------

flow/eco.tcl extracts the routed database and reads the parasitics once for each corner. The resizer cannot
repair a detail-routed database of this OpenROAD build in place: with an incremental global-routing session it
stops on nets the global router holds no route for (RSZ-0074), and without one it crashes in the router's
netlist callback. Removing a buffer also merges nets that the incremental router does not follow (GRT-0013).
The stage therefore removes the signal wires, routes every net globally again, repairs with the extracted
parasitics on every untouched net (no buffer removal, no gate cloning), legalizes only new and resized cells,
and routes in detail again::

  before the ECO                                    after the repair
  worst slack max -7.8                              worst slack max -2.9
  worst slack min -10.7                             worst slack min 10.0
  tns max -186.6                                    tns max -41.2
  [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 219 hold buffers.

The setup figures are the flow's, with scan_en free, and the remainder is on the ring node's scan-enable
pins again. The second detailed route reached zero violations; fill, the final report and the GDS followed.

.. image:: img/r06_final.png
   :width: 600

Sign-off
--------

``signoff run signoff/bcdr.toml -D flow=...`` on this layout: 26 checks passed, among them equiv and rtl (every
register and output proved, scan compared with scan_en = 0), crossings (89 crossings, all listed), electrical,
grid, IR drop, DRC, LVS by tracing, gate simulation and mutants. Two failed::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row bcdr:slack: remove the row
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 84.831 ps (at most 60), u_interpolator.lane[11].u_lane.symbol[5]$_SDFF_PP0_/CLK; 11 of 5680 pins over

================================== ==================================
Figure                             Sign-off
================================== ==================================
setup slack, func SS               +0.8 ps
hold slack, func FF                +3.9 ps
setup slack, shift SS              +716 ps
clock latency / skew, SS           273.2 / 57.4 ps
port skew                          32.9 ps
clock slew, TT                     84.8 ps (limit 60)
utilization                        59.0%
IR drop                            1.29% (9.0 mV)
power (workload)                   38.3 mW, 24.0 mW of it in the SRAMs
DRC                                0 (12,582 markers in 14 rules that stock blocks break too)
================================== ==================================

The eleven slow clock pins are east-edge symbol registers of lanes 10 and 11 on leaf nets that also reach the
lanes' taps about 110 um to the west. ``make measure`` passed loop slack (+291.1 ps setup and +69.4 ps hold at
SS, +578.6 and +31.0 ps at FF, preload path included), the Vt mix (0.43% SLVT) and utilization (59.0%), and
failed the SRAM clock lead at SS: 23.1 ps for the grant-queue SRAMs and 26.3 ps for the state SRAMs, against
the 30 to 50 ps window, where the placement estimate had read 44.2 to 45.3 and 32.7 to 33.7 ps.

Changes that followed: sinks more than 40 um from their tree buffer get a buffer of their own after the tree is
built, and the SRAM pick aims at 55 ps on the estimate (flow/post_cts.tcl).

Correction (run r10): the loop-slack and clock-report figures above were read with no wire parasitics, because
the scripts extracted the wires but never passed them to the timer. On the layout of r09 the corrected
figures are in runs/r10_release.rst.
