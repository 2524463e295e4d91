"""Writes the faulty inputs on which make measure-selftest expects each measurement to fail."""

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def pin_net(statement, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    return found[1].strip() if found else None


def set_pin(statement, pin, net):
    return re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda found: found[1] + net + found[2], statement, count=1)


def netlists(source, folder):
    with open(source) as handle:
        text = handle.read()
    statements = text.split(";")
    scan_flops = [index for index, statement in enumerate(statements)
                  if (found := INSTANCE.match(statement)) and found[1].startswith("SDF")]
    if len(scan_flops) < 2:
        sys.exit(f"bad inputs: {source} holds {len(scan_flops)} scan flops")

    # scan enable of one flop tied low, so it captures its functional input
    cut = list(statements)
    first = scan_flops[0]
    cut[first] = set_pin(cut[first], "SE", "1'b0")
    with open(os.path.join(folder, "scan_enable_cut.v"), "w") as handle:
        handle.write(";".join(cut))
    print(f"scan_enable_cut.v: SE of {INSTANCE.match(statements[first])[2]} tied low")

    # a core flop moved onto the ring clock, so its chain crosses clocks
    moved = next(index for index in scan_flops if "u_ring_node" not in statements[index])
    crossed = list(statements)
    crossed[moved] = set_pin(crossed[moved], "CLK", "ring_clk")
    with open(os.path.join(folder, "clock_crossed.v"), "w") as handle:
        handle.write(";".join(crossed))
    print(f"clock_crossed.v: {INSTANCE.match(statements[moved])[2]} clocked by ring_clk")

    # Two neighbours B and C of a chain swap their scan inputs, so B shifts
    # into itself and drops out of the chain while the chain still closes.
    by_scan_input = {pin_net(statements[index], "SI"): index for index in scan_flops}
    for index in scan_flops:
        follower = by_scan_input.get(pin_net(statements[index], "QN"))
        if follower is None or follower == index:
            continue
        swapped = list(statements)
        swapped[index] = set_pin(statements[index], "SI", pin_net(statements[index], "QN"))
        swapped[follower] = set_pin(statements[follower], "SI", pin_net(statements[index], "SI"))
        with open(os.path.join(folder, "link_swapped.v"), "w") as handle:
            handle.write(";".join(swapped))
        print(f"link_swapped.v: {INSTANCE.match(statements[index])[2]} drops out of its chain")
        return
    sys.exit(f"bad inputs: no scan flop in {source} drives the next one directly")


def rtl(folder):
    # the report FIFO's count loses its reset, so rpt_valid is unknown after reset
    for name in os.listdir(os.path.join(ROOT, "rtl")):
        shutil.copy(os.path.join(ROOT, "rtl", name), folder)
    path = os.path.join(folder, "burst_report.sv")
    with open(path) as handle:
        text = handle.read()
    if text.count("      count <= '0;\n") != 1:
        sys.exit("bad inputs: the reset of count in burst_report.sv is not found once")
    with open(path, "w") as handle:
        handle.write(text.replace("      count <= '0;\n", ""))
    print("rtl: burst_report count left without reset")


def sdc(path):
    with open(path, "w") as handle:
        handle.write("create_clock -name clk -period 500 [get_ports clk]\n")
        handle.write("set_clock_uncertainty -setup 28 [get_clocks clk]\n")
        handle.write("set_clock_uncertainty -hold 8 [get_clocks clk]\n")
    print(f"{os.path.basename(path)}: clk period 500 ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["netlists", "rtl", "sdc"])
    parser.add_argument("output", help="folder for netlists and rtl, file for sdc")
    parser.add_argument("--netlist", help="netlist from which the faulty ones are made")
    arguments = parser.parse_args()
    if arguments.kind == "sdc":
        sdc(arguments.output)
        return
    os.makedirs(arguments.output, exist_ok=True)
    if arguments.kind == "rtl":
        rtl(arguments.output)
    else:
        netlists(arguments.netlist, arguments.output)


if __name__ == "__main__":
    main()
