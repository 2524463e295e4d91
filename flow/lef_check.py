import sys

# outline and grid (floorplan and power grid of the specification)
DIE = (161.274, 116.385)
CORE = (2.16, 2.16, 159.084, 114.21)
STRAP_LAYER = "M7"
STRAP_WIDTH = 0.544
STRAP_PITCH = 10.8
STRAP_OFFSET = 2.7
TOLERANCE = 0.0005

# pin sides and layers, and the south edge from west to east
SIDES = [("adc_", "west"), ("eq_", "east"), ("map_", "south"), ("frame_pulse", "south"), ("clk", "south"),
         ("rst_n", "south"), ("rpt_", "south"), ("scan_", "south"), ("ring_", "south")]
LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
SOUTH_ORDER = ["map_", "frame_pulse", "clk", "rst_n", "rpt_", "scan_", "ring_"]


def read_lef(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins


def edge_of(box, size):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1) < TOLERANCE:
        edges.append("west")
    if abs(x2 - size[0]) < TOLERANCE:
        edges.append("east")
    if abs(y1) < TOLERANCE:
        edges.append("south")
    if abs(y2 - size[1]) < TOLERANCE:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def side_of(name):
    for prefix, side in SIDES:
        if name.startswith(prefix):
            return prefix, side
    return None, None


def expected_straps(first):
    centres = []
    x = CORE[0] + first
    while x + STRAP_WIDTH / 2 <= CORE[2] + TOLERANCE:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


if len(sys.argv) not in (2, 3):
    print("lef check: usage: lef_check.py BLOCK.lef [REFERENCE.lef]: FAIL")
    sys.exit(1)
try:
    size, pins = read_lef(sys.argv[1])
    reference = read_lef(sys.argv[2]) if len(sys.argv) == 3 else None
except (OSError, ValueError, IndexError) as error:
    print(f"lef check: cannot read {' or '.join(sys.argv[1:])} ({error}): FAIL")
    sys.exit(1)

faults = 0
if size is None or any(abs(a - b) > TOLERANCE for a, b in zip(size, DIE)):
    print(f"size: {size}, the die is {DIE[0]} x {DIE[1]} um: FAIL")
    faults += 1

# signal pins
placed = {}
for name, pin in sorted(pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    prefix, side = side_of(name)
    if side is None:
        print(f"pin {name}: no side in the floorplan: FAIL")
        faults += 1
        continue
    if len(pin["shapes"]) != 1:
        print(f"pin {name}: {len(pin['shapes'])} shapes, one expected: FAIL")
        faults += 1
        continue
    layer, box = pin["shapes"][0]
    edge = edge_of(box, size)
    if edge != side or layer != LAYERS[side]:
        print(f"pin {name}: {edge} edge on {layer}, the floorplan gives {side} on {LAYERS[side]}: FAIL")
        faults += 1
        continue
    placed.setdefault(prefix, []).append(box)

for prefix, side in SIDES:
    boxes = placed.get(prefix, [])
    print(f"pins {prefix}: {len(boxes)} on the {side} edge on {LAYERS[side]}")
    if not boxes:
        print(f"pins {prefix}: none on the {side} edge: FAIL")
        faults += 1

# south edge order
spans = [(prefix, min(box[0] for box in placed[prefix]), max(box[2] for box in placed[prefix]))
         for prefix in SOUTH_ORDER if placed.get(prefix)]
for (west, _, west_end), (east, east_start, _) in zip(spans, spans[1:]):
    if west_end >= east_start:
        print(f"order: {west} reaches x = {west_end}, east of {east} at x = {east_start}: FAIL")
        faults += 1

# supply straps, VSS first from the core's west edge and VDD half a pitch east
for net, first in (("VSS", STRAP_OFFSET), ("VDD", STRAP_OFFSET + STRAP_PITCH / 2)):
    shapes = pins.get(net, {"shapes": []})["shapes"]
    wanted = expected_straps(first)
    centres = []
    for layer, (x1, y1, x2, y2) in shapes:
        vertical = abs(x2 - x1 - STRAP_WIDTH) < TOLERANCE and y1 <= CORE[1] and y2 >= CORE[3]
        if layer != STRAP_LAYER or not vertical:
            print(f"supply {net}: shape {layer} ({x1}, {y1}) to ({x2}, {y2}) is no {STRAP_LAYER} strap "
                  f"{STRAP_WIDTH} um wide across the core: FAIL")
            faults += 1
            continue
        centres.append(round((x1 + x2) / 2, 3))
    centres.sort()
    missing = [x for x in wanted if x not in centres]
    extra = [x for x in centres if x not in wanted]
    verdict = "PASS" if not missing and not extra else "FAIL"
    print(f"supply {net}: {len(centres)} {STRAP_LAYER} straps at a {STRAP_PITCH} um pitch, {len(wanted)} expected"
          + (f", missing at x = {missing}" if missing else "") + (f", unexpected at x = {extra}" if extra else "")
          + f": {verdict}")
    if verdict == "FAIL":
        faults += 1

# outline and every pin's use, layers and shapes against an earlier release
if reference is not None:
    reference_size, reference_pins = reference
    differences = []
    if reference_size != size:
        differences.append(f"size {size} against {reference_size}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            differences.append(f"pin {name} only in {sys.argv[1] if name in pins else sys.argv[2]}")
        elif pins[name] != reference_pins[name]:
            differences.append(f"pin {name} differs")
    for difference in differences[:10]:
        print(f"reference: {difference}: FAIL")
    print(f"reference: outline and {len(reference_pins)} pins against {sys.argv[2]}, {len(differences)} differ: "
          f"{'PASS' if not differences else 'FAIL'}")
    faults += len(differences)

signals = sum(len(boxes) for boxes in placed.values())
verdict = "PASS" if faults == 0 else "FAIL"
print(f"lef check: {signals} signal pins on their edges and layers, {faults} faults: {verdict}")
sys.exit(0 if faults == 0 else 1)
