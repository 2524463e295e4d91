"""Routing window of a small ECO: the nets to route, with every other wire near them held as a fixed shape.

scratch: writes a DEF in which only the given nets are regular nets, without wires, and the wires of all other
nets inside the window around their cells are special wiring of nets of their own, which the router treats as
fixed. extract: reads the routed scratch DEF and writes the given nets' wires as a Tcl list, and fails if a wire
leaves the window.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("LAYER ") and layer is None:
                layer = words[1]
            elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
                layer = None
            elif layer is not None and words[:1] == ["WIDTH"] and layer not in widths and len(words) >= 2:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def split_sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        parts[name] = (match.start(), match.end(), match.group(2))
    return text, parts


def statements(body):
    items = []
    for chunk in re.split(r";\s*\n", body):
        chunk = " ".join(chunk.split())
        if chunk:
            items.append(chunk)
    return items


def parse_net(statement):
    match = re.match(r"^- (\S+)(.*)$", statement)
    if not match:
        raise ValueError(f"unparsed net: {statement[:100]}")
    name, rest = match.groups()
    head, _, routing = rest.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    elements = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        items = []
        position = 1
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError(f"net {name}: unparsed point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                items.append(("P", x, y, extension))
                last = (x, y)
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                values = [int(value) for value in words[position + 2:close]]
                if len(values) != 4:
                    raise ValueError(f"net {name}: unparsed patch {words[position:close + 1]}")
                items.append(("R", *values))
                position = close + 1
            elif word == "TAPER":
                position += 1
            elif word in ("TAPERRULE", "MASK"):
                position += 2
            elif re.match(r"^[A-Za-z_][\w]*$", word) and word not in ("VIRTUAL", "STYLE", "SHAPE"):
                items.append(("V", word))
                position += 1
            else:
                raise ValueError(f"net {name}: unsupported routing word {word}")
        elements.append((layer, items))
    return name, head, pins, elements


def element_boxes(layer, items, widths, vias):
    """Boxes of one element, each as (layer, x1, y1, x2, y2); a via gives its centre only."""
    boxes = []
    points = [item for item in items if item[0] == "P"]
    half = widths.get(layer, 0) // 2
    for first, second in zip(points, points[1:]):
        x1, y1 = min(first[1], second[1]), min(first[2], second[2])
        x2, y2 = max(first[1], second[1]), max(first[2], second[2])
        boxes.append((layer, x1 - half, y1 - half, x2 + half, y2 + half))
    anchor = None
    for item in items:
        if item[0] == "P":
            anchor = item
        elif item[0] == "R":
            boxes.append((layer, anchor[1] + item[1], anchor[2] + item[2], anchor[1] + item[3], anchor[2] + item[4]))
        elif item[0] == "V":
            boxes.append(("via " + item[1], anchor[1], anchor[2], anchor[1], anchor[2]))
    return boxes


def inside(box, window):
    return box[1] <= window[2] and box[3] >= window[0] and box[2] <= window[3] and box[4] >= window[1]


def special_element(layer, items, widths):
    """Special wiring for a regular element: paths with their width, vias at their points, patches as paths."""
    out = []
    width = widths[layer]
    kinds = [item[0] for item in items]
    if "V" in kinds and "P" in kinds[kinds.index("V"):]:
        raise ValueError(f"a path continues after a via on {layer}: {items}")
    points = [item for item in items if item[0] == "P"]
    if len(points) >= 2:
        text = " ".join(f"( {point[1]} {point[2]} )" for point in points)
        out.append(f"{layer} {width} {text}")
    anchor = None
    current = layer
    for item in items:
        if item[0] == "P":
            anchor = item
        elif item[0] == "V":
            out.append(f"{current} 0 ( {anchor[1]} {anchor[2]} ) {item[1]}")
        elif item[0] == "R":
            x1, y1 = anchor[1] + item[1], anchor[2] + item[2]
            x2, y2 = anchor[1] + item[3], anchor[2] + item[4]
            # the router takes no special wire of an odd width, so a patch
            # grows by a unit where it needs to
            if x2 - x1 >= y2 - y1:
                size = y2 - y1 + (y2 - y1) % 2
                y = (y1 + y2) // 2
                start, end = x1 + size // 2, x2 - size // 2
                out.append(f"{layer} {size} ( {start} {y} ) ( {max(end, start + 1)} {y} )")
            else:
                size = x2 - x1 + (x2 - x1) % 2
                x = (x1 + x2) // 2
                start, end = y1 + size // 2, y2 - size // 2
                out.append(f"{layer} {size} ( {x} {start} ) ( {x} {max(end, start + 1)} )")
    return out


def scratch(arguments):
    widths = read_widths(arguments.tech_lef)
    touched = set(open(arguments.nets).read().split())
    text, parts = split_sections(arguments.patched)

    places = {}
    for statement in statements(parts["COMPONENTS"][2]):
        match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    nets = [parse_net(statement) for statement in statements(parts["NETS"][2])]
    found = {net[0] for net in nets} & touched
    if found != touched:
        raise ValueError(f"nets missing from {arguments.patched}: {sorted(touched - found)}")
    xs, ys = [], []
    for name, head, pins, elements in nets:
        if name not in touched:
            continue
        if elements:
            raise ValueError(f"net {name} still has wires")
        for instance, pin in pins:
            if instance == "PIN":
                raise ValueError(f"net {name} reaches port {pin}; the window holds cell pins only")
            xs.append(places[instance][0])
            ys.append(places[instance][1])
    margin = round(arguments.margin * 1000)
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    regular = []
    held = []
    shapes = 0
    for name, head, pins, elements in nets:
        if name in touched:
            regular.append(f"    - {name}{head.rstrip()} ;")
            continue
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if re.search(r"\+ USE (POWER|GROUND)", head):
            continue
        if ports:
            regular.append(f"    - {name} " + " ".join(f"( PIN {pin} )" for pin in ports) + " + USE SIGNAL ;")
        wiring = []
        for layer, items in elements:
            if any(inside(box, window) for box in element_boxes(layer, items, widths, None)):
                wiring.extend(special_element(layer, items, widths))
        if wiring:
            shapes += len(wiring)
            held.append(f"    - held_{len(held)} + USE POWER\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;")

    special_body = parts["SPECIALNETS"][2]
    special_count = int(re.search(r"^SPECIALNETS (\d+) ;", text, re.M).group(1))
    out = text[:parts["SPECIALNETS"][0]]
    out += f"SPECIALNETS {special_count + len(held)} ;\n{special_body}" + "".join(item + "\n" for item in held)
    out += "END SPECIALNETS\n"
    out += f"NETS {len(regular)} ;\n" + "".join(item + "\n" for item in regular) + "END NETS\n"
    out += text[parts["NETS"][1]:]
    with open(arguments.out, "w") as handle:
        handle.write(out)
    with open(arguments.window, "w") as handle:
        handle.write(" ".join(str(value) for value in window) + "\n")
    print(f"window ({window[0] / 1000:.3f}, {window[1] / 1000:.3f}) to ({window[2] / 1000:.3f}, {window[3] / 1000:.3f}) um: "
          f"{len(touched)} nets to route, {len(held)} nets held as {shapes} fixed shapes")
    return 0


def extract(arguments):
    widths = read_widths(arguments.tech_lef)
    touched = set(open(arguments.nets).read().split())
    window = [int(value) for value in open(arguments.window).read().split()]
    text, parts = split_sections(arguments.routed)
    lines = []
    for statement in statements(parts["NETS"][2]):
        name, head, pins, elements = parse_net(statement)
        if name not in touched:
            continue
        touched.discard(name)
        if not elements:
            raise ValueError(f"net {name} has no wires in {arguments.routed}")
        for layer, items in elements:
            for box in element_boxes(layer, items, widths, None):
                if not (box[1] >= window[0] and box[3] <= window[2] and box[2] >= window[1] and box[4] <= window[3]):
                    raise ValueError(f"net {name}: a wire leaves the window at {box}")
        tcl = []
        for layer, items in elements:
            words = []
            for item in items:
                if item[0] == "P":
                    words.append("{P %d %d%s}" % (item[1], item[2], "" if item[3] is None else f" {item[3]}"))
                elif item[0] == "V":
                    words.append("{V %s}" % item[1])
                else:
                    words.append("{R %d %d %d %d}" % item[1:])
            tcl.append("{%s %s}" % (layer, " ".join(words)))
        lines.append("%s {%s}" % (name, " ".join(tcl)))
        print(f"{name}: {len(elements)} wire elements")
    if touched:
        raise ValueError(f"nets not in {arguments.routed}: {sorted(touched)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("patched")
    first.add_argument("nets")
    first.add_argument("out")
    first.add_argument("window")
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--margin", type=float, default=10.0)
    second = commands.add_parser("extract")
    second.add_argument("routed")
    second.add_argument("nets")
    second.add_argument("window")
    second.add_argument("out")
    second.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    return scratch(arguments) if arguments.command == "scratch" else extract(arguments)


if __name__ == "__main__":
    sys.exit(main())
