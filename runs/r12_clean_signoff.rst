r12: make signoff from a clean checkout, SIGNOFF PASS with the lock applied
===========================================================================

Run r12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of c59decb, placed beside the project's
checkout so that the locked limits are found, with build/ a link to an empty folder. c59decb holds the locked
limits with the frozen outline as a goal, the far-sink move of both ECO rounds as one sourced procedure
(flow/clock_moves.tcl) and the RTL of run r11. The run took 116 minutes at 8 threads and ended with status 0.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 152 s
  PASS  clocks       16 of 16 items passed, 378 s
  PASS  drc          3 of 3 items passed, 502 s
  PASS  ir           2 of 2 items passed, 589 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS bcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock and goals checks applied (die area 18,769.9 um2 against the goal of 18,770). The project's scripts
passed on the same layout::

  loop slack slow: setup 163.2 ps ..., hold 87.7 ps ..., preload path setup 388.2 ps hold 87.7 ps (extracted, propagated clocks): PASS
  loop slack fast: setup 514.3 ps ..., hold 40.2 ps ..., preload path setup 643.4 ps hold 40.2 ps (extracted, propagated clocks): PASS
  vt mix: SLVT 273 of 58111 cells (0.47%, limit 25%), LVT 57838, RVT 0, SRAM 0: PASS
  clock report slow (extracted): PASS
  clock report fast (extracted): PASS
  scan shift: 9 chains, 5676 flops, 785 shift cycles at 10 ns: PASS
  reset x: 3000 core and 280 ring cycles after reset, 0 unknown control outputs: PASS
  measure selftest on the routed layout: PASS

The run did not repeat r11
--------------------------

The figures differ from r11 by a few ps. Synthesis, floorplan, placement, the clock tree and global routing
gave the same netlist and the same cell positions as in r10, whose routed database r11 continued from (a hash of
every instance's name, master, location and orientation and of every net's connections agreed at 3_place,
4_cts and 5_1_grt). The route guides did not: route.guide lists the same segments for every net, but those of
one clock net, delaynet_11_clk, in another order. The detailed router reads the guides in that order, and its
first iteration already differed (11,614 violations against 11,482 in r10), so every later stage diverged. Since
the global router's input was the same, the order rests on something outside the design data; the cause inside
the router was not traced. The flow therefore repeats a run only up to this order, even at a fixed thread count,
and runs r06 and r07 happened to agree.

The ECO rounds then judged the new wires. The clock round moved the same seven far-sink buffers and the same
two SRAM chains as in r10; the timing round moved three far-sink buffers (four in r11), trimmed both state
SRAMs, made no SLVT swap (one in r11) and added 44 hold buffers (45).

============================ =============================== ===============================
Figure                       r11                             r12
============================ =============================== ===============================
setup slack, func SS         +6.3 ps                         +12.0 ps
hold slack, func FF / TT     +6.0 / +11.1 ps                 +4.4 / +11.2 ps
setup slack, shift SS        +716.0 ps                       +715.5 ps
port skew                    43.1 ps (limit 47.05)           38.6 ps
clock slew                   36.2 ps                         35.1 ps
SRAM leads, SS               43.9 to 45.3 ps                 44.1 to 45.6 ps
loop setup slack, SS / FF    +154.3 / +511.1 ps              +163.2 / +514.3 ps
placed cells                 58,117                          58,111
wire                         235,856 um                      235,930 um
IR drop / power              1.29% / 38.3 mW                 1.29% / 38.3 mW
============================ =============================== ===============================

The layout of r12 is signed off for the RTL of c59decb. That RTL was changed afterwards (the register file's
response data keeps its value through a core reset, design review D4), so run r13 rebuilt everything for the
new RTL. The worst-path and scan-enable scripts did not exist at c59decb and were not run on this layout.

.. image:: img/r12_final.png
   :width: 600
   :alt: routed layout of run r12
