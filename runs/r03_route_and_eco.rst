r03: first routed layout, and the ECO stage
===========================================

The clock-tree database of r02 was routed with ``make route`` (6 threads, OR_SEED 1) on M2 to M7, filled with
LVT and SLVT filler cells and streamed to GDS. Figures at global route use global-route parasitics, and those
after detailed routing use parasitics extracted with the platform's RCX rules and read once for each corner,
with the committed func.sdc.

Routing
-------

Global routing overflowed nowhere, so detailed routing was started without a change to the stock layer
adjustment of 0.25::

  M2   408111  171558  42.04%  0 / 0 / 0
  M3   551100  141723  25.72%  0 / 0 / 0
  M4   421577   69660  16.52%  0 / 0 / 0
  Total 2431953 414006 17.02%  0 / 0 / 0

Detailed routing converged in 37 minutes at a peak of 17.8 GB, from 15,806 violations after the first pass to
none after the seventh::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 240442 um.
  Total wire length on LAYER M8 = 0 um.
  Total wire length on LAYER M9 = 0 um.

========================================= ================= ================== ==================
Figure                                    Global route      Detailed route     Sign-off (final)
========================================= ================= ================== ==================
setup WNS / TNS, slow                     -146.0 / -26.60   -117.4 / -17.12    -117.4 / -17.08
setup, fast                               met               met                met
hold WNS / TNS, fast                      -2.4 / -0.011     -6.5 / -0.043      -6.5 / -0.043
hold, slow                                met               met                met
register clock mean / spread, slow        327.9 / 111.8 ps  292.5 / 107.2 ps
port registers from the mean, worst       +42.5 ps          +45.5 ps           clocks check passes
SRAM clock pins against the mean          -41.7 to -49.5    -38.4 to -48.6
overflow / router violations              0                 0
utilization / SLVT share                  61% / 6.4%        61% / 6.4%
static IR drop (VDD, VSS)                                                      1.41%, 1.26%
========================================= ================= ================== ==================

Slack is in ps and TNS in ns. The worst setup endpoint after routing is still the loop filter's clock-gate
enable (u_nco.phase[0] to u_loop_filter.u_clock_gate.u_cell/ENA), against the early gate clock described in
r02, and the worst register endpoints are in u_loop_filter and u_nco. Five output paths miss by 6.6 ps at most
(u_core_reset_sync to eq_symbol_valid). The fast-corner hold misses (15 endpoints, worst at
u_burst_report.energy_last[1]) were left for the ECO.

The IR drop was computed by sign-off with the 3 mW of each SRAM and feed points on the M7 straps where a chip
grid of one VDD and one VSS M8 strap every 21.6 um would cross them.

ECO stage
---------

flow/eco.tcl reads the routed database, extracts it, and is meant to repair hold and the remaining setup by
sizing and buffering, legalize only new and resized cells, reroute their nets and write its own flow variant.
It has not run through. Every attempt stopped at the start of repair_timing:

=================================================== ==================================================
Attempt                                             Tool's line
=================================================== ==================================================
incremental global routing opened before repair     [ERROR RSZ-0074] Failed to build tree from global
(with and without rebuffering, after a full         routes for pin 'place11388/Y' and net 'net11387'
global_route, with placement as parasitics source)  ... found route to 2 pins, expected 11
guides of the routing stage read back first         ... pin 'u_nco.phase\[0\]$_SDFF_PP0_/QN' ... found
                                                    route to 1 pins, expected 2
no global routing session during repair             Signal 11 in grt::GlobalRouter::addDirtyNet, from
                                                    odb::dbITerm::disconnect in SwapPinsMove
=================================================== ==================================================

The resizer rebuilds a changed net from global routes, and in a session that reads a detail-routed database
the global router holds no complete routes for the nets that the router has already wired. Without the
session the router's netlist callback crashes on the first changed net of a database read from .odb. The
next attempt reads the routed layout from its DEF instead, repairs with no global routing session open, and
routes the changed nets in a second session. Until it runs through, ``make final`` and
``make signoff`` finish the routed base, and ``make eco`` stands apart.

Sign-off on the routed base
---------------------------

``signoff run`` on this layout (outside the repository's build folder) passed design, bench, coverage and
size, and every layout, deck and timing-setup check (placement, routing, grid, macros, IR drop, power,
parasitics, corners, clocks, constrained, sdc, exceptions, gate simulation, DRC with 13,310 markers in 16
rules that stock blocks break too, and LVS by tracing) except for their rows in signoff/pending, which no
longer fail. What fails is:

- slack: setup at SS (432 endpoints, -117.4 ps), output setup at SS (5 endpoints, -6.6 ps), hold at FF in
  func and shift (15 endpoints, -6.5 ps);
- crossings: 87 crossings without a [[crossing]] entry (the ring handshake, its held fields and the resets);
- equiv and rtl: the scan ports and scan flops have no [[inserted]] entry, and the layout is older than the
  RTL that another change had reached by then;
- electrical: eight scan_out ports are driven by a flop with no buffer between.

The mutant runs had not finished when this record was written.
