r05: area script in synthesis, timing met at global placement
=============================================================

flow/config.mk now sets ``ABC_AREA = 1``. The RTL is that of r04 (commit 5dc9634). ``make place`` (8 threads,
OR_SEED 1) from synthesis through timing-driven global placement, read by the flow at the end of placement with
the committed func.sdc::

  "globalplace__timing__setup__ws": 4.78564,
  "globalplace__timing__setup__tns": 0,

.. image:: img/r05_place.png
   :width: 600

===================================== ================ ================ ================
Figure                                r01              r04              r05
===================================== ================ ================ ================
setup WNS, slow, global placement     -143.8 ps        -113.8 ps        +4.8 ps
setup TNS                             -51.2 ns         -6.24 ns         0
logic cells at synthesis              50,141           50,354           52,342
instances at global placement         55,462           56,667           56,143
utilization at global placement       57.9%            56.9%            56.4%
accumulator loop setup, slow / fast                    +7.0 / +389.6    +157.1 / +512.0
preload path setup, slow / fast                        +370.7 / +580.7  +509.4 / +697.4
loop hold, slow / fast (ideal clock)                   +82.6 / +38.5    +85.8 / +40.3
SLVT share                            1.2%             1.73%            0.03%
===================================== ================ ================ ================

Loop figures come from ``make loop-slack`` (one corner a session, placement estimate, ideal clocks), the Vt
share from ``make vt-mix``, the cell counts from ``signoff run --only size``. ``make check-floorplan`` passes:
8 chains of 685 flops in clk and one of 196 in ring_clk, nothing on M8 or M9, supply pins on M7.

The worst groups at global placement are the gated port outputs (eq_symbol_valid +4.8 ps, eq_burst_end +15.0,
eq_burst_start +17.5) and the loop-filter gain selects (+9.6). Not run on this netlist: the clock tree,
routing and sign-off, which r03 ran on the RTL of r01. The logic-cell count grew 4% with the area script and
the restructuring; TAPS = 4 remains the value nearest 50,000.
