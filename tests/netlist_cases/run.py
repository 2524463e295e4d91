import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LABEL = "netlist cases"
STAND_INS = os.path.join(ROOT, "tests", "clock_gates")
RTL_MODELS = [os.path.join(STAND_INS, name) for name in ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v")]
SRAM_MODEL = os.path.join(STAND_INS, "fakeram_256x64.v")
CELL_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
RUN_SECONDS = 600

# start states of every register, latch and SRAM word, as +verilator+rand+reset values
STARTS = {"zero": 0, "ones": 1, "random": 2}
MISMATCH = re.compile(r"^MISMATCH cycle (\d+) (.+) expected ([0-9a-fA-F]+) got ([0-9a-fA-F]+)$")
ASSERTION = re.compile(r"^ASSERTION cycle (\d+) (.+)$")
STOPPED = re.compile(r"^bench stopped at cycle (-?\d+): (.+)$")

# Verilator turns the kit's UDP flip-flops into blocking assignments, so a
# flop can change before the others of its edge have sampled it, and a
# two-stage synchronizer then passes its input in one cycle. The sequential
# cells are simulated with these nonblocking models instead, under the kit's
# names and ports. The stored bit is a variable of its own, because Verilator
# leaves an output port at 0 under +verilator+rand+reset.
EDGE_FLOP = """  always @({edge} CLK)
    state <= {value};"""

SCAN_FLOP = """  always @({edge} CLK)
    state <= ~(SE ? SI : D);"""

LATCH = """  always_latch
    if ({level})
      state <= D;"""

SET_RESET_FLOP = """  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= ~D;"""

# same as the RTL's stand-in: the enable latch is open while CLK is low
CLOCK_GATE = """  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;"""


def fail(message):
    print(f"{LABEL}: FAIL, {message}")
    sys.exit(1)


def relative(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def sequential_body(name, ports):
    edge = "negedge" if name.startswith(("DFFL", "SDFL")) else "posedge"
    if name.startswith("DFFASRHQN"):
        return SET_RESET_FLOP, "QN"
    if name.startswith(("DFFHQ", "DFFLQ")):
        output = "QN" if "QN" in ports else "Q"
        return EDGE_FLOP.format(edge=edge, value="~D" if output == "QN" else "D"), output
    if name.startswith(("SDFH", "SDFL")):
        return SCAN_FLOP.format(edge=edge), "QN"
    if name.startswith("DHL"):
        return LATCH.format(level="CLK"), "Q"
    if name.startswith("DLL"):
        return LATCH.format(level="!CLK"), "Q"
    if name.startswith("ICG"):
        return CLOCK_GATE, None
    return None, None


def sequential_models(kit_file, folder):
    with open(kit_file) as handle:
        headers = re.findall(r"^module (\w+) \(([^)]*)\);", handle.read(), re.M)
    if not headers:
        fail(f"no cell found in {kit_file}")
    modules = []
    for name, port_list in headers:
        ports = [port.strip() for port in port_list.split(",")]
        body, output = sequential_body(name, ports)
        if body is None:
            fail(f"no nonblocking model for the kit cell {name}")
        if output is not None and output not in ports:
            fail(f"the kit cell {name} has no port {output}")
        declarations = [f"  {'output wire' if port in ('Q', 'QN', 'GCLK') else 'input  wire'} {port}" for port in ports]
        stored = f"  logic state;\n\n  assign {output} = state;\n\n" if output else ""
        modules.append(f"module {name} (\n" + ",\n".join(declarations) + f"\n);\n\n{stored}{body}\n\nendmodule\n")
    path = os.path.join(folder, "sequential_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(modules))
    return path


def netlist_models(folder):
    kit = sorted(glob.glob(os.path.join(CELL_FOLDER, "asap7sc7p5t_*.v")))
    sequential = [path for path in kit if "_SEQ_" in os.path.basename(path)]
    if len(sequential) != 1 or len(kit) < 2:
        fail(f"the kit's cell models are not where expected ({CELL_FOLDER})")
    combinational = [path for path in kit if path not in sequential]
    return combinational + [sequential_models(sequential[0], folder), SRAM_MODEL]


def simulation_netlist(path, folder):
    # the platform ships RVT models only, and every Vt flavour has the same function
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def build(design, sources, folder, jobs):
    objects = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    bench = design["bench"]
    defines = []
    for given in (design.get("defines"), bench.get("defines")):
        if isinstance(given, dict):
            given = [f"{name}={value}" for name, value in given.items()]
        defines += [f"+define+{name}" for name in given or []]
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
               "-Mdir", objects, "-j", str(jobs), "-o", "bench"] + defines + sources
    binary = os.path.join(objects, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    started = time.time()
    built = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0 or not os.path.isfile(binary):
        return None, time.time() - started, log
    return binary, time.time() - started, log


def first_failure(lines):
    for line in lines:
        found = MISMATCH.match(line)
        if found:
            bits = int(found[3], 16) ^ int(found[4], 16)
            return f"cycle {found[1]} on {found[2]}, bits {bits:#x}"
        found = ASSERTION.match(line)
        if found:
            return f"cycle {found[1]} assertion: {found[2]}"
    for line in lines:
        found = STOPPED.match(line)
        if found:
            return f"stopped at cycle {found[1]}: {found[2]}"
    return "no mismatch printed"


def run_case(binary, plusargs, log, timeout):
    command = [binary] + plusargs
    started = time.time()
    try:
        ran = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=timeout)
        output = ran.stdout + ran.stderr
        problem = f"exit code {ran.returncode}" if ran.returncode != 0 else ""
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + (expired.stderr or b"").decode(errors="replace")
        problem = f"timed out after {timeout} s"
    seconds = time.time() - started
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    # BENCH PASS must be the last line ahead of the simulator's own report
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("%Error")]
    cycles = re.search(r"^FIGURE cycles (\d+)$", output, re.M)
    if problem or errors:
        return False, f"{problem or errors[0]}, see {relative(log)}", seconds
    if verdicts == ["BENCH PASS"] and closing[-1] == "BENCH PASS":
        return True, f"BENCH PASS, {cycles[1] if cycles else 'unknown'} cycles", seconds
    if "BENCH FAIL" in verdicts:
        return False, f"BENCH FAIL, {first_failure(lines)}, see {relative(log)}", seconds
    return False, f"no verdict, see {relative(log)}", seconds


def case_name(plusargs):
    found = re.search(r"\+case=(\S+)", plusargs)
    return found[1] if found else plusargs.replace("+", "").replace(" ", ",")


def main():
    parser = argparse.ArgumentParser(description="bench cases on the RTL or on gate-level netlists")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", nargs="+", default=[], help="netlists to simulate in place of the RTL")
    parser.add_argument("--case-dir", help="folder holding the case folders, in place of the bench's own")
    parser.add_argument("--cases", nargs="+", help="case names, default every run of the design file")
    parser.add_argument("--build", default="build/netlist_cases")
    parser.add_argument("--jobs", type=int, default=4, help="threads of a build, and runs at a time")
    parser.add_argument("--timeout", type=int, default=RUN_SECONDS, help="seconds for one run")
    parser.add_argument("--starts", nargs="+", choices=list(STARTS), default=list(STARTS),
                        help="start states of the registers, latches and SRAMs, each a run of every case")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    arguments = parser.parse_args()

    design_file = os.path.join(ROOT, arguments.design)
    if not os.path.isfile(design_file):
        fail(f"{arguments.design} is missing")
    with open(design_file) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]

    # runs of the design file, each with its case folder
    runs = [(case_name(entry), entry.split()) for entry in design["bench"]["plusargs"]]
    if arguments.cases:
        unknown = sorted(set(arguments.cases) - {name for name, _ in runs})
        if unknown:
            fail(f"no run of {arguments.design} has case {', '.join(unknown)}")
        runs = [(name, plusargs) for name, plusargs in runs if name in arguments.cases]
    case_root = os.path.abspath(arguments.case_dir) if arguments.case_dir else os.path.join(ROOT, "tests", "cases")
    for name, plusargs in runs:
        folder = os.path.join(case_root, name)
        missing = [file for file in ("stimulus.hex", "expect.hex", "ring.hex") if not os.path.isfile(os.path.join(folder, file))]
        if missing:
            fail(f"case {name}: {', '.join(missing)} missing in {relative(folder)}")
        if arguments.case_dir:
            plusargs.append(f"+case_dir={folder}")
        plusargs.append(f"+period_ns={period}")

    # design sources, the RTL or one netlist each
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    build_root = os.path.abspath(os.path.join(ROOT, arguments.build))
    sources = []
    if not arguments.netlist:
        sources.append(("rtl", os.path.join(build_root, "rtl"), None))
    for index, netlist in enumerate(arguments.netlist, 1):
        path = os.path.abspath(netlist)
        if not os.path.isfile(path):
            fail(f"netlist {netlist} is missing")
        sources.append((os.path.basename(path), os.path.join(build_root, f"netlist{index}"), path))
    missing = [path for path in bench + RTL_MODELS if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(relative(path) for path in missing)}")

    # one build per source, each on the jobs given
    binaries = []
    build_seconds = 0.0
    for name, folder, netlist in sources:
        os.makedirs(folder, exist_ok=True)
        if netlist:
            files = netlist_models(folder) + [simulation_netlist(netlist, folder)]
        else:
            files = RTL_MODELS + [os.path.join(ROOT, file) for file in design["files"]]
        binary, seconds, log = build(design, files + bench, folder, arguments.jobs)
        build_seconds += seconds
        if binary is None:
            fail(f"{name}: verilator stopped, see {relative(log)}")
        binaries.append((name, folder, binary))

    # every case on every source from every start state, one run per job
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for name, folder, binary in binaries:
            for start in arguments.starts:
                start_arguments = [f"+verilator+rand+reset+{STARTS[start]}", f"+verilator+seed+{arguments.seed}"]
                for case, plusargs in runs:
                    log = os.path.join(folder, f"{case}.{start}.log")
                    run = pool.submit(run_case, binary, plusargs + start_arguments, log, arguments.timeout)
                    futures.append((name, f"{case}, {start} start", run))
        results = [(name, case, future.result()) for name, case, future in futures]
    run_seconds = time.time() - started

    passed = 0
    for name, case, (good, text, seconds) in results:
        passed += good
        print(f"  {name} {case}: {text}, {seconds:.0f} s")
    verdict = "PASS" if passed == len(results) and results else "FAIL"
    names = ", ".join(name for name, _, _ in binaries)
    starts = ", ".join(arguments.starts)
    print(f"{LABEL}: {passed} of {len(results)} runs pass on {names}, starts {starts} (seed {arguments.seed}), "
          f"build {build_seconds:.0f} s, runs {run_seconds:.0f} s on {arguments.jobs} jobs: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
