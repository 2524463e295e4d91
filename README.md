# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r01_place_small.png" alt="bcdr after global placement, run r01" width="420">

Global placement of run r01: the four SRAMs in the south band, the interpolator lanes above them.

**Status: not signed off.** The design is at global placement. Setup misses the clock by 143.8 ps there, and
clock tree, routing and the layout checks have not been run. signoff/pending lists every open check.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | -143.8 ps at global placement | r01 |
| Ring clock | 10 ns, asynchronous | crossings +377.4 ps inside the 941 ps bound | r01 |
| Uncertainty | setup 28 ps, hold 8 ps | in the SDC; early sign-off sdc check passes | r01 |
| Hold at FF | >= 0 | -14.5 ps before the clock tree (SRAM inputs, estimate) | r01 |
| Size | about 50,000 cells | 49,695 logic cells at TAPS 4 | r00 |
| Outline | about 1.4:1, 54% start | 156.92 x 112.05 um core, 54.3% | r01 |
| Utilization at placement | | 57.9% | r01 |
| Equalizer ports | 612 ps in and out | +210.3 ps in, +34.0 ps out | r01 |
| Converter ports | 424 ps in | +414.9 ps | r01 |
| Layers | M1 to M7 | M1 to M7 in the flow; not routed | r01 |
| SLVT share | <= 25% of cells | 1.2% at global placement | r01 |
| Static IR drop | <= 2.5% per rail | not run | |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | bench |
| Hand-over | <= 4 cycles | 4 | bench |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 704/705 and 1 x 196 flops, stitched at placement | r01 |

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
lock,design,bench,mutants`, and the flow through global placement with its constraint, floorplan and scan checks
and `signoff run --early` on the placed database.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make picture` | placement picture |

build/ holds every generated file and is never committed.
