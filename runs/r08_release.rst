r08: make signoff from a clean checkout, clock fixes
====================================================

A fresh clone of commit de565ed ran ``make signoff SIGNOFF_ARGS=--record`` with an empty HOME (8 threads,
OR_SEED 1). Against r07 the flow adds the two clock changes that r06 called for (flow/post_cts.tcl): flops more
than 40 um from their leaf buffer get a BUFx4f of their own at the centre of each group (22 buffers), and the
SRAM clock pick aims 55 ps ahead of the register mean on the placement estimate. The run took about 100 minutes
end to end; runs/signoff.csv holds its figures. A clone of commit 9d0fd67 with the same flow was stopped in
its first detailed route, because de565ed only adds the measurement fixes of cd32b64 (reset simulation in a
relative build folder, ``make -k measure``), so its layout would have been the same.

Stages
------

=============================== ==================================================================
Stage                           Tool's figures
=============================== ==================================================================
clock tree and repair           22 far-sink buffers; SRAM picks 44.4, 45.5 (grant queue) and 55.2,
                                56.0 ps (state) ahead of a 321.8 ps mean; 82 cells resized,
                                2,749 hold buffers
global route                    no overflow
detailed route                  0 violations
ECO, before / after repair      setup -11.0 / -0.1 ps, TNS -359.4 / -0.2 ps, hold -10.9 / +10.0 ps
                                (flow view with scan_en free); 9 resized, 159 hold buffers
ECO detailed route              0 violations
=============================== ==================================================================

.. image:: img/r08_final.png
   :width: 600

Sign-off
--------

::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row bcdr:slack: remove the row
  FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk: 0.063503 ns (at most 0.04705), u_interpolator.lane[11].u_lane.symbol[5]$_SDFF_PP0_/CLK at 0.3371, mean 0.2736; 3 of 361 port registers over
        fail port_skew/func/TT/clk: 0.051091 ns (at most 0.04705), u_interpolator.lane[11].u_lane.symbol[5]$_SDFF_PP0_/CLK at 0.2512, mean 0.2001; 3 of 361 port registers over
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row bcdr:record: remove the row
  SIGNOFF FAIL bcdr (not signed off): 25 passed; failed: slack, clocks, record

Slack and record failed only on pending rows that no longer had anything to cover, and those rows are gone. The
clock slew is met (43.9 ps at TT, limit 60 ps), but three east-edge symbol registers of lane 11, which now sit
behind a far-sink buffer fed over a long wire, arrive 63.5 ps after the register mean at SS, against a port-skew
limit of 47.05 ps. Every other check passed: equiv and rtl with every register proved, 89 crossings listed,
electrical, grid, IR drop, DRC, LVS by tracing, gate simulation, coverage and mutants.

============================ ============================================
Figure                       r08
============================ ============================================
setup slack, func SS         +0.4 ps
hold slack, func FF          +5.8 ps
setup slack, shift SS        +718.6 ps
clock latency / skew, SS     273.6 / 87.8 ps
port skew                    63.5 ps (limit 47.05 ps)
clock slew                   43.9 ps (limit 60 ps)
cells placed                 58,011, 0.43% SLVT
utilization                  59.0%
wire                         236,001 um, 61 um on M7, none on M8 or M9
IR drop                      1.29% (9.0 mV)
power (workload)             38.3 mW, 24.0 mW of it in the SRAMs
DRC                          0 (12,571 markers in rules that stock blocks break too)
============================ ============================================

Own scripts
-----------

``make measure`` ran every script on the final layout:

- loop slack: +291.1 ps setup and +69.4 ps hold at SS, +578.6 and +31.0 ps at FF, preload path +589.1 and
  +739.0 ps: pass;
- Vt mix: 250 SLVT cells of 58,011 (0.43%): pass;
- utilization 59.0%, clk insertion delay 216.8 ps mean at SS (193.8 to 249.6) and 123.9 ps at FF;
- SRAM clock lead at SS: 47.2 ps for the state SRAMs, 23.4 ps for the grant-queue SRAMs against the 30 to 50 ps
  window: fail (listed as sram_clock_lead). The grant-queue SRAMs already hang on the tree's root net, so the
  pick has no earlier point within reach; at FF the leads are 16.4 and 31.0 ps, inside 0 to 50 ps;
- scan shift on the final netlist: all nine chains (8 x 685 flops inverting, 196 not inverting): pass;
- reset simulation: no unknown control output after reset: pass.

Open after this run: the port skew of the three lane-11 symbol registers (the far-sink buffer should feed them
from a point of the lane tree that arrives earlier, or the three registers should join the east-edge group of
lane 10's leaf), and a clock tap nearer the port for the grant-queue SRAMs.

Correction (run r10): the loop-slack and clock-report figures above were read with no wire parasitics, because
the scripts extracted the wires but never passed them to the timer. On the layout of r09 the corrected
figures are in runs/r10_release.rst.
