"""Scan shift simulation of every chain on a netlist written from a placed or final database."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
MARGIN = 100
ALTERNATING = 32
SEED = 7
FLOP_OUTPUT_DELAY_NS = 0.01

MODELS = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog")
MODEL_FILES = [os.path.join(MODELS, "stdcell", name) for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)] + [os.path.join(HERE, "fakeram_256x64.v")]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def statements(text):
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    return [statement for statement in body.split(";") if statement.strip()]


def read_netlist(text):
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in statements(text):
        found = INSTANCE.match(statement)
        if found and found[1] not in ("input", "output", "wire", "assign"):
            cell, name, connections = found[1], found[2].strip(), found[3]
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            cells[name] = (cell, pins)
            for pin, net in pins.items():
                loads[net].append((name, pin))
                if pin in ("Y", "GCLK"):
                    drivers[net] = name
            continue
        found = ASSIGN.match(statement)
        if found:
            loads[found[2]].append((found[1], "assign"))
            drivers[found[1]] = found[2]
    return cells, loads, drivers


def clock_source(net, cells, drivers):
    """Clock port that a clock pin's net comes from through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in ("clk", "ring_clk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver not in cells:
            net = driver
            continue
        cell, pins = cells[driver]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB\d|INV|CKINV)", cell):
            net = pins.get("A")
        else:
            return None
    return None


def next_stage(net, cells, loads):
    """Scan inputs and scan outputs that a net reaches through buffers, inverters and assigns."""
    reached = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        for name, pin in loads.get(net, []):
            if pin == "assign":
                if re.fullmatch(r"scan_out\[\d+\]", name):
                    reached.append((name, inversions))
                else:
                    pending.append((name, inversions))
                continue
            cell, pins = cells[name]
            if cell.startswith("SDF") and pin == "SI":
                reached.append((name, inversions))
            elif re.match(r"(BUF|HB\d)", cell) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            reached.append((net, inversions))
    return reached


def trace_chain(index, cells, loads):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        reached = next_stage(net, cells, loads)
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            fail(f"chain {index} reaches {len(reached)} scan inputs or outputs after {where}")
        name, through = reached[0]
        inversions += through
        if name.startswith("scan_out"):
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends on {name}")
            return flops, inversions
        if name in flops:
            fail(f"chain {index} meets {name} a second time")
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]


def simulation_netlist(text):
    # every Vt flavour shares the function of the RVT model, the only one the platform ships
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)

    # Each flop output is delayed by 10 ps. With zero delays everywhere, a flop
    # whose clock passes through more gates than the data from the flop before
    # it takes that flop's new value, and the chain loses a bit.
    wires, body, assigns = [], [], []
    for statement in statements(text):
        found = INSTANCE.match(statement)
        if found and re.match(r"(SDF|DFF)", found[1]):
            output = re.search(r"\.QN\(([^()]*)\)", statement)
            if output and output[1].strip():
                raw = "\\" + found[2].strip().lstrip("\\") + "/QN_undelayed "
                wires.append(f" wire {raw};")
                assigns.append(f" assign #{FLOP_OUTPUT_DELAY_NS} {output[1].strip()} = {raw};")
                statement = statement[:output.start(1)] + raw + statement[output.end(1):]
        body.append(statement)
    header = text[:text.index(");") + 2]
    return ("`timescale 1ns / 1ps\n" + header + "\n" + "\n".join(wires) + ";".join(body) + ";\n"
            + "\n".join(assigns) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb), from which a netlist is written, or netlist (.v)")
    parser.add_argument("--build", default=os.path.join("build", "measure", "scan_shift"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    # netlist
    netlist = arguments.design
    if arguments.design.endswith(".odb"):
        netlist = os.path.join(arguments.build, "bcdr.v")
        environment = dict(os.environ, DATABASE=arguments.design, NETLIST=netlist)
        written = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                                 env=environment, capture_output=True, text=True)
        if written.returncode != 0 or not os.path.exists(netlist):
            sys.stdout.write(written.stdout[-2000:] + written.stderr[-2000:])
            fail(f"no netlist written from {arguments.design}")
    if not os.path.exists(netlist):
        fail(f"{netlist} does not exist")
    with open(netlist) as handle:
        text = handle.read()
    cells, loads, drivers = read_netlist(text)

    # chains, traced from scan_in through SI and QN
    chains = [trace_chain(index, cells, loads) for index in range(CHAINS)]
    for index, (flops, inversions) in enumerate(chains):
        if not flops:
            fail(f"chain {index} holds no flop")

    # every scan flop on a chain, and each chain in its own clock
    chained = {flop for flops, _ in chains for flop in flops}
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("SDF")}
    if scan_flops - chained:
        missing = sorted(scan_flops - chained)
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for index, (flops, _) in enumerate(chains):
        for flop in flops:
            source = clock_source(cells[flop][1].get("CLK"), cells, drivers)
            if source != CHAIN_CLOCKS[index]:
                fail(f"chain {index} flop {flop} is clocked from {source}, not {CHAIN_CLOCKS[index]}")

    # pattern: alternating bits, then random ones
    cycles = max(len(flops) for flops, _ in chains) + MARGIN
    generator = random.Random(SEED)
    patterns = []
    for _ in range(CHAINS):
        random_bits = [generator.randint(0, 1) for _ in range(cycles + 1 - ALTERNATING)]
        patterns.append([bit % 2 for bit in range(ALTERNATING)] + random_bits)
    pattern_file = os.path.join(arguments.build, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for t in range(cycles + 1):
            handle.write("".join(str(patterns[index][t]) for index in reversed(range(CHAINS))) + "\n")

    # simulation
    simulated = os.path.join(arguments.build, "bcdr_sim.v")
    with open(simulated, "w") as handle:
        handle.write(simulation_netlist(text))
    image = os.path.join(arguments.build, "scan_shift.vvp")
    observed_file = os.path.join(arguments.build, "observed.txt")
    log = os.path.join(arguments.build, "scan_shift.log")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
                       os.path.join(HERE, "scan_shift_tb.sv"), simulated] + MODEL_FILES
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog stopped, see {log}")
    if os.path.exists(observed_file):
        os.remove(observed_file)
    ran = subprocess.run(["vvp", "-n", image, f"+pattern={pattern_file}", f"+observed={observed_file}",
                          f"+cycles={cycles}"], capture_output=True, text=True)
    with open(log, "a") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0 or not os.path.exists(observed_file):
        fail(f"vvp stopped, see {log}")
    with open(observed_file) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles observed, see {log}")

    # the line after edge n holds pattern bit n - length, inverted when the
    # chain inverts an odd number of times
    def matches(index, length, inverted):
        outputs = [line[CHAINS - 1 - index] for line in observed]
        return all(outputs[n - 1] == str(patterns[index][n - length] ^ inverted) for n in range(length, cycles + 1))

    failures = 0
    for index, (flops, inversions) in enumerate(chains):
        length = len(flops)
        inverted = inversions % 2
        if matches(index, length, inverted):
            verdict = "PASS"
        else:
            failures += 1
            seen = [(delay, parity) for delay in range(1, cycles + 1 - ALTERNATING) for parity in (0, 1)
                    if matches(index, delay, parity)]
            if seen:
                delay, parity = seen[0]
                verdict = f"FAIL, output follows a shift of {delay}, {'inverted' if parity else 'not inverted'}"
            else:
                verdict = "FAIL, output follows no shift of the pattern"
        parity = "inverting" if inverted else "not inverting"
        print(f"chain {index}: {length} flops, {parity}, {verdict}")

    total = sum(len(flops) for flops, _ in chains)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan shift: {CHAINS} chains, {total} flops, {cycles} shift cycles at 10 ns: {verdict}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
