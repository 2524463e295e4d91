"""Runs the bench on one case with Verilator, on RTL or on a netlist, and judges the outcome."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
RTL_MODELS = [os.path.join(ROOT, "tests", "clock_gates", name) for name in ("ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v")]
REPORT_PORT = "{rpt_valid, rpt_data}"
LOCK_BIT = 1 << 3
MISMATCH_LIMIT = 8
RUN_SECONDS = 300
MISMATCH = re.compile(r"^MISMATCH cycle (\d+) (.+) expected ([0-9a-fA-F]+) got ([0-9a-fA-F]+)$")


def fail(label, message):
    print(f"{label}: FAIL, {message}")
    sys.exit(1)


def read_reports(label, path):
    if not os.path.isfile(path):
        fail(label, f"{os.path.relpath(path, ROOT)} is missing")
    reports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r"(\d+) (\d+)", line.strip())
            if not found:
                fail(label, f"line {number} of {os.path.relpath(path, ROOT)} is unreadable")
            reports[int(found[1])] = int(found[2])
    return reports


def simulation_netlist(path, folder):
    # the platform ships RVT models only, and every Vt flavour has the same function
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
    copy = os.path.join(folder, "netlist_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def build(label, sources, folder, jobs):
    objects = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/100fs", "--top-module", "bcdr_tb", "-Mdir", objects,
               "-j", str(jobs), "-o", "bench"] + sources
    started = time.time()
    built = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        fail(label, f"verilator stopped, see {os.path.relpath(log, ROOT)}")
    return os.path.join(objects, "bench"), time.time() - started


def run(label, binary, case_dir, folder, period):
    log = os.path.join(folder, "run.log")
    command = [binary, f"+case_dir={case_dir}", f"+period_ns={period}"]
    started = time.time()
    try:
        ran = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=RUN_SECONDS)
        output = ran.stdout + ran.stderr
        crashed = ran.returncode != 0
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        crashed = True
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if crashed or len(verdicts) != 1:
        fail(label, f"the run crashed, timed out or gave no verdict, see {os.path.relpath(log, ROOT)}")
    return lines, verdicts[0], time.time() - started, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file that gives the RTL and bench files")
    parser.add_argument("--netlist", nargs="+", help="netlist files, which replace the design's RTL")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models for the netlist")
    parser.add_argument("--case-dir", required=True)
    parser.add_argument("--expect", choices=("pass", "lock-bit"), required=True,
                        help="BENCH PASS, or mismatches in the report's lock bit alone")
    parser.add_argument("--build", required=True)
    parser.add_argument("--label", default="eco case")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    label = arguments.label

    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    case_dir = arguments.case_dir
    reports = read_reports(label, os.path.join(ROOT, case_dir, "reports.txt"))
    changed = sorted(cycle for cycle, count in reports.items() if 16 <= count <= 62)

    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    if arguments.netlist:
        design_files = [simulation_netlist(os.path.abspath(name), folder) for name in arguments.netlist]
        models = [os.path.abspath(name) for name in arguments.models]
        source = " ".join(arguments.netlist)
    else:
        design_files = [os.path.join(ROOT, name) for name in design["files"]]
        models = RTL_MODELS
        source = os.path.dirname(design["files"][0])
    needed = models + design_files + bench + [os.path.join(ROOT, case_dir, name) for name in ("stimulus.hex", "expect.hex", "ring.hex")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail(label, f"missing {', '.join(os.path.relpath(path, ROOT) for path in missing)}")

    binary, build_seconds = build(label, models + design_files + bench, folder, arguments.jobs)
    lines, verdict, run_seconds, log = run(label, binary, case_dir, folder, period)
    times = f"build {build_seconds:.0f} s, run {run_seconds:.1f} s"
    where = f"{os.path.basename(case_dir)} on {source}"

    if arguments.expect == "pass":
        if verdict != "BENCH PASS":
            fail(label, f"{where}: BENCH FAIL, see {os.path.relpath(log, ROOT)}")
        print(f"{label}: {where}: BENCH PASS, {len(reports)} reports, {len(changed)} locked at a counter of 16 to 62, "
              f"{times}: PASS")
        return 0

    # the bench prints at most MISMATCH_LIMIT mismatches before it stops
    mismatches = [MISMATCH.match(line) for line in lines if line.startswith("MISMATCH")]
    others = [line for line in lines if line.startswith("ASSERTION")]
    if verdict != "BENCH FAIL":
        fail(label, f"{where}: BENCH PASS, but {len(changed)} reports must differ in the lock bit")
    if others:
        fail(label, f"{where}: {others[0]}")
    if not mismatches or not all(mismatches):
        fail(label, f"{where}: BENCH FAIL without readable MISMATCH lines, see {os.path.relpath(log, ROOT)}")
    for found in mismatches:
        port, expected, got = found[2], int(found[3], 16), int(found[4], 16)
        if port != REPORT_PORT or expected ^ got != LOCK_BIT or not expected & LOCK_BIT:
            fail(label, f"{where}: {found[0]} is not a lock bit of a report that release 1.1 sets")
    cycles = [int(found[1]) for found in mismatches]
    if cycles != changed[:MISMATCH_LIMIT]:
        fail(label, f"{where}: mismatches in cycles {cycles}, expected {changed[:MISMATCH_LIMIT]}")
    print(f"{label}: {where}: BENCH FAIL with {len(mismatches)} mismatches, each on {REPORT_PORT} in bit 3 alone, "
          f"in the cycles of the {len(changed)} reports locked at a counter of 16 to 62, {times}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
