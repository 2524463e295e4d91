import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

CONTROL_UNITS = ["u_grant_queue", "u_state_manager", "u_burst_timer", "u_loop_filter", "u_nco",
                 "u_burst_report", "u_register_file", "u_ring_node"]


def family(master):
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\w+$", "", name)


def unit_of(name):
    for unit in CONTROL_UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# fan-in cone of each control register's data input, up to registers and ports
seen = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential():
        continue
    unit = unit_of(inst.getName())
    if unit is None:
        continue
    stack = [inst.findITerm("D")]
    while stack:
        iterm = stack.pop()
        net = iterm.getNet() if iterm else None
        if net is None:
            continue
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            cell = driver.getInst()
            if cell.getMaster().isSequential() or cell.getMaster().getType() == "BLOCK" or cell.getName() in seen:
                continue
            seen[cell.getName()] = (unit, cell.getMaster().getName())
            stack.extend(pin for pin in cell.getITerms() if pin.isInputSignal())

flops = Counter()
for inst in block.getInsts():
    if inst.getMaster().isSequential() and unit_of(inst.getName()):
        flops[family(inst.getMaster().getName())] += 1

total = Counter(family(master) for unit, master in seen.values())
per_unit = Counter(unit for unit, master in seen.values())
print(f"control cones: {len(seen)} cells, {sum(flops.values())} flops")
for unit in CONTROL_UNITS:
    print(f"  {unit}: {per_unit[unit]} cells")
for name, count in total.most_common(int(os.environ.get("SPARE_MIX_TOP", "16"))):
    print(f"{name:10s} {count:6d} {100.0 * count / len(seen):5.1f}%")
for name, count in flops.most_common():
    print(f"flop {name:10s} {count:6d}")
