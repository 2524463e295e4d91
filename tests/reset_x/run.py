"""Four-state reset simulation of the bcdr top in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CELLS = ["ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", help="folder that replaces rtl/ for every design file")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_x"))
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    if arguments.rtl:
        files = [os.path.join(os.path.abspath(arguments.rtl), os.path.basename(name)) for name in files]
    sources = [os.path.join(HERE, name) for name in CELLS] + files + [os.path.join(HERE, "reset_x_tb.sv")]

    os.makedirs(arguments.build, exist_ok=True)
    image = os.path.join(arguments.build, "reset_x.vvp")
    log = os.path.join(arguments.build, "reset_x.log")
    compile_command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + sources
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0:
        sys.stdout.write(compiled.stdout + compiled.stderr)
        print("reset x: FAIL, iverilog stopped")
        return 1

    ran = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=arguments.build)
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    lines = ran.stdout.splitlines()
    for line in lines:
        if line.startswith("unknown"):
            print(line)
    summary = [line for line in lines if "cycles after reset" in line]
    if ran.returncode != 0 or len(summary) != 1:
        print(f"reset x: FAIL, the simulation gave no summary, see {log}")
        return 1
    passed = "RESET_X PASS" in lines and "RESET_X FAIL" not in lines
    print(f"reset x: {summary[0]}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
