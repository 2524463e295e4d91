"""Clock-gate enables of the bcdr top against the idle rules of the specification, on the bench cases."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODELS = ["ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v"]
CHECKER = "clock_gate_checker.sv"
CASE_SECONDS = 300

# every clock_gate instance in rtl/, as the checker connects them
GATES = {
    "interpolator": ["u_clock_gate"],
    "interpolator_lane": ["u_clock_gate"],
    "timing_detector": ["u_clock_gate"],
    "loop_filter": ["u_clock_gate"],
    "burst_report": ["u_gate"],
    "grant_queue": ["u_write_gate", "u_capture0_gate", "u_capture1_gate"],
    "state_manager": ["u_commit_gate", "u_loop_capture_gate", "u_baseline_capture_gate"],
    "register_file": ["u_access_gate", "u_decode_gate", "u_scratch_gate", "u_control_gate",
                      "u_kp_acquisition_gate", "u_ki_acquisition_gate", "u_kp_tracking_gate",
                      "u_ki_tracking_gate", "u_lock_threshold_gate", "u_baseline_index_gate",
                      "u_baseline_low_gate", "u_state_index_gate", "u_response_gate"],
}

# mutations of a copy of rtl/: file, text, replacement
DRAIN_STEP = """      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
"""

MUTANTS = {
    # signoff's survivor: bit 0 of the next drain count outside reset (pin A
    # of the mux of 'if (reset)') held at 1
    "drain": ("burst_timer.sv", DRAIN_STEP, DRAIN_STEP + "      drain[0] <= 1'b1;\n"),
    "drain_seven": ("burst_timer.sv", "drain <= 3'd6;", "drain <= 3'd7;"),
    "detector_stuck": ("timing_detector.sv", ".enable      (enable | reset),", ".enable      (1'b1),"),
}


def fail(message):
    print(f"clock gates: FAIL, {message}")
    sys.exit(1)


def check_gates(rtl_folder, modules):
    found = {}
    for module in modules:
        path = os.path.join(rtl_folder, module + ".sv")
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^\s*clock_gate\s+(\w+)\s*\(", text, re.M)
        if names:
            found[module] = names
    if found != GATES:
        fail(f"the clock_gate instances in rtl/ are {found}, the checker covers {GATES}")


def mutate(rtl_folder, name):
    file_name, text, replacement = MUTANTS[name]
    path = os.path.join(rtl_folder, file_name)
    with open(path) as handle:
        source = handle.read()
    if source.count(text) != 1:
        fail(f"mutant {name}: the text to change is not found exactly once in {file_name}")
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))


def build(sources, build_folder, jobs):
    objects = os.path.join(build_folder, "obj")
    log = os.path.join(build_folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/100fs", "--top-module", "bcdr_tb", "-Mdir", objects,
               "-j", str(jobs), "-o", "clock_gates"] + sources
    started = time.time()
    built = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        sys.stdout.write((built.stdout + built.stderr)[-3000:])
        fail(f"verilator stopped, see {log}")
    return os.path.join(objects, "clock_gates"), time.time() - started


def run_case(binary, case, plusargs, build_folder):
    log = os.path.join(build_folder, case + ".log")
    command = [binary] + plusargs
    started = time.time()
    try:
        ran = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=CASE_SECONDS)
        output = ran.stdout + ran.stderr
        crashed = ran.returncode != 0
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        crashed = True
    seconds = time.time() - started
    with open(log, "w") as handle:
        handle.write(output)

    lines = output.splitlines()
    bench = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    summary = [line for line in lines if line.startswith("CLOCK GATES ")]
    misses = [line for line in lines if line.startswith("CLOCK GATE MISS")]
    if crashed or len(bench) != 1 or len(summary) != 1:
        return False, f"{case}: FAIL, the run crashed, timed out or gave no verdict, see {log}"

    bench_passed = bench[0] == "BENCH PASS"
    gates_passed = summary[0].startswith("CLOCK GATES PASS")
    found = re.search(r"(\d+) cycles checked, (\d+) of them in idle stretches \((\d+) after a burst\), (\d+) misses",
                      summary[0])
    if found:
        figures = (f"{int(found[1]):,} cycles, {int(found[2]):,} in idle stretches ({int(found[3]):,} after a burst), "
                   f"{int(found[4])} misses")
    else:
        figures = summary[0].split(": ", 1)[1]
    passed = bench_passed and gates_passed
    text = (f"{case}: {'PASS' if passed else 'FAIL'}, {figures}, "
            f"bench {'pass' if bench_passed else 'fail'}, {seconds:.1f} s")
    if misses:
        text += f"; first: {misses[0]}"
    return passed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", help="run this case only (repeatable)")
    parser.add_argument("--mutant", nargs="?", const="drain", choices=sorted(MUTANTS),
                        help="run on a copy of rtl/ with this mutation (default: drain)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "clock_gates"))
    parser.add_argument("--jobs", type=int, default=1, help="verilator build jobs")
    arguments = parser.parse_args()
    started = time.time()

    if shutil.which("verilator") is None:
        fail("verilator is not on the PATH")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    # the bench's runs as signoff makes them, with the first clock's period last
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = {}
    for entry in design["bench"]["plusargs"]:
        found = re.search(r"\+case=(\w+)", entry)
        if found:
            runs[found[1]] = entry.split() + [period]
    cases = arguments.case or list(runs)
    unknown = [case for case in cases if case not in runs]
    if not cases or unknown:
        fail(f"no bench run for case {', '.join(unknown) or 'any'} in design.json")
    needed = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    needed += [os.path.join(HERE, name) for name in MODELS + [CHECKER]]
    for case in cases:
        needed += [os.path.join(ROOT, "tests", "cases", case, name)
                   for name in ("stimulus.hex", "expect.hex", "ring.hex")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(os.path.relpath(path, ROOT) for path in missing)}")

    build_folder = os.path.abspath(arguments.build)
    rtl_folder = os.path.join(ROOT, "rtl")
    if arguments.mutant:
        build_folder = os.path.join(build_folder, "mutant_" + arguments.mutant)
        copy = os.path.join(build_folder, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl_folder, copy)
        mutate(copy, arguments.mutant)
        rtl_folder = copy
        print(f"mutant {arguments.mutant}: {MUTANTS[arguments.mutant][0]} in {copy}")
    os.makedirs(build_folder, exist_ok=True)

    modules = [os.path.splitext(os.path.basename(name))[0] for name in design["files"]]
    check_gates(rtl_folder, modules)
    design_files = [os.path.join(rtl_folder, os.path.basename(name)) for name in design["files"]]
    sources = ([os.path.join(HERE, name) for name in MODELS] + design_files
               + [os.path.join(ROOT, name) for name in design["bench"]["files"]] + [os.path.join(HERE, CHECKER)])
    binary, build_seconds = build(sources, build_folder, arguments.jobs)
    print(f"build: {build_seconds:.0f} s")

    failed = 0
    for case in cases:
        passed, text = run_case(binary, case, runs[case], build_folder)
        print(text, flush=True)
        failed += not passed

    total = time.time() - started
    if failed:
        print(f"clock gates: FAIL, {failed} of {len(cases)} cases, {total:.0f} s")
        return 1
    print(f"clock gates: PASS, {len(cases)} cases, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
