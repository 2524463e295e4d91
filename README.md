# Akermanite-BCDR

Akermanite-BCDR is the burst timing-recovery block of one upstream port of a 25G-class PAM4 PON OLT. It takes 12
signed 6-bit converter samples per cycle (12.75 GS/s), interpolates them onto the symbol grid of the ONU that owns
the current burst (12.4416 GBd) with a 12-lane polyphase interpolator and a Mueller-Muller loop, and hands 11 or 12
symbols per cycle to the equalizer. Each ONU's loop state is kept in SRAM between its bursts, so a burst starts
from where that ONU ended, or from its ranging baseline. The block is one flat ASAP7 macro, top module `bcdr`,
clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with four 256x64 SRAMs, full scan and clock gating.

<img src="runs/img/r15_final_small.png" alt="bcdr routed, run r15" width="420">

The routed block of run r15: the four SRAMs in the south band, the logic above them, M5 to M7 straps over all.

**Status: signed off, release 1.1.** Release 1.1 (below) reports a burst locked when its lock counter is at least
16 in the burst's last cycle, where release 1.0 asked for 63. It is an ECO on release 1.0's final database: one
OR2 gate, four nets routed again, nothing moved. Run r18, `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 8a57f04, rebuilt release 1.0 and the ECO, and both sign-off configurations gave SIGNOFF PASS with
every own script passing on both layouts. Run r19, `make signoff SIGNOFF_ARGS=--release` of the same commit,
passed both with nothing open. Release 1.0 (runs r15 and r17) stays signed off and is rebuilt by the same
`make signoff`. The margins are small (3.6 ps of setup at SS, 5.1 ps of hold at FF), and every timing figure
through an SRAM rests on the SRAMs' typical-only view and is an estimate. The RTL and the outline are frozen
(specification, section RTL freeze): a die of 161.274 x 116.385 um and a core of 156.924 x 112.05 um.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS | 941 ps, setup slack >= 0 | +3.6 ps (func), +734.5 ps (shift) | r18 |
| Hold, FF | >= 0 | +5.1 ps (func and shift); +12.8 ps at TT | r18 |
| Accumulator loop, preload path included | slack >= 0 at SS and FF | setup +139.2 / +499.8 ps, hold +91.8 / +39.4 ps, preload +398.1 / +646.6 ps | r18 |
| Ring clock | 10 ns, asynchronous | 89 crossings, all listed and passing | r18 |
| Uncertainty, derates | setup 28 ps, hold 8 ps, 5% OCV | in the SDC; sdc, constrained and exceptions checks pass | r18 |
| Port budgets | eq_ 612 ps, adc_ 424 ps, map_/rpt_ 376 ps | met, in the slack check's port paths | r18 |
| Port skew | limit of the sign-off clocks check (47.05 ps) | 25.8 ps | r18 |
| Clock slew | 60 ps | 28.8 ps | r18 |
| Data slew | 320 ps (Liberty) | 299 ps | r18 |
| Size | about 50,000 cells | 52,695 logic cells in the synthesized netlist of the patched RTL (release 1.0: 52,326), 58,022 placed cells (release 1.0: 58,021) | r18 |
| Outline | about 1.4:1, 54% start; die area at most 18,770 um2 | die 161.274 x 116.385 um (18,769.9 um2), core 156.924 x 112.05 um (1.40:1), 54.1% | r18 |
| Utilization | at most 65% (own limit) | 59.0% | r18 |
| Layers | M1 to M7 | routed on M2 to M7, 43 um on M7, nothing on M8 or M9 | r18 |
| SLVT share | <= 25% of cells | 0.52% | r18 |
| Static IR drop | <= 2.5% per rail | 1.74% (12.2 mV) on VDD, 1.03% on VSS | r18 |
| SRAM clock | about 40 ps ahead of the register mean (own window 30 to 50 ps at SS) | 31.1 to 47.1 ps | r18 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, DRC and LVS by tracing pass | r18 |
| Scan | 8 chains in clk, 1 in ring_clk | 8 x 685 and 1 x 196 flops; shift simulation passes on every chain of the final netlist | r18 |
| Scan enable | timed on the final layout (neither mode times it) | settles 258.8 ps before a clk edge, holds 225.6 ps after one, at SS | r18 |
| Reset | no unknown control output after reset | 0 unknown outputs in the four-state simulation | r18 |
| Ring handshake under resets | no duplicated, invented or lost access | 16 of 16 runs pass with every synchronizer at 2 or 3 cycles at random | e810d2c |
| Clock gates | closed in an idle block (specification, Clocking) | every bench case passes; the drain-count mutant fails all 11 | e810d2c |
| Throughput | 11,700 to 11,720 symbols per 1000 cycles | 11,703 | bench |
| Hand-over | <= 4 cycles | 4 | bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | bench |
| Coverage | 90% lines and branches | 97.91% lines, 94.95% branches with the lock qualification case (release 1.0: 97.84%, 94.77%) | r18 |
| Lock path (ECO) | slack >= 0 at SS and FF | setup +713.1 / +810.6 ps, hold +44.1 / +15.5 ps (release 1.0: setup +643.6 / +773.5 ps, hold +40.7 / +14.2 ps) | r18 |
| Frozen layout (ECO) | ports, pins, pin order, outline, clock tree and placement of release 1.0 | 0 changes; 1 cell added, 0 removed, 0 moved, 4 nets rerouted; LEF equal to release 1.0's | r18 |
| Power | | 38.3 mW on the bench workload, 24.0 mW in the SRAMs, 0.59 mW leakage, at TT | r18 |

The figures are release 1.1's, from `signoff run signoff/bcdr_lock_qualification.toml` and the own scripts on
its layout in run r18. Release 1.0's figures of run r15 are the same where none is given beside them. Bench
figures come from `signoff run signoff/bcdr.toml --only lock,design,bench,coverage,mutants` at the commit that
last changed rtl/ or tests/cases/, and from the sign-off of the patched design. Layout figures come from the run
records in runs/, signed-off figures from the whole `signoff run` of the run named.

## Release 1.1

Release 1.1 is commit 8a57f04. It changes one rule: a burst is reported locked when its lock counter is at least
16 in the burst's last cycle, where release 1.0 asked for 63. The counter steps once a cycle in tracking, so
release 1.0 reported no burst locked that tracked for fewer than 63 cycles, some 740 symbols after its preamble,
and short upstream bursts of a few hundred symbols down to the 64-symbol minimum never were, however small their
timing error. Sixteen updates take some 190 symbols. The counter, its saturation at 63 and its clearing are
unchanged (specification, section Lock and error energy).

The change is an ECO on release 1.0's signed-off database, and rtl/, model/, tests/cases/ and the flow scripts
keep release 1.0, so `make` still rebuilds that database:

| Part | Where |
|---|---|
| The rule in the RTL, the model and the case generator, as patches | eco/lock_qualification/ |
| Patched copy, its cases regenerated, compared with release 1.0's and run on both RTLs | `make eco-sources`, `make eco-cases-compare`, `make eco-case` |
| Patched RTL synthesized with the frozen settings (the equivalence reference) | `make lock`, flow variant lock_qualification |
| The ECO on release 1.0's final database, then fill, final report and GDS | flow/eco_lock_qualification.tcl, `make lock` |
| Sign-off configuration with the frozen table and the ECO's goals | signoff/bcdr_lock_qualification.toml |
| Hand-off views of release 1.1, and its LEF against release 1.0's | `make handoff`, `make lef-equal` |

The ECO script finds the lock cone by query: the report's lock register takes the reset qualifier ANDed with the
counter's all-ones decode, which also feeds the counter's saturation and stays. One OR2 of counter bits 4 and 5,
taken from the decode's own inverters, now drives the AND's decode input. It stands on three fillers next to
its load, and no other cell moves. The four touched nets are routed in a scratch session of their own, with
every other wire within 10 um held as fixed shapes, and their wires are written back into the database, because
the detailed router routes every net of a routed database again. From run r18:

| Figure (frozen check) | Plan (goal) | Release 1.1 |
|---|---|---|
| cells_added | 1 | 1 (eco_lock_qualifier, OR2x2) |
| cells_removed | 0 | 0 (three fillers made room; the check does not count fillers) |
| cells_moved | 0 | 0 |
| nets_rerouted | 4 | 4 (the new net, the two counter bits, the decode) |
| ports, pins, pin order, outline, clock tree, placement | kept | 0 changes each |

The lock path gains 1.3 ps of hold at FF (14.2 ps to 15.5 ps). A NAND2 on the counter's QN pins, tried first, left
3.3 ps. The block's worst setup and hold and every other figure of the table above are release 1.0's.

`make signoff` builds release 1.0 and the ECO from nothing and runs `signoff run` on signoff/bcdr.toml and on
signoff/bcdr_lock_qualification.toml, the own scripts on both layouts, the hand-off of both, the model and LEF
checks and the LEF equality, and fails if any of them fails. Run r18 (`--record`) and run r19 (`--release`) of
8a57f04, each in a clean clone with an empty build folder, gave SIGNOFF PASS on both configurations, with nothing
open at `--release`, and every own script passed (runs/r18_lock_qualification.rst). The new case
lock_qualification, whose bursts end with the counter at 0, 15, 16, 17, 40, 62 and 63 and two of which return to 0
late in tracking, is bit-exact on the patched RTL and, in the sign-off's gate-level runs, on the ECO's final
netlist. On release 1.0's RTL it fails in the lock bit of the five reports that end between 16 and 62, and
nowhere else.

Open in release 1.1, beyond release 1.0's list below:

- The window routing holds the wires near the touched nets as special wiring in a scratch DEF, with the
  router's patches grown to an even width. The routed result passed the sign-off's routing and DRC checks, but
  the held shapes are an approximation of the real ones.
- `make eco-case-netlist`, an own Verilator run of the new case on a gate-level netlist, failed on a
  synthesized netlist of release 1.0 with the platform's cell models (a symbol mismatch from the first burst).
  The cause was not traced. The new case on the ECO's final netlist rests on the sign-off's gate-level runs.
- The release run r19 ran beside the record run r18 on the same commit, so it compared release 1.1 with figures
  recorded by a trial sign-off of the same layout, which r18 then recorded again unchanged.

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
| signoff/ | sign-off configurations of both releases, locked limits and the pending list |
| eco/ | release 1.1's patches, its design file for the sign-off and its case scripts |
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
`make measure-selftest`, in which each of the project's own layout scripts must fail on a bad input, and
`make eco-ci` for release 1.1.

## Build

| Command | Does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow through global placement into build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make cts`, `make route` | clock tree with the SRAM clock plan and repair, global and detailed routing |
| `make final` (`make eco`) | release 1.0: the two ECO rounds on the routed database (clock, then timing), fill, final report and GDS, in the flow variant eco |
| `make lock` | release 1.1: the patched RTL's synthesis and the lock qualification ECO on release 1.0's final database, fill, final report and GDS, in the flow variant lock_qualification |
| `make signoff` | every stage of both releases from nothing, then for each release `signoff run` (signoff/bcdr.toml, signoff/bcdr_lock_qualification.toml), `make measure`, `make lock-path`, the hand-off and its model and LEF checks; `make measure-selftest-routed` on release 1.0, and for release 1.1 the case compare and case run and `make lef-equal` |
| `make measure` | loop slack at SS and FF, Vt mix, utilization, insertion delay, port-register and SRAM clock figures, the worst paths of each mode and corner, scan_en timing, scan shift on the final netlist, reset simulation |
| `make measure-selftest` | each own script on a bad input |
| `make measure-selftest-routed` | loop slack and worst paths on a copy of the final layout with one net's wires removed, and the scan_en timing with one SE pin cut, which must fail |
| `make clock-gates`, `make clock-gates-selftest` | clock-gate enables against the specification's table on every bench case, and the same on the drain-count mutant, which must fail |
| `make sync-latency` | ring accesses under resets with every synchronizer at 2 or 3 cycles at random |
| `make handoff` | hand-off views of release 1.1 in build/handoff: GDS, netlist, LEF, SDC and SPEF, Liberty at SS and FF for func and shift; release 1.0's with `HANDOFF=build/handoff_release_1.0 HANDOFF_RESULTS=build/flow/results/asap7/bcdr/eco` |
| `make lef-equal`, `make lef-equal-selftest` | release 1.1's LEF against release 1.0's, byte for byte, and the same on a LEF with one pin moved, which must fail |
| `make lock-path` | setup and hold from the lock counter to the report's lock register at SS and FF |
| `make eco-ci` | the patched copy, the compare of its cases with release 1.0's and its self-test, and the new case on both RTLs |
| `make model-check`, `make lef-check` | each Liberty model against the flat block, and the LEF against the pin plan; each has a `-selftest` target on a bad view |
| `make picture`, `make picture-final`, `make picture-lock` | placement and routed-layout pictures, and close pictures of the lock qualification ECO |
| `make power-sources` | the IR-drop feed points (signoff/bcdr.power.toml) from the power grid |

build/ holds every generated file and is never committed. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, the figures that the record check compares later runs with. The SDC sets no clock-path
transition limit, so no own clock-slew script is needed; the sign-off command's clock slew limit applies.
