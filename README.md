# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r08_final_small.png" alt="bcdr routed, run r08" width="420">

The routed block of run r08: the four SRAMs in the south band under their M5 to M7 straps, the logic above them.

**Status: not signed off.** `make signoff` from a clean checkout (run r08) builds the routed GDS and runs the
whole sign-off in both modes: equivalence with the synthesized netlist and the RTL is proved, and the layout,
deck, IR-drop and crossing checks pass. In r08 setup and hold were met (+0.4 ps at SS, +5.8 ps at FF) and the
port skew of three east-edge symbol registers was missed (63.5 ps against 47.05 ps). The ECO stage of the
current flow moves their clock buffer up the tree (run r09): the clock checks then pass, and 1.2 ps of setup on
six loop-filter endpoints and 8.5 ps of hold on one scan input are missed. The project's own clock report misses
the SRAM clock lead of the grant-queue SRAMs (23.3 ps against 30 to 50 ps).
signoff/pending lists every open item. The RTL and the outline are frozen (doc/specification.rst, RTL freeze): a die of 161.274 x 116.385 um and a core of 156.924 x 112.05 um.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | -1.2 ps on 6 endpoints (func), +717.0 ps (shift); +0.4 ps before the ECO's clock move | r09, r08 |
| Hold, FF | >= 0 | -8.5 ps on one scan input; +5.8 ps before the ECO's clock move | r09, r08 |
| Accumulator loop, preload path included | slack >= 0 at SS and FF | setup +291.1 / +578.6 ps, hold +69.4 / +31.0 ps, preload +589.1 / +739.0 ps | r08 |
| Ring clock | 10 ns, asynchronous | 89 crossings, all listed and passing | r08 |
| Uncertainty, derates | setup 28 ps, hold 8 ps, 5% OCV | in the SDC; sdc, constrained and exceptions checks pass | r08 |
| Port budgets | eq_ 612 ps, adc_ 424 ps, map_/rpt_ 376 ps | met, in the slack check's port paths | r08 |
| Port skew | limit of the sign-off clocks check (47.05 ps) | 39.0 ps; 63.5 ps before the ECO's clock move | r09, r08 |
| Clock slew | 60 ps | 35.4 ps | r09 |
| Size | about 50,000 cells | 52,485 logic cells, 58,011 placed cells | r08 |
| Outline | about 1.4:1, 54% start | die 161.274 x 116.385 um, core 156.924 x 112.05 um (1.40:1), 54.1% | r06 |
| Utilization | at most 65% (own limit) | 59.0% | r08 |
| Layers | M1 to M7 | routed on M2 to M7, 61 um on M7, nothing on M8 or M9 | r08 |
| SLVT share | <= 25% of cells | 0.43% | r08 |
| Static IR drop | <= 2.5% per rail | 1.29% (9.0 mV) | r08 |
| SRAM clock | about 40 ps ahead of the register mean (own window 30 to 50 ps at SS) | state SRAMs 47.2 ps, grant-queue SRAMs 23.3 ps: **missed** | r09 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, DRC and LVS by tracing pass | r08 |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 685 and 1 x 196 flops; shift simulation passes on every chain of the final netlist | r08 |
| Reset | no unknown control output after reset | 0 unknown outputs in the four-state simulation | r08 |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | bench |
| Hand-over | <= 4 cycles | 4 | bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | bench |
| Coverage | 90% lines and branches | 97.84% lines, 94.77% branches | bench |
| Power | | 38.3 mW on the bench workload, 24.0 mW in the SRAMs | r08 |

Bench figures come from `signoff run signoff/bcdr.toml --only lock,design,bench,coverage,mutants` at the commit
that last changed rtl/ or tests/cases/. Layout figures come from the run records in runs/, signed-off figures from
the whole `signoff run` of the run named.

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
lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its
constraint, floorplan and scan checks and `signoff run --early` on the placed database, and
`make measure-selftest`, in which each of the project's own layout scripts must fail on a bad input.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make cts`, `make route` | clock tree with the SRAM clock plan and repair, global and detailed routing |
| `make final` (`make eco`) | the ECO stage on the routed database, fill, final report and GDS, in the flow variant eco |
| `make signoff` | every stage from nothing, then `signoff run signoff/bcdr.toml` and `make measure` |
| `make measure` | loop slack at SS and FF, Vt mix, utilization, insertion delay, port-register and SRAM clock figures, scan shift on the final netlist, reset simulation |
| `make measure-selftest` | each own script on a bad input |
| `make picture`, `make picture-final` | placement and routed-layout pictures |
| `make power-sources` | the IR-drop feed points (signoff/bcdr.power.toml) from the power grid |

build/ holds every generated file and is never committed. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, the figures that the record check compares later runs with. The SDC sets no clock-path
transition limit, so no own clock-slew script is needed; the sign-off command's clock slew limit applies.
