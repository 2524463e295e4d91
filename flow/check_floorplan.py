import os
import re
import sys

import odb

SRAM = "fakeram_256x64"
UTILIZATION = 0.54
DIE_AREA = [0.0, 0.0, 161.274, 116.385]
CORE_AREA = [2.16, 2.16, 159.084, 114.21]
ASPECT = 1.4
PIN_CHANNEL_UM = 10.0
SOUTH_ORDER = ["map_", "frame_pulse", "clk", "rst_n", "rpt_", "scan_", "ring_"]
PAIRS = [("u_grant_queue.u_bank0.", "u_grant_queue.u_bank1."),
         ("u_state_manager.u_loop_state.", "u_state_manager.u_baseline.")]
CHAINS = {"clk": 8, "ring_clk": 1}
RESET_SYNC = re.compile(r"(^|\.)u_\w*reset_sync\.(first|second)_stage_n")

misses = []


def check(name, problems):
    problems = list(problems)
    print(f"{'MISS' if problems else 'ok  '} {name}" + "".join(f"\n       {problem}" for problem in problems[:10]))
    if len(problems) > 10:
        print(f"       and {len(problems) - 10} more")
    misses.extend(problems)


def finish(code, message=""):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(code)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
            if found:
                settings[found[1]] = found[2].replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    if not os.path.exists(path):
        finish(1, f"MISS {path} does not exist")
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edges(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def settings_checks(settings):
    problems = []
    for name, frozen in (("DIE_AREA", DIE_AREA), ("CORE_AREA", CORE_AREA)):
        if [float(value) for value in settings.get(name, "").split()] != frozen:
            problems.append(f"{name} is '{settings.get(name)}', the frozen outline has {frozen}")
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals end on M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    check("flow settings: frozen outline, routing layers", problems)


def outline_checks(block, synthesized):
    core = block.getCoreArea()
    width, height = core.dx(), core.dy()
    problems = []
    if abs(width / height - ASPECT) > 0.05 * ASPECT:
        problems.append(f"core is {width / height:.3f}:1, the plan has {ASPECT}:1")
    starting = sum(map(cell_area, synthesized.getInsts())) / area(core)
    if abs(starting - UTILIZATION) > 0.01:
        problems.append(f"synthesized cells and SRAMs fill {starting:.1%} of the core, the plan has {UTILIZATION:.0%}")
    check(f"outline {width / 1000:.2f} x {height / 1000:.2f} um, starting utilization {starting:.1%}", problems)
    placed = sum(map(cell_area, block.getInsts())) / area(core)
    print(f"     placed utilization {placed:.1%} (cells, taps and SRAMs over the core)")


def macro_checks(block, settings):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    channel = round(PIN_CHANNEL_UM * dbu)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    problems = []
    if len(srams) != 4:
        problems.append(f"{len(srams)} {SRAM} instances, the plan has four")
    boxes = {inst.getName(): edges(inst.getBBox()) for inst in srams}
    for inst in srams:
        name, box = inst.getName(), inst.getBBox()
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{name} is {inst.getOrient()}, the plan allows R0 and MY")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box.yMin() != core.yMin():
            problems.append(f"{name} is {abs(box.yMin() - core.yMin()) / dbu:g} um off the south core edge")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{name} lies outside the core")
        # the pin edge is the west edge in R0 and the east edge in MY
        if inst.getOrient() == "MY":
            strip = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
        else:
            strip = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        if strip[0] < core.xMin() or strip[2] > core.xMax():
            problems.append(f"{name} has less than {PIN_CHANNEL_UM:g} um of core at its pin edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(strip, other_box):
                problems.append(f"{other} lies within {PIN_CHANNEL_UM:g} um of the pin edge of {name}")
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.xMax()) < halo_x or halo.yMax() < halo_y:
            problems.append(f"{name} has no placement halo of {halo_x / dbu:g} by {halo_y / dbu:g} um")
        keep_out = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for row in block.getRows():
            if overlaps(edges(row.getBBox()), keep_out):
                problems.append(f"row {row.getName()} enters the halo of {name}")
                break
        for other, other_box in boxes.items():
            if other != name and overlaps(keep_out, other_box):
                problems.append(f"{other} lies in the halo of {name}")
    for west, east in PAIRS:
        found = {prefix: inst for prefix in (west, east) for inst in srams if inst.getName().startswith(prefix)}
        if len(found) != 2:
            problems.append(f"no SRAM pair {west}* and {east}*")
            continue
        if (found[west].getOrient(), found[east].getOrient()) != ("MY", "R0") or \
                found[west].getBBox().xMax() > found[east].getBBox().xMin():
            problems.append(f"{west}* and {east}* do not face each other across their channel")
    check("macros: R0 or MY, flush south, facing pairs, pin channels, halos", problems)


def side_of(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() == "NONE":
        return None, None, None
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if box.xMin() == die.xMin():
        return "west", centre, layer
    if box.xMax() == die.xMax():
        return "east", centre, layer
    if box.yMin() == die.yMin():
        return "south", centre, layer
    return "north", centre, layer


def bit(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found[1], int(found[2])) if found else (name, 0)


def pin_checks(block):
    problems = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre, layer = side_of(block, bterm)
        if side is None:
            problems.append(f"{name} is not placed")
            continue
        wanted = "west" if name.startswith("adc_") else "east" if name.startswith("eq_") else "south"
        if side != wanted:
            problems.append(f"{name} is on the {side} edge, the plan has {wanted}")
        if layer in ("M8", "M9"):
            problems.append(f"{name} is on {layer}")
        places[name] = centre

    samples = sorted((bit(name)[1], centre[1]) for name, centre in places.items() if name.startswith("adc_sample"))
    if any(later[1] >= earlier[1] for earlier, later in zip(samples, samples[1:])):
        problems.append("adc_sample bits do not run north to south in sample order")

    lanes = []
    for lane in range(12):
        names = [f"eq_symbol[{8 * lane + index}]" for index in range(8)]
        names += [f"eq_symbol_valid[{lane}]", f"eq_decision[{2 * lane}]", f"eq_decision[{2 * lane + 1}]",
                  f"eq_decision_valid[{lane}]"]
        heights = [places[name][1] for name in names if name in places]
        if len(heights) != len(names):
            problems.append(f"lane {lane} lacks some of its eq_ ports")
            continue
        lanes.append((min(heights), max(heights)))
    if any(lower[1] >= upper[0] for upper, lower in zip(lanes, lanes[1:])):
        problems.append("eq_ ports are not grouped by lane, lane 0 at the north")
    markers = [places[name][1] for name in ("eq_burst_start", "eq_burst_end") if name in places]
    if len(lanes) == 12 and not all(lanes[6][1] < height < lanes[5][0] for height in markers):
        problems.append("eq_burst_start and eq_burst_end are not between lanes 5 and 6")

    spans = []
    for prefix in SOUTH_ORDER:
        xs = [centre[0] for name, centre in places.items() if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
        if not xs:
            problems.append(f"no south port {prefix}")
            continue
        spans.append((prefix, min(xs), max(xs)))
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        if first_end >= second_start:
            problems.append(f"{first} ports reach east of {second} ports on the south edge")
    check("pins: sides, sample and lane order, south order west to east", problems)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers_to_port(net):
    """The port that drives a net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def loads_through_buffers(net):
    """The input pins that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith("BUF"):
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                found += loads_through_buffers(output)
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net):
    names = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                names += ports_through_buffers(output)
    return names


def scan_checks(block):
    problems = []
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF") and not RESET_SYNC.search(inst.getName())]
    if plain:
        problems.append(f"{len(plain)} flops outside the reset synchronizers are not scan flops, such as {plain[0]}")
    for inst in flops.values():
        enable = inst.findITerm("SE").getNet()
        if enable is None or through_buffers_to_port(enable) != "scan_en":
            problems.append(f"SE of {inst.getName()} is not on scan_en")
            break

    seen, per_clock = set(), {}
    for index in range(sum(CHAINS.values())):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain, ending = [], None
        while net is not None:
            if f"scan_out[{index}]" in ports_through_buffers(net):
                ending = net
            inputs = [iterm for iterm in loads_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
            if not inputs:
                break
            if len(inputs) > 1:
                problems.append(f"chain {index} forks after {chain[-1] if chain else 'scan_in'}")
                break
            inst = inputs[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} meets {inst.getName()} a second time")
                break
            seen.add(inst.getName())
            chain.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if not chain:
            problems.append(f"chain {index} is not stitched")
            continue
        if ending is None or f"scan_out[{index}]" not in ports_through_buffers(flops[chain[-1]].findITerm("QN").getNet()):
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        clocks = {through_buffers_to_port(flops[name].findITerm("CLK").getNet()) for name in chain}
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            continue
        if "first_stage" in chain[-1]:
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        clock = clocks.pop()
        per_clock.setdefault(clock, []).append(len(chain))
    counts = {clock: len(lengths) for clock, lengths in per_clock.items()}
    if counts != CHAINS:
        problems.append(f"chains per clock are {counts}, the plan has {CHAINS}")
    if len(seen) != len(flops):
        problems.append(f"{len(flops) - len(seen)} scan flops are in no chain")
    lengths = ", ".join(f"{clock} {sorted(values)}" for clock, values in per_clock.items())
    check(f"scan: chains per clock, every scan flop on one chain ({lengths})", problems)


def layer_checks(block):
    problems = []
    for net in block.getNets():
        for special in net.getSWires():
            for wire in special.getWires():
                layers = [wire.getTechLayer()] if not wire.isVia() else []
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                for layer in layers:
                    if layer.getName() in ("M8", "M9"):
                        problems.append(f"{net.getName()} has a {layer.getName()} shape")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in ("M8", "M9"):
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
        if layers != {"M7"}:
            problems.append(f"{name} pins are on {sorted(layers) or 'no layer'}, the plan has M7 straps")
    check("layers: nothing on M8 or M9, supply pins on M7", sorted(set(problems)))


def main():
    if len(sys.argv) != 3:
        finish(2, "usage: openroad -python flow/check_floorplan.py PLACED_ODB SETTINGS_TCL (1_synth.odb beside the first)")
    placed_path, settings_path = sys.argv[1:3]
    settings = read_settings(settings_path)
    block = read_block(placed_path)
    synthesized = read_block(os.path.join(os.path.dirname(placed_path), "1_synth.odb"))
    settings_checks(settings)
    outline_checks(block, synthesized)
    macro_checks(block, settings)
    pin_checks(block)
    scan_checks(block)
    layer_checks(block)
    finish(1 if misses else 0, f"{len(misses)} misses")


main()
