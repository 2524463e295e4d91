# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r23_spares.png" alt="bcdr routed with its spare groups marked, run r23" width="420">

The routed block of release 2.0 (run r23): the four SRAMs in the south band, the logic above them, M5 to M7
straps over all, and a box around each of the 59 spare-cell groups.

**Status: release 2.0 is signed off and released as commit bb9a0b8.** Release 2.0 takes release 1.1's lock rule
into the RTL, adds 59 groups of spare cells for metal-only fixes and is implemented anew on the floorplan of
release 1.x. Run r23, `make signoff SIGNOFF_ARGS=--record` in a clean clone, gave SIGNOFF PASS (28 passed) with the
lock and goals applied, and every own script, the hand-off and its model and LEF checks passed. It was resumed
twice after faults in the ECO timing round that the commits after its start fixed (runs/r23_release_2_0.rst).
Run r25, `make signoff SIGNOFF_ARGS=--release` of bb9a0b8 in a second clean clone after it, ran in one piece and
gave SIGNOFF PASS (29 passed) with nothing open and the record check against r23 (18 of 18), and every own script
passed. It rebuilt r23's layout byte for byte at every stage (runs/r25_release_2_0.rst). Run r28, the same
release run of the same RTL and flow under the limits file with 50,000 planned cells, gave SIGNOFF PASS (29
passed) with the same figures (runs/r28_release_limits.rst). The margins are small (setup +4.1 ps at SS,
hold +6.1 ps at FF), and every timing figure through an SRAM rests on
the SRAMs' typical-only view and is an estimate. The RTL and the outline are frozen (specification, section RTL
freeze): a die of 161.274 x 116.385 um and a core of 156.924 x 112.05 um.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | +4.1 ps (func), +743.5 ps (shift) | r23 |
| Hold, FF | >= 0 | +6.1 ps (func and shift); +6.5 ps at TT; at an SRAM pin +10.5 ps at FF (estimate) | r23 |
| Accumulator loop, preload path included | slack >= 0 at SS and FF | setup +87.1 / +465.8 ps, hold +70.1 / +28.7 ps, preload +413.6 / +650.3 ps | r23 |
| Ring clock | 10 ns, asynchronous | 89 crossings, all listed and passing | r23 |
| Uncertainty, derates | setup 28 ps, hold 8 ps, 5% OCV | in the SDC; sdc, constrained and exceptions checks pass | r23 |
| Port budgets | eq_ 612 ps, adc_ 424 ps, map_/rpt_ 376 ps | met, in the slack check's port paths | r23 |
| Port skew | limit of the sign-off clocks check (47.05 ps) | 40.7 ps | r23 |
| Clock slew | 60 ps | 35.2 ps | r23 |
| Data slew | 320 ps (Liberty) | 268 ps | r23 |
| Size | about 50,000 cells; the size check allows 75,000 logic cells | 52,695 logic cells in the synthesized netlist (size check passes), 59,585 placed cells with the 885 spares | r28, r26, r23 |
| Outline | about 1.4:1, 54% start; die area at most 18,770 um2 | die 161.274 x 116.385 um (18,769.9 um2), core 156.924 x 112.05 um (1.40:1), 54.1% | r23 |
| Utilization | at most 65% (own limit) | 59.8% | r23 |
| Layers | M1 to M7 | routed on M2 to M7, 94 um on M7, nothing on M8 or M9 | r23 |
| SLVT share | <= 25% of cells | 0.44% | r23 |
| Static IR drop | <= 2.5% per rail | 1.12% (7.8 mV) on VDD, 1.05% on VSS | r23 |
| SRAM clock | about 40 ps ahead of the register mean (own window 30 to 50 ps at SS) | 30.8 to 42.9 ps | r23 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, DRC and LVS by tracing pass | r23 |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 692 or 693 and 1 x 196 flops, the spare flops included; shift simulation passes on every chain of the final netlist | r23 |
| Scan enable | timed on the final layout (neither mode times it) | settles 253.9 ps before a clk edge, holds 226.0 ps after one, at SS | r23 |
| Spare cells | groups for metal-only fixes, about 1 to 2% of the logic cells | 59 groups, 885 cells (1.7%), every input tied, every output open, every logic-area point within 14.6 um of each kind (limit 18 um) | r23 |
| Reset | no unknown control output after reset | 0 unknown outputs in the four-state simulation | r23 |
| Ring handshake under resets | no duplicated, invented or lost access | 16 of 16 runs pass with every synchronizer at 2 or 3 cycles at random | e810d2c |
| Clock gates | closed in an idle block (specification, Clocking) | every bench case passes; the drain-count mutant fails all 12 | 6584e28 |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | r23 |
| Hand-over | <= 4 cycles | 4 | r23 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r23 |
| Coverage | 90% lines and branches | 97.91% lines, 94.95% branches | r23 |
| Lock path | slack >= 0 at SS and FF | setup +712.2 / +809.5 ps, hold +27.9 / +9.0 ps | r23 |
| Power | | 38.6 mW on the bench workload, 24.0 mW in the SRAMs, 0.60 mW leakage, at TT | r23 |

The figures come from `signoff run signoff/bcdr.toml` and the project's own scripts on the layout of run r23,
`make signoff SIGNOFF_ARGS=--record` in a clean clone of de34f60, resumed at dac8793. runs/r23_release_2_0.rst compares them with
releases 1.0 and 1.1. Run r25, the release run of bb9a0b8, built the same layout from nothing and gave the same
figures.

## Release 2.0

Release 2.0 is a new implementation of the function of release 1.1 on the floorplan of release 1.x, with spare
cells for later fixes in the metal layers alone.

The lock rule in the source. rtl/, model/ and the case generator report a burst locked when its lock counter is
at least 16 in the burst's last cycle, as release 1.1 did by an ECO on release 1.0's routed database. The case
lock_qualification is a regular bench case, and every case was regenerated from the model. Before release
1.1's patches and its ECO script, make targets and sign-off configuration were removed, the compare of the
regenerated cases with release 1.0's ran once more: they differ only in the lock bit of the 9 of 421 reports
whose counter ended at 16 to 62 (runs/r20_release_2_0.rst). The window routing of touched nets and the change
listing stay in flow/ for the metal-only ECO.

Spare cells. flow/spares.tcl places 59 groups of 15 cells after global placement, one in each 17 x 16 um tile
of the logic area and two where the control units' registers are dense, none in an SRAM's halo or pin channel.
A group holds the gates that the control logic uses most (NAND2, NOR2, AND2, two AO21, OA21, AOI21, OAI21,
XOR2), two inverters, a BUFx4f, a scan flop on the `clk` tree and chains, and two tie cells. Every logic-area
point lies within 14.6 um of a spare of each kind, against the 18 um that a fix may travel at 941 ps. The
floorplan document derives the mix, the count and the spread, and the integration notes give the names and the
map. `make spares` holds the final layout to them.

Other changes:

- The clock round of the ECO stage repairs the slew of the `scan_en` tree, which the resizer had left alone because the
  functional constraints hold `scan_en` at 0. In run r20 one of its nets reached 354 ps against 320 ps.
- The scan stitcher removed its idle tie cells in an order that followed memory addresses, which shift with
  the size of the environment. A clean build of f3033ff on another host differed from the runs here for that
  reason (runs/r21_repeatability.rst). The order now follows the nets' names, and two clean builds of one
  commit from clones at paths of different lengths gave byte-identical databases through detailed routing and the ECO clock round (run r24).
- `make netlist-cases` runs every bench case on a gate-level netlist. Its earlier version failed on a
  synthesized netlist because Verilator ran the kit's flop models with blocking updates, so data passed a
  synchronizer in one cycle; the harness now models flops, latches and clock gates with updates at the end of
  the edge. It passes on the synthesized and the final netlist of release 2.0 and fails, as it must, on a copy
  with the lock gate inverted.
- Stage hashes of every build (`make stage-hashes`) allow two builds to be compared stage by stage.

Closed in release 2.0: the lock rule in rtl/, spare cells with their check and picture, the traced netlist
harness, the repeatability finding and its fix in the project's scripts, and the hand-off views of the new
layout with the model and LEF checks. Run r23 gave SIGNOFF PASS on the layout of release 2.0, and every own script that it ran passed (runs/r23_release_2_0.rst). The release run r25 of bb9a0b8
passed with nothing open and rebuilt that layout byte for byte (runs/r25_release_2_0.rst).

Open in release 2.0:

- Every timing figure through an SRAM rests on the typical-only FakeRAM view with a 10% derate and is an
  estimate, among them the SRAM clock leads and the worst hold at an SRAM pin. Power and IR drop assume 3 mW
  for each SRAM.
- The margins are small: setup +4.1 ps at SS, hold +6.1 ps at FF (release 1.1: +3.6 and +5.1 ps).
- The spare cells are placed and checked, but no fix has used them yet; the metal-only ECO that does is the next
  release. The window routing of touched nets holds nearby wires as special-wiring approximations.
- In release 2.0's own runs the netlist-case harness started from a zero state only. Since then it runs every
  case from a zero, an all-ones and a random start as well, and all 36 runs pass on each of release 2.0's
  netlists (runs/r25_release_2_0.rst).
- Two builds from clones at paths of different lengths agreed byte for byte through detailed routing and the ECO clock round (runs r23 and r24), and the release run r25 agreed with r23 at every stage. Another host was not available;
  its processor's math variants are pinned by the Makefile, which no run showed to be needed.
- The Liberty models' clock-to-output is exact at the 10 fF load of the constraints and a few ps off at 25 fF
  (integration notes, section Model check). The model check compares port groups, not single ports. The
  `scan_en` arcs into the `ring_clk` flops are optimistic and are not compared.
- The sign-off does not time the `scan_en` tree, since both modes hold it constant. `make scan-enable` measures
  it, and the clock round now repairs its slew.
- Power is analysed at TT only and without glitch power. Leakage at SS was not analysed.
- The sign-off's DRC deck runs on a sample of the die's windows. LVS traces the GDS's metal to the cells' pins,
  since the kit has no LVS deck, and the SRAMs are black boxes in the GDS.
- Equivalence is proven with `scan_en` at 0 only.
- The drain-count mutant survives the sign-off's mutant check. The project's clock-gate test kills it.

## Release history

| Release | Commit | Change | Rebuilt and signed off from a clean checkout of that commit by |
|---|---|---|---|
| 1.0 | 4e9bc0b | first release | `make signoff SIGNOFF_ARGS=--release` (run r17) |
| 1.1 | 8a57f04 | burst reported locked at a lock counter of 16 or more, as an ECO on release 1.0's routed database | `make signoff SIGNOFF_ARGS=--release`, which rebuilds release 1.0 and the ECO and signs off both (run r19) |
| 2.0 | bb9a0b8 | release 1.1's rule in the RTL, spare-cell groups, a new implementation on the same floorplan | `make signoff SIGNOFF_ARGS=--release` (run r25) |

Each command runs in a clean clone of the commit, placed beside the project's checkout so that the locked limits
are found, with build/ empty. Releases 1.0 and 1.1 predate the fix of the scan stitcher's order, so they
rebuild their layouts byte for byte only where the environment gives the tools the same heap layout, as it did
for runs r15 to r19 here. A clean build of f3033ff on another host gave a different layout of release 1.0 and
1.1 (setup +5.2 ps, hold +3.9 ps, also SIGNOFF PASS), and runs/r21_repeatability.rst traces it.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, floorplan and power, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; wrappers for the SRAMs, clock gates and synchronizers |
| model/ | bit-exact Python reference model and the generator of the bench cases |
| tb/ | self-checking testbench |
| tests/cases/ | generated bench cases (model/gen_cases.py writes them) and the inputs of the scripts' selftests |
| tests/ | the project's own simulations: reset, clock gates, synchronizer latency, scan shift, netlist cases |
| constraints/ | func.sdc and shift.sdc |
| flow/ | OpenROAD-flow-scripts configuration and the project's hooks, ECO and measurement scripts |
| signoff/ | sign-off configuration, locked limits, power settings and the pending list |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout (for the layout pictures) and Python 3 with NumPy.

## Test

    bash .ci/run

runs `make ci`: the case files are regenerated and compared, `signoff run signoff/bcdr.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the clock-gate test and its run on the
drain-count mutant, which must fail, the synchronizer skew test, the flow through global placement with its
constraint, floorplan and scan checks and `signoff run --early` on the placed database, `make
measure-selftest`, in which each of the project's own layout scripts must fail on a bad input, and every bench
case on the synthesized netlist.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow, the spare groups and scan chains included |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make cts`, `make route` | clock tree with the SRAM clock plan and repair, global and detailed routing |
| `make final` (`make eco`) | the two ECO rounds on the routed database (clock, then timing), fill, final report and GDS, in the flow variant eco |
| `make signoff` | every stage from nothing, the stage hashes, `signoff run signoff/bcdr.toml`, `make measure`, `make lock-path`, `make spares`, the routed selftests, every bench case on the synthesized and final netlists, the hand-off and its model and LEF checks |
| `make measure` | loop slack at SS and FF, Vt mix, utilization, insertion delay, port-register and SRAM clock figures, the worst paths of each mode and corner, scan_en timing, scan shift on the final netlist, reset simulation |
| `make spares`, `make spares-selftest` | the spare groups on the final layout, and the same on copies with a spare output in use and a group removed, which must fail |
| `make spare-mix` | cell types in the fan-in of the control units' registers, from which the spare mix is chosen |
| `make measure-selftest` | each own script on a bad input |
| `make measure-selftest-routed` | loop slack, worst paths and the lock path on a copy of the final layout with one net's wires removed, and the scan_en timing with one SE pin cut, which must fail |
| `make netlist-cases NETLIST=FILE`, `make netlist-cases-selftest NETLIST=FILE` | every bench case on a gate-level netlist from a zero, an all-ones and a random start, and the lock qualification case on a copy with the lock gate inverted, which must fail |
| `make stage-hashes`, `make stage-hashes-compare STAGE_HASHES_A=FILE STAGE_HASHES_B=FILE` | hashes of each stage's netlist, places, guides, wires and database, and the first stage at which two builds differ |
| `make clock-gates`, `make clock-gates-selftest` | clock-gate enables against the specification's table on every bench case, and the same on the drain-count mutant, which must fail |
| `make sync-latency` | ring accesses under resets with every synchronizer at 2 or 3 cycles at random |
| `make handoff` | hand-off views in build/handoff: GDS, netlist, LEF, SDC and SPEF, Liberty at SS and FF for func and shift |
| `make lock-path` | setup and hold from the lock counter to the report's lock register at SS and FF |
| `make model-check`, `make lef-check` | each Liberty model against the flat block, and the LEF against the pin plan (with `LEF_REFERENCE=FILE` also against an earlier release's outline and pins); each has a `-selftest` target on a bad view |
| `make picture`, `make picture-final`, `make picture-spares` | placement and routed-layout pictures, and the routed layout with the spare groups marked |
| `make power-sources` | the IR-drop feed points (signoff/bcdr.power.toml) from the power grid |

build/ holds every generated file and is never committed. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, the figures that the record check compares later runs with. The SDC sets no clock-path
transition limit, so no own clock-slew script is needed; the sign-off command's clock slew limit applies.
