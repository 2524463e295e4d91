import math
import os
import re
import sys
from collections import defaultdict

import odb

# the farthest a fix may have to reach for a spare of each kind, from the
# floorplan document's derivation
DISTANCE_LIMIT_UM = 18.0
SAMPLE_UM = 1.0
CHANNEL_UM = 10.0
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
SCAN_PINS = {"CLK", "SE", "SI"}


def finish(code, message):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    print(message)
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 3 or not all(os.path.exists(path) for path in sys.argv[1:]):
    finish(1, "spares: FAIL, usage: openroad -python flow/spare_check.py DATABASE.odb spares.txt")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
problems = []

created = {}
with open(sys.argv[2]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 2 or not SPARE.match(fields[0]):
            finish(1, f"spares: FAIL, line {number} of {sys.argv[2]} is unreadable")
        created[fields[0]] = fields[1]
if not created:
    finish(1, f"spares: FAIL, {sys.argv[2]} lists no spare")


def port_through_buffers(net, forward, depth=0):
    # ports reached from a net through single-input cells, in either direction
    if net is None or depth > 64:
        return set()
    ports = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        if forward and iterm.isInputSignal() and len(inputs) == 1 and len(outputs) == 1:
            ports |= port_through_buffers(outputs[0].getNet(), True, depth + 1)
        if not forward and iterm.isOutputSignal():
            if inst.getMaster().getName().startswith("ICG"):
                ports |= port_through_buffers(inst.findITerm("CLK").getNet(), False, depth + 1)
            elif len(inputs) == 1:
                ports |= port_through_buffers(inputs[0].getNet(), False, depth + 1)
    return ports


def chain_loads(net, depth=0):
    # the pins that a chain link reaches through hold buffers
    loads = []
    if net is None or depth > 64:
        return loads
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "HB")) and not SPARE.match(inst.getName()):
            loads += chain_loads(inst.findITerm("Y").getNet(), depth + 1)
        else:
            loads.append(iterm)
    loads += [bterm for bterm in net.getBTerms()]
    return loads


def chain_of(inst):
    # forward along the chain to its scan_out port
    seen = set()
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        loads = chain_loads(inst.findITerm("QN").getNet())
        following = None
        for load in loads:
            if isinstance(load, odb.dbBTerm):
                found = re.match(r"scan_out\[(\d+)\]", load.getName())
                if found:
                    return int(found[1]), len(seen)
            elif load.getMTerm().getName() == "SI":
                following = load.getInst()
        inst = following
    return None, len(seen)


# spares in the database, against the list written when they were made
groups = defaultdict(lambda: defaultdict(int))
kinds = defaultdict(list)
found = {}
for inst in block.getInsts():
    matched = SPARE.match(inst.getName())
    if not matched:
        continue
    found[inst.getName()] = inst
    group, kind = int(matched[1]), matched[2]
    groups[group][kind] += 1
    master = inst.getMaster().getName()
    if inst.getName() not in created:
        problems.append(f"{inst.getName()} ({master}) was not made by the spare script")
        continue
    if master != created[inst.getName()]:
        problems.append(f"{inst.getName()} is {master}, made as {created[inst.getName()]}")
    if kind == "tielo" or kind == "tiehi":
        if not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not dont_touch")
        continue
    box = inst.getBBox()
    kinds[kind].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

    sequential = inst.getMaster().isSequential()
    if not sequential and not inst.isDoNotTouch():
        problems.append(f"{inst.getName()} is not dont_touch")
    if sequential and inst.isDoNotTouch():
        problems.append(f"{inst.getName()} is dont_touch, which stops the tree builder")

    # inputs tied within the group
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if not iterm.isInputSignal() or (sequential and pin in SCAN_PINS):
            continue
        net = iterm.getNet()
        driver = net.getFirstOutput() if net else None
        tie = driver.getInst().getName() if driver else ""
        if not tie.startswith(f"spare_g{matched[1]}_tie"):
            problems.append(f"{inst.getName()}/{pin} is on {net.getName() if net else 'no net'}, not a tie of its group")

    # outputs open, and a flop's QN only on its chain
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        loads = chain_loads(iterm.getNet()) if sequential else \
            [pin for pin in iterm.getNet().getITerms() if pin.isInputSignal()] + list(iterm.getNet().getBTerms())
        for load in loads:
            is_link = sequential and (isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out")
                                      or not isinstance(load, odb.dbBTerm) and load.getMTerm().getName() == "SI")
            if not is_link:
                name = load.getName() if isinstance(load, odb.dbBTerm) else f"{load.getInst().getName()}/{load.getMTerm().getName()}"
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {name}")

    if sequential:
        clocks = port_through_buffers(inst.findITerm("CLK").getNet(), False)
        if clocks != {"clk"}:
            problems.append(f"{inst.getName()} is clocked from {sorted(clocks) or 'nothing'}, not clk")
        enables = port_through_buffers(inst.findITerm("SE").getNet(), False)
        if enables != {"scan_en"}:
            problems.append(f"{inst.getName()}/SE comes from {sorted(enables) or 'nothing'}, not scan_en")
        chain, length = chain_of(inst)
        if chain is None or chain > 7:
            problems.append(f"{inst.getName()} is on no clk chain")
        else:
            print(f"flop {inst.getName()}: clk, chain {chain}")

for name in sorted(set(created) - set(found)):
    problems.append(f"{name} ({created[name]}) was removed")

# per group and kind
mix = sorted({kind for group in groups.values() for kind in group})
print(f"groups {len(groups)}, spares {len(found)} of {len(created)} made")
print("group " + " ".join(f"{kind:>5s}" for kind in mix) + "  centre (um)")
for group in sorted(groups):
    members = [inst.getBBox() for name, inst in found.items() if int(SPARE.match(name)[1]) == group]
    x = sum((box.xMin() + box.xMax()) / 2 for box in members) / len(members) / dbu
    y = sum((box.yMin() + box.yMax()) / 2 for box in members) / len(members) / dbu
    print(f"g{group:02d}   " + " ".join(f"{groups[group][kind]:5d}" for kind in mix) + f"  ({x:.1f}, {y:.1f})")
expected = {}
for group in groups.values():
    for kind, count in group.items():
        expected[kind] = max(expected.get(kind, 0), count)
for group in sorted(groups):
    short = [kind for kind in expected if groups[group][kind] < expected[kind]]
    if short:
        problems.append(f"group g{group:02d} lacks {', '.join(short)}")
made_groups = {int(SPARE.match(name)[1]) for name in created}
for group in sorted(made_groups - set(groups)):
    problems.append(f"group g{group:02d} was removed")

# logic-area sites: rows, less each SRAM's halo and the channel at its pin edge
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
keep_outs = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, bottom, right, top = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    pins = [pin.getBBox() for pin in inst.getITerms() if pin.getMTerm().getSigType() not in ("POWER", "GROUND")]
    mean = sum((pin.xMin() + pin.xMax()) / 2 / dbu for pin in pins) / len(pins)
    if mean > (left + right) / 2:
        right += CHANNEL_UM
    else:
        left -= CHANNEL_UM
    keep_outs.append((left, bottom, right, top))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


samples = []
for left, bottom, right, top in rows:
    y = (bottom + top) / 2
    x = left + SAMPLE_UM / 2
    while x < right:
        if not any(inside(x, y, box) for box in keep_outs):
            samples.append((x, y))
        x += SAMPLE_UM
if not samples:
    problems.append("no logic-area site found")

for kind in sorted(kinds):
    places = kinds[kind]
    worst, where = 0.0, None
    for x, y in samples:
        nearest = min(math.hypot(x - px, y - py) for px, py in places)
        if nearest > worst:
            worst, where = nearest, (x, y)
    verdict = "over" if worst > DISTANCE_LIMIT_UM else "within"
    print(f"distance {kind:5s}: {len(places)} spares, farthest site {worst:.1f} um at "
          f"({where[0]:.1f}, {where[1]:.1f}), {verdict} {DISTANCE_LIMIT_UM:.0f} um")
    if worst > DISTANCE_LIMIT_UM:
        problems.append(f"a site lies {worst:.1f} um from the nearest {kind}")

for problem in problems:
    print(problem)
if problems:
    finish(1, f"spares: FAIL, {len(problems)} problems, first: {problems[0]}")
finish(0, f"spares: {len(groups)} groups, {len(found)} cells, inputs tied, outputs open, flops on clk chains, "
          f"{len(samples)} points of the logic area, 1 um apart along the rows, within {DISTANCE_LIMIT_UM:.0f} um of each kind: PASS")
