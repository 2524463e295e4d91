"""Ring accesses under core and ring resets with a random 2 or 3 cycle latency in every sync_2ff."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
# the four-state clock gate of the reset simulation serves here too
CELLS = [os.path.join(ROOT, "tests", "reset_x", "ICGx1_ASAP7_75t_L.v"), os.path.join(HERE, "fakeram_256x64.v")]
BENCH = "sync_latency_tb.sv"
MODELS = {
    "random": os.path.join(HERE, "sync_2ff.sv"),
    "bad": os.path.join(HERE, "sync_2ff_bad.sv"),
    "rtl": os.path.join(ROOT, "rtl", "sync_2ff.sv"),
}
RUN_TIMEOUT = 900
LAG = re.compile(r"^sync \S*\.(u_\w+)(\.\S+)?: (\d+) changes, (\d+) taken one edge late$")
SUMMARY = re.compile(r"^SYNC_LATENCY mode (\w+) seed (\d+) ring phase (\d+): (\d+) scenarios, (\d+) clean accesses, "
                     r"(\d+) core cycles, (\d+) misses$")


def ring_phase(seed):
    # 100 fs units; a last digit of 5 would put ring edges on clk edges
    phase = random.Random(seed).randrange(10000, 99990)
    return phase + 1 if phase % 10 == 5 else phase


def design_files(model):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        if os.path.basename(name) == "sync_2ff.sv":
            files.append(model)
        else:
            files.append(os.path.join(ROOT, name))
    if model not in files:
        return None
    return CELLS + files + [os.path.join(HERE, BENCH)]


def build(simulator, sources, folder):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/100fs", "-j", "2", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--top-module", "sync_latency_tb", "--Mdir", folder, "-o", "sim"]
        image = [os.path.join(folder, "sim")]
    else:
        command = ["iverilog", "-g2012", "-s", "sync_latency_tb", "-o", os.path.join(folder, "sim.vvp")]
        image = ["vvp", "-n", os.path.join(folder, "sim.vvp")]
    built = subprocess.run(command + sources, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.stdout.write((built.stdout + built.stderr)[-3000:])
        return None, log
    return image, log


def run_case(image, folder, mode, seed, plusargs):
    log = os.path.join(folder, f"{mode}_{seed}.log")
    command = image + [f"+mode={mode}", f"+seed={seed}", f"+sync_seed={seed}", f"+ring_phase={ring_phase(seed)}"]
    started = time.time()
    try:
        ran = subprocess.run(command + plusargs, capture_output=True, text=True, cwd=folder, timeout=RUN_TIMEOUT)
        output = ran.stdout + ran.stderr
        code = ran.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {RUN_TIMEOUT} s\n"
        code = -1
    with open(log, "w") as handle:
        handle.write(output)
    return mode, seed, code, output, time.time() - started, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--modes", nargs="+", choices=["core", "ring"], default=["core", "ring"])
    parser.add_argument("--bad-model", action="store_true",
                        help="a fixed-latency sync_2ff whose reset-state crossings trail the toggles")
    parser.add_argument("--reset-lag", type=int, help="bad model: extra edges of the reset-state crossings")
    parser.add_argument("--latency", type=int, help="bad model: latency of the toggle crossings")
    parser.add_argument("--rtl-sync", action="store_true", help="the plain two-flop rtl/sync_2ff.sv instead")
    parser.add_argument("--show", type=int, help="print the handshake cycle by cycle in this scenario")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sync_latency"))
    arguments = parser.parse_args()

    started = time.time()
    variant = "bad" if arguments.bad_model else "rtl" if arguments.rtl_sync else "random"
    tools = ["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"]
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        print(f"sync latency: FAIL, {' '.join(missing)} not found")
        return 1
    sources = design_files(MODELS[variant])
    if sources is None:
        print("sync latency: FAIL, design.json lists no rtl/sync_2ff.sv to replace")
        return 1
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print(f"sync latency: FAIL, missing {' '.join(missing)}")
        return 1

    folder = os.path.join(os.path.abspath(arguments.build), f"{arguments.simulator}_{variant}")
    image, log = build(arguments.simulator, sources, folder)
    if image is None:
        print(f"sync latency: FAIL, the {arguments.simulator} build stopped, see {log}")
        return 1
    print(f"sync latency: {variant} sync_2ff model, {arguments.simulator} build in {time.time() - started:.0f} s")

    plusargs = []
    if arguments.reset_lag is not None:
        plusargs.append(f"+reset_lag={arguments.reset_lag}")
    if arguments.latency is not None:
        plusargs.append(f"+latency={arguments.latency}")
    if arguments.show is not None:
        plusargs.append(f"+show={arguments.show}")
    cases = [(mode, seed) for mode in arguments.modes for seed in arguments.seeds]
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 2))) as pool:
        results = list(pool.map(lambda case: run_case(image, folder, case[0], case[1], plusargs), cases))

    failed = 0
    rows = []
    lags = {}
    for mode, seed, code, output, seconds, log in results:
        lines = output.splitlines()
        for line in lines:
            found = LAG.match(line)
            if found:
                changes, late = lags.get(found[1], (0, 0))
                lags[found[1]] = (changes + int(found[3]), late + int(found[4]))
        summary = [SUMMARY.match(line) for line in lines if line.startswith("SYNC_LATENCY mode")]
        passed = code == 0 and len(summary) == 1 and summary[0] is not None and "SYNC_LATENCY PASS" in lines
        passed = passed and "SYNC_LATENCY FAIL" not in lines and int(summary[0][7]) == 0

        # the random model reports each of the four crossings, or it was not the one built
        if variant == "random" and len([line for line in lines if LAG.match(line)]) != 4:
            print(f"{mode} seed {seed}: the random sync_2ff model did not report four crossings, see {log}")
            passed = False
        for line in lines:
            if arguments.show is not None and line.startswith("SHOW"):
                print(line)
        for line in [line for line in lines if line.startswith("MISS")][:5]:
            print(line)
        if len(summary) != 1 or summary[0] is None:
            print(f"{mode} seed {seed}: no summary (exit {code}), see {log}")
            rows.append((mode, seed, ring_phase(seed), "-", "-", "-", "-", seconds, "FAIL"))
            failed += 1
            continue
        found = summary[0]
        outcome = next((line for line in lines if line.startswith("targets:")), "")
        leads = [line.split(": ")[1] for line in lines if "lead of the" in line]
        rows.append((mode, seed, int(found[3]), int(found[4]), int(found[6]), int(found[7]),
                     outcome.replace("targets: ", ""), seconds, "PASS" if passed else "FAIL", leads))
        if not passed:
            failed += 1

    print()
    print(f"{'mode':5} {'seed':>4} {'phase':>6} {'scenarios':>9} {'core cycles':>11} {'misses':>6} {'seconds':>7}  result")
    for row in rows:
        if len(row) < 10:
            mode, seed, phase, _, _, _, _, seconds, verdict = row
            print(f"{mode:5} {seed:>4} {phase:>6} {'-':>9} {'-':>11} {'-':>6} {seconds:>7.1f}  {verdict}")
            continue
        mode, seed, phase, scenarios, cycles, misses, outcome, seconds, verdict, leads = row
        print(f"{mode:5} {seed:>4} {phase:>6} {scenarios:>9} {cycles:>11} {misses:>6} {seconds:>7.1f}  {verdict}")
        print(f"      targets: {outcome}")
        if len(leads) == 2:
            print(f"      reset state seen -3..3 cycles after the toggle: core side {leads[0]}, ring side {leads[1]}")
    for name, (changes, late) in sorted(lags.items()):
        print(f"{name}: {late} of {changes} changes taken one edge late")
    total = time.time() - started
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"sync latency: {len(results) - failed} of {len(results)} runs pass, {variant} model, {total:.0f} s: {verdict}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
