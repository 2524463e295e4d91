import argparse
import os
import re
import sys

LOCK_REGISTER = re.compile(r"^\s*(\w+)\s+\\u_burst_report\.locked_last\S*\s*\(([^;]*)\);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = ("Y", "QN", "Q")


def fail(message):
    print(f"lock gate: FAIL, {message}")
    sys.exit(1)


def pins(connections):
    return dict(PIN.findall(connections))


def driver(text, net):
    found = []
    for cell, name, connections in INSTANCE.findall(text):
        connected = pins(connections)
        if any(connected.get(pin) == net for pin in OUTPUTS):
            found.append((cell, name, connected))
    if len(found) != 1:
        fail(f"net {net} has {len(found)} drivers")
    return found[0]


def mutate(path, copy):
    with open(path) as handle:
        text = handle.read()

    # the report's lock bit register, then the cell on its D pin; buffers
    # that timing repair put on that net are passed through
    registers = LOCK_REGISTER.findall(text)
    if len(registers) != 1:
        fail(f"{path} has {len(registers)} registers named u_burst_report.locked_last")
    net = pins(registers[0][1]).get("D")
    if not net:
        fail(f"the lock bit register of {path} has no D pin")
    cell, name, connected = driver(text, net)
    while cell.startswith(("BUF", "HB")):
        net = connected["A"]
        cell, name, connected = driver(text, net)
    if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or "Y" not in connected:
        fail(f"the lock gate {name} is a {cell}, not a logic cell of the kit")

    # the gate's output goes through a new inverter, so the gate now gives
    # the complement of the lock rule
    inverted = "lock_gate_inverted"
    statement = re.search(rf"^[ \t]*{re.escape(cell)}\s+{re.escape(name)}\s*\([^;]*\);", text, re.M)
    changed = re.sub(rf"\.Y\(\s*{re.escape(net)}\s*\)", f".Y({inverted})", statement[0])
    inverter = f"\n  INVx1_ASAP7_75t_R lock_gate_inverter (.A({inverted}), .Y({net} ));"
    text = text[:statement.start()] + f"  wire {inverted};\n" + changed + inverter + text[statement.end():]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"lock gate of {path}: {name.lstrip(chr(92))} ({cell}) on the D pin of u_burst_report.locked_last, "
          f"output inverted in {copy}")


def main():
    parser = argparse.ArgumentParser(description="netlist copies with the report's lock gate inverted")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for index, path in enumerate(arguments.netlists, 1):
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        mutate(path, os.path.join(arguments.folder, f"lock_gate{index}_{os.path.basename(path)}"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
