# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r15_final_small.png" alt="bcdr routed, run r15" width="420">

The routed block of run r15: the four SRAMs in the south band, the logic above them, M5 to M7 straps over all.

**Status: signed off.** Run r15, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 4835bd2 with the
lock and goals applied, gave SIGNOFF PASS (28 checks passed, nothing pending), and every own script passed on the
same layout, the hand-off views and their model and LEF checks included. Run r17, `make signoff
SIGNOFF_ARGS=--release` of 4e9bc0b (release 1.0, below), built the same database byte for byte and passed with
nothing open and the record check against r15. The margins are small (3.6 ps of setup at SS, 5.1 ps of hold at FF),
and every timing figure through an SRAM rests on the SRAMs' typical-only view and is an estimate. The RTL and the
outline are frozen (specification, section RTL freeze): a die of 161.274 x 116.385 um and a core of 156.924 x
112.05 um.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | +3.6 ps (func), +734.5 ps (shift) | r15 |
| Hold, FF | >= 0 | +5.1 ps (func and shift); +12.8 ps at TT | r15 |
| Accumulator loop, preload path included | slack >= 0 at SS and FF | setup +139.2 / +499.8 ps, hold +91.8 / +39.4 ps, preload +398.1 / +646.6 ps | r15 |
| Ring clock | 10 ns, asynchronous | 89 crossings, all listed and passing | r15 |
| Uncertainty, derates | setup 28 ps, hold 8 ps, 5% OCV | in the SDC; sdc, constrained and exceptions checks pass | r15 |
| Port budgets | eq_ 612 ps, adc_ 424 ps, map_/rpt_ 376 ps | met, in the slack check's port paths | r15 |
| Port skew | limit of the sign-off clocks check (47.05 ps) | 25.8 ps | r15 |
| Clock slew | 60 ps | 28.8 ps | r15 |
| Data slew | 320 ps (Liberty) | 299 ps | r15 |
| Size | about 50,000 cells | 52,326 logic cells, 58,021 placed cells | r15 |
| Outline | about 1.4:1, 54% start; die area at most 18,770 um2 | die 161.274 x 116.385 um (18,769.9 um2), core 156.924 x 112.05 um (1.40:1), 54.1% | r15 |
| Utilization | at most 65% (own limit) | 59.0% | r15 |
| Layers | M1 to M7 | routed on M2 to M7, 43 um on M7, nothing on M8 or M9 | r15 |
| SLVT share | <= 25% of cells | 0.52% | r15 |
| Static IR drop | <= 2.5% per rail | 1.74% (12.2 mV) on VDD, 1.03% on VSS | r15 |
| SRAM clock | about 40 ps ahead of the register mean (own window 30 to 50 ps at SS) | 31.1 to 47.1 ps | r15 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, DRC and LVS by tracing pass | r15 |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 685 and 1 x 196 flops; shift simulation passes on every chain of the final netlist | r15 |
| Scan enable | timed on the final layout (neither mode times it) | settles 258.8 ps before a clk edge, holds 225.6 ps after one, at SS | r15 |
| Reset | no unknown control output after reset | 0 unknown outputs in the four-state simulation | r15 |
| Ring handshake under resets | no duplicated, invented or lost access | 16 of 16 runs pass with every synchronizer at 2 or 3 cycles at random | e810d2c |
| Clock gates | closed in an idle block (specification, Clocking) | every bench case passes; the drain-count mutant fails all 11 | e810d2c |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | bench |
| Hand-over | <= 4 cycles | 4 | bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | bench |
| Coverage | 90% lines and branches | 97.84% lines, 94.77% branches | bench |
| Power | | 38.3 mW on the bench workload, 24.0 mW in the SRAMs, 0.59 mW leakage, at TT | r15 |

Bench figures come from `signoff run signoff/bcdr.toml --only lock,design,bench,coverage,mutants` at the commit
that last changed rtl/ or tests/cases/. Layout figures come from the run records in runs/, signed-off figures from
the whole `signoff run` of the run named.

## Release 1.0

Release 1.0 is commit 4e9bc0b. Run r17, `make signoff SIGNOFF_ARGS=--release` in a clean clone of that commit
beside the project's checkout with an empty build folder, gave SIGNOFF PASS with nothing open and the record
check against run r15's figures in runs/signoff.csv. Every own script passed, and `make handoff`, `make
model-check` and `make lef-check` completed and passed on the same layout (runs/r17_release.rst). The targets
table gives the figures of run r15, whose layout r17 built again byte for byte.

Closed in this release:

| Item | Where |
|---|---|
| Every target of the table above | runs r15 and r17 |
| Hand-off views: GDS, LEF, netlist, SPEF, SDC of both modes, Liberty max and min at SS and FF for func and shift | `make handoff` |
| Liberty models within 3 ps of the flat block for every port group, corner and mode; LEF pins and straps as planned | `make model-check`, `make lef-check` |
| Accumulator loop slack at SS and FF, preload path included; back-to-back bursts at minimum guard | runs/r17_release.rst |
| Integration notes: clocks, port arcs, power, straps and feed points, keep-outs, scan, resets, SRAM views, ring addresses | doc/integration.rst |

Open, or resting on estimates:

- Every timing figure through an SRAM rests on the typical-only FakeRAM view with a 10% derate and is an
  estimate, among them the block's worst hold (+5.1 ps at FF, the baseline SRAM's write data) and the SRAM
  clock leads. Power and IR drop assume 3 mW for each SRAM.
- The margins are small: setup +3.6 ps at SS, hold +5.1 ps at FF.
- The Liberty models' clock-to-output is exact at the 10 fF load of the constraints and up to 3.9 ps off at
  25 fF (integration notes, section Model check). The model check compares port groups, and a single port can differ by up to 2 ps. The `scan_en` arcs
  into the `ring_clk` flops are 56.5 ps optimistic at SS and are not compared.
- The sign-off does not time the `scan_en` tree, since both modes hold it constant. `make scan-enable` measures
  it.
- Power is analysed at TT only and without glitch power. Leakage at SS was not analysed.
- The sign-off's DRC deck ran on 41 of the die's 204 windows. LVS traces the GDS's metal to the cells' pins,
  since the kit has no LVS deck, and the SRAMs are black boxes in the GDS.
- Equivalence is proven with `scan_en` at 0 only.
- The drain-count mutant survives the sign-off's mutant check. The project's clock-gate test kills it.
- The flow repeated exactly in r15, r16 and r17, but once (r11 to r12) the global router wrote one clock net's
  guides in another order from identical input. The cause was not traced.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file; wrappers for the SRAMs, clock gates and synchronizers |
| model/ | bit-exact Python reference model and the generator of the bench cases |
| tb/ | self-checking testbench |
| tests/cases/ | generated bench cases (model/gen_cases.py writes them) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | OpenROAD-flow-scripts configuration and the project's hooks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout (for the layout picture) and Python 3 with NumPy.

## Test

    bash .ci/run

runs `make ci`: the case files are regenerated and compared, `signoff run signoff/bcdr.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the clock-gate test and its run on the
drain-count mutant, which must fail, the synchronizer skew test, the flow through global placement with its
constraint, floorplan and scan checks and `signoff run --early` on the placed database, and
`make measure-selftest`, in which each of the project's own layout scripts must fail on a bad input.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make cts`, `make route` | clock tree with the SRAM clock plan and repair, global and detailed routing |
| `make final` (`make eco`) | the two ECO rounds on the routed database (clock, then timing), fill, final report and GDS, in the flow variant eco |
| `make signoff` | every stage from nothing, then `signoff run signoff/bcdr.toml`, `make measure`, `make measure-selftest-routed`, `make handoff`, `make model-check` and `make lef-check` |
| `make measure` | loop slack at SS and FF, Vt mix, utilization, insertion delay, port-register and SRAM clock figures, the worst paths of each mode and corner, scan_en timing, scan shift on the final netlist, reset simulation |
| `make measure-selftest` | each own script on a bad input |
| `make measure-selftest-routed` | loop slack and worst paths on a copy of the final layout with one net's wires removed, and the scan_en timing with one SE pin cut, which must fail |
| `make clock-gates`, `make clock-gates-selftest` | clock-gate enables against the specification's table on every bench case, and the same on the drain-count mutant, which must fail |
| `make sync-latency` | ring accesses under resets with every synchronizer at 2 or 3 cycles at random |
| `make handoff` | hand-off views in build/handoff: GDS, netlist, LEF, SDC and SPEF, Liberty at SS and FF for func and shift |
| `make model-check`, `make lef-check` | each Liberty model against the flat block, and the LEF against the pin plan; each has a `-selftest` target on a bad view |
| `make picture`, `make picture-final` | placement and routed-layout pictures |
| `make power-sources` | the IR-drop feed points (signoff/bcdr.power.toml) from the power grid |

build/ holds every generated file and is never committed. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, the figures that the record check compares later runs with. The SDC sets no clock-path
transition limit, so no own clock-slew script is needed; the sign-off command's clock slew limit applies.
