r26: size check against the planned 50,000 cells
================================================

The specification plans the block at about 50,000 cells, and the limits file now gives ``cells = 50000``, so
the size check allows at most 75,000 logic cells in the synthesized netlist. The file had given 100,000, twice
the planned size, which allowed 150,000. Run r26 checks release 2.0's synthesized netlist against the planned
figure.

The netlist was synthesized from nothing in a fresh checkout of 2c99462, whose RTL, functional constraints and
synthesis settings are those of release 2.0 (bb9a0b8) and run r23, with ``make synth`` at 8 threads. The
check was ``signoff run signoff/bcdr.toml --only lock,size``::

  PASS  lock         2 of 2 items passed, 0 s
          pass files: 0 of 1 locked files are missing or changed
  PASS  size         2 of 2 items passed, 13 s
          pass mapped: 0 cell types with no Liberty and no [[macro]] entry
          pass cells: 52695 cells (at most 75000), buffers and ties aside; 50000 planned
  figures: synth_cells=55177 logic_cells=52695 registers=5680

=================== ================ ================
Figure              r23, cells       r26, cells
                    = 100,000        = 50,000
=================== ================ ================
Logic cells         52,695           52,695
All synthesis cells 55,177           55,177
Allowed             150,000          75,000
Result              pass             pass
=================== ================ ================

The netlist holds 5.4% more logic cells than planned and 30% fewer than allowed. Nothing in the RTL,
constraints, flow or layout changed, so every other figure of r23 and r25 stands. No other check was run.
