"""Cells and wires that an ECO changed, from the DEF of its start and of its result."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILLER = re.compile(r"^FILLER")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(body)
                if not match:
                    raise ValueError(f"unparsed component in {path}: {body[:120]}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"^-\s+(\S+)(.*);$", body)
                if not match:
                    raise ValueError(f"unparsed net in {path}: {body[:120]}")
                name, rest = match.groups()
                head, _, routing = rest.partition("+ ROUTED")
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                segments = sorted(part.strip() for part in re.split(r"\bNEW\b", routing) if part.strip())
                nets[name] = (pins, segments)
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("result")
    arguments = parser.parse_args()
    start_cells, start_nets = sections(arguments.start)
    result_cells, result_nets = sections(arguments.result)

    added = sorted(set(result_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(result_cells))
    kept = set(start_cells) & set(result_cells)
    moved = sorted(name for name in kept if start_cells[name][2:] != result_cells[name][2:])
    resized = sorted(name for name in kept if start_cells[name][0] != result_cells[name][0])
    for title, names in (("added", added), ("removed", removed)):
        fillers = [name for name in names if FILLER.match(name)]
        others = [name for name in names if not FILLER.match(name)]
        listed = ", ".join(f"{name} {result_cells.get(name, start_cells.get(name))[0]}" for name in others)
        print(f"cells {title}: {len(others)}{' (' + listed + ')' if others else ''}, fillers {title}: {len(fillers)}")
    print(f"cells moved: {len(moved)}{' (' + ', '.join(moved) + ')' if moved else ''}")
    print(f"cells resized: {len(resized)}{' (' + ', '.join(resized) + ')' if resized else ''}")

    new_nets = sorted(set(result_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(result_nets))
    rewired = sorted(name for name in set(start_nets) & set(result_nets)
                     if start_nets[name][0] != result_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(result_nets)
                      if start_nets[name][1] != result_nets[name][1])
    print(f"nets added: {len(new_nets)}{' (' + ', '.join(new_nets) + ')' if new_nets else ''}")
    print(f"nets removed: {len(gone_nets)}{' (' + ', '.join(gone_nets) + ')' if gone_nets else ''}")
    print(f"nets with new connections: {len(rewired)}{' (' + ', '.join(rewired) + ')' if rewired else ''}")
    shown = ", ".join(rerouted[:20]) + (", ..." if len(rerouted) > 20 else "")
    print(f"nets rerouted: {len(rerouted) + len(new_nets)}{' (' + ', '.join(new_nets + [shown]) + ')' if rerouted else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
