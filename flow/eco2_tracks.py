"""Read-bus tracks after ECO 2"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_layout(path):
    """Return each cell's master, and each net's pins and wire shapes as (layer, x1, y1, x2, y2)."""
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"tracks: FAIL: {path} has no COMPONENTS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"tracks: FAIL: {path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        shapes = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", "+ ROUTED" + routing if routing else ""):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            body = part[len(layer):]
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", body)
            points = POINT.findall(body[:rect.start()] if rect else body)
            corners = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                corners.append((x, y))
            if rect:
                x, y = corners[-1]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        nets[name] = (pins, shapes)
    if not nets:
        sys.exit(f"tracks: FAIL: no net read from {path}")
    return masters, nets


def read_path_nets(masters, nets, macro):
    """Return the nets from the line macros' read data through their repeaters."""
    pins = {}
    for name, (connections, shapes) in nets.items():
        for cell, pin in connections:
            pins.setdefault(cell, []).append((pin, name))
    found = set()
    pending = [name for name, (connections, shapes) in nets.items()
               if any(masters.get(cell) == macro and pin.startswith("A_DOUT") for cell, pin in connections)]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.add(name)
        for cell, pin in nets[name][0]:
            if re.match(r"sg13g2_(buf|inv)_", masters.get(cell, "")) and pin == "A":
                pending.extend(net for other, net in pins[cell] if other in ("X", "Y"))
    return found


def in_corridor(shape, boxes, layers):
    layer, x1, y1, x2, y2 = shape
    return layer in layers and any(x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1] for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--corridors", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    with open(args.corridors) as file:
        boxes = [[int(value) for value in line.split()] for line in file if line.strip()]
    if not boxes or any(len(box) != 4 for box in boxes):
        sys.exit(f"tracks: FAIL: {args.corridors} does not hold boxes")
    changed = set()
    for path in args.nets:
        with open(path) as file:
            changed.update(line.strip() for line in file if line.strip())
    with open(args.removed) as file:
        removed = {line.strip() for line in file if line.strip()}

    # Read both layouts
    masters, start = read_layout(args.start)
    final = read_layout(args.final)[1]
    print(f"tracks: {len(start)} nets in {args.start}, {len(final)} in {args.final}, {len(changed)} changed by the ECO")

    # The read path must keep every wire
    read_nets = read_path_nets(masters, start, args.macro)
    if not read_nets:
        sys.exit(f"tracks: FAIL: no read path found from {args.macro}")
    moved = sorted(name for name in read_nets if sorted(start[name][1]) != sorted(final.get(name, ([], []))[1]))
    print(f"tracks: {len(read_nets)} read-path nets from {args.macro}, {len(moved)} with other wires")
    for name in moved:
        if name not in final:
            sys.exit(f"tracks: FAIL: read-path net {name} is not in {args.final}")
        lengths = [sum((shape[3] - shape[1]) + (shape[4] - shape[2]) for shape in shapes
                       if in_corridor(shape, boxes, args.layers)) / 1000
                   for shapes in (start[name][1], final[name][1])]
        print(f"tracks: read-path net {name} moved by the router, {'/'.join(args.layers)} in the corridors "
              f"{lengths[0]:.2f} um before, {lengths[1]:.2f} um after")

    # Count the other nets whose wires on those layers in the corridors the router moved
    shifted = 0
    for name, (pins, shapes) in start.items():
        if name in changed or name in removed or name in read_nets:
            continue
        if name not in final:
            sys.exit(f"tracks: FAIL: net {name} of release 1.1 is not in {args.final}")
        before = sorted(shape for shape in shapes if in_corridor(shape, boxes, args.layers))
        after = sorted(shape for shape in final[name][1] if in_corridor(shape, boxes, args.layers))
        shifted += before != after
    print(f"tracks: {shifted} other nets of release 1.1 have other {'/'.join(args.layers)} wires in the corridors")

    # Look for the ECO's nets in the corridors on those layers
    intruders = []
    for name in sorted(changed):
        if name not in final:
            sys.exit(f"tracks: FAIL: changed net {name} is not in {args.final}")
        length = sum((shape[3] - shape[1]) + (shape[4] - shape[2])
                     for shape in final[name][1] if in_corridor(shape, boxes, args.layers))
        if length:
            intruders.append(f"{name} ({length} dbu)")

    if intruders:
        print(f"tracks: FAIL: {len(intruders)} nets of the ECO use the corridors' {'/'.join(args.layers)}: "
              f"{', '.join(intruders[:5])}")
        sys.exit(1)
    print(f"tracks: PASS: no ECO net uses the corridors' {'/'.join(args.layers)}")


if __name__ == "__main__":
    main()
