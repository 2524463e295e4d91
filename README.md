# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r05_place_small.png" alt="bcdr after global placement, run r05" width="420">

Global placement of run r05: the four SRAMs in the south band, the interpolator lanes above them.

**Status: not signed off.** The current RTL meets the clock at global placement (+4.8 ps at SS, run r05).
A first routed GDS of an earlier RTL (run r03) routed without violations and passed the layout, deck and IR-drop
checks of `signoff`, but missed setup by 117.4 ps and hold by 6.5 ps, and the ECO stage does not run yet. The
current RTL has not been taken past global placement. signoff/pending lists every open check. The RTL is not
frozen.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | +4.8 ps at global placement; -117.4 ps routed (earlier RTL) | r05, r03 |
| Accumulator loop, preload path included | slack >= 0 at SS and FF | setup +157.1 / +512.0 ps, preload +509.4 / +697.4 ps (placement, ideal clocks) | r05 |
| Ring clock | 10 ns, asynchronous | crossings within the 941 ps bound | r01 |
| Uncertainty | setup 28 ps, hold 8 ps | in the SDC; the early sign-off sdc check passes | r05 |
| Hold at FF | >= 0 | -6.5 ps routed, 15 endpoints (earlier RTL) | r03 |
| Size | about 50,000 cells | 52,342 logic cells at TAPS 4 | r05 |
| Outline | about 1.4:1, 54% start | 156.92 x 112.05 um core (1.40:1), 54.3% | r01 |
| Utilization at placement | | 56.4% | r05 |
| Port budgets | eq_ 612 ps, adc_ 424 ps, map_/rpt_ 376 ps | met at placement | r05 |
| Layers | M1 to M7 | routed on M2 to M7, nothing on M8 or M9 | r03 |
| SLVT share | <= 25% of cells | 0.03% at placement, 6.4% after clock-tree repair (earlier RTL) | r05, r03 |
| Static IR drop | <= 2.5% per rail, 3 mW per SRAM | VDD 1.41%, VSS 1.26% (earlier RTL) | r03 |
| SRAM clock | about 40 ps ahead of the register mean | 38 to 49 ps ahead after routing | r03 |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | bench |
| Hand-over | <= 4 cycles | 4 | bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | bench |
| Coverage | 90% lines and branches | 97.75% lines, 94.59% branches | bench |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 685 and 1 x 196 flops; shift simulation passes on every chain (placed netlist of r01) | r05, r01 |

Bench figures come from `signoff run signoff/bcdr.toml --only lock,design,bench` at the commit that last changed
rtl/ or tests/cases/. Layout figures come from the run records in runs/.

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
lock,design,bench,mutants`, the four-state reset simulation, and the flow through global placement with its constraint, floorplan and scan checks
and `signoff run --early` on the placed database.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make picture` | placement picture |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make signoff` | every stage from nothing, then `signoff run signoff/bcdr.toml` |
| `make loop-slack`, `make vt-mix`, `make clock-report`, `make scan-shift`, `make reset-sim` | the project's own measurements |

build/ holds every generated file and is never committed.
