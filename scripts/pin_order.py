#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py : pin order of a level from its routed DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
MIRRORED_EDGE = {"west": "east", "east": "west", "south": "south", "north": "north"}
# DEF orientation and its usual name; a block serves only in these two
BLOCK_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SHAPE_TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.pending = []

    def place(self, x, y, orientation):
        if orientation not in SHAPE_TRANSFORMS:
            sys.exit(f"pin_order: pin {self.name} has orientation {orientation}, which is not handled")
        transform = SHAPE_TRANSFORMS[orientation]
        for layer, x0, y0, x1, y1 in self.pending:
            ax, ay = transform(x0, y0)
            bx, by = transform(x1, y1)
            self.shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        self.pending = []

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def centre(self):
        return ((min(s[1] for s in self.shapes) + max(s[3] for s in self.shapes)) / 2,
                (min(s[2] for s in self.shapes) + max(s[4] for s in self.shapes)) / 2)

    def edges(self, die):
        x0, y0, x1, y1 = die
        found = set()
        for _, a, b, c, d in self.shapes:
            if a <= x0:
                found.add("west")
            if c >= x1:
                found.add("east")
            if b <= y0:
                found.add("south")
            if d >= y1:
                found.add("north")
        return [edge for edge in EDGES if edge in found]


def read_def(path, master=None):
    design = None
    units = 1000
    die = None
    pins = []
    instances = []
    section = None
    pin = None
    numbers = re.compile(r"-?\d+")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(value) for value in numbers.findall(line))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if master and len(words) > 2 and words[0] == "-" and words[2] == master:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        sys.exit(f"pin_order: {words[1]} in {path} is not placed")
                    instances.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
                continue
            if words[0] == "-":
                pin = Pin(words[1])
                pins.append(pin)
            if pin is None:
                continue
            for key in ("DIRECTION", "USE"):
                if key in words:
                    setattr(pin, key.lower(), words[words.index(key) + 1])
            if "LAYER" in words:
                x0, y0, x1, y1 = (int(value) for value in numbers.findall(line.split("LAYER")[1])[-4:])
                pin.pending.append((words[words.index("LAYER") + 1], x0, y0, x1, y1))
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                pin.place(int(match.group(1)), int(match.group(2)), match.group(3))
    if design is None or die is None or not pins:
        sys.exit(f"pin_order: {path} has no design, die area or pins")
    return design, units, die, pins, instances


def along(edge, centre):
    return centre[1] if edge in ("west", "east") else centre[0]


def signal_rows(pins, die, units):
    rows = []
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            sys.exit(f"pin_order: pin {pin.name} has no placed shape")
        edges = pin.edges(die)
        if len(edges) != 1:
            sys.exit(f"pin_order: pin {pin.name} touches {edges or 'no edge'}, not one edge")
        centre = pin.centre()
        rows.append((edges[0], along(edges[0], centre), pin.name, pin.direction.lower(),
                     "/".join(pin.layers()), centre[0] / units, centre[1] / units))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[2]))
    return rows


def supply_lines(pins, die):
    lines = ["# Supply pins, with their shapes by layer and the edges they reach",
             "# pin    use     edges                    shapes"]
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        counts = {}
        for shape in pin.shapes:
            counts[shape[0]] = counts.get(shape[0], 0) + 1
        shapes = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
        lines.append(f"  {pin.name:<6} {pin.use.lower():<7} {' '.join(pin.edges(die)) or '-':<24} {shapes}")
    return lines


def check_instances(rows, width, instances, top_die, units):
    top_centre = (top_die[0] + top_die[2]) / 2
    order = [row[2] for row in sorted(rows, key=lambda row: (row[6], row[2]))]
    lines = []
    for name, x, y, orientation in instances:
        if orientation not in BLOCK_ORIENTATIONS:
            sys.exit(f"pin_order: {name} is placed {orientation}, which the pin order does not cover")
        mirrored = orientation == "FN"
        placed = []
        for edge, _, pin, _, _, px, py in rows:
            local_x = round(px * units)
            top_x = x + (width - local_x if mirrored else local_x)
            top_y = y + round(py * units)
            top_edge = MIRRORED_EDGE[edge] if mirrored else edge
            edge_x = {"west": x, "east": x + width}.get(top_edge)
            if edge_x is None or abs(top_x - edge_x) > 1:
                sys.exit(f"pin_order: {name}/{pin} lands at x = {top_x / units:.3f}, not on the {top_edge} edge")
            placed.append((top_y, pin, top_edge))
        if [pin for _, pin, _ in sorted(placed)] != order:
            sys.exit(f"pin_order: {name} does not keep the block's south-to-north order")
        sides = {top_edge for _, _, top_edge in placed}
        faces_centre = (x + width / 2 > top_centre) == (sides == {"west"})
        if len(sides) != 1 or not faces_centre:
            sys.exit(f"pin_order: the pins of {name} do not face the middle of the top")
        placement = f"{BLOCK_ORIENTATIONS[orientation]} ({orientation})"
        lines.append(f"  {name:<16} {placement:<12} {x / units:9.3f} {y / units:9.3f}   {sides.pop()}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top-def", help="top DEF whose instances of the block are checked")
    args = parser.parse_args()

    design, units, die, pins, _ = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    rows = signal_rows(pins, die, units)
    sources = args.def_file + (f" and {args.top_def}" if args.top_def else "")
    text = [f"# Generated by scripts/pin_order.py from {sources}",
            f"# {design}, {width / units:.3f} x {height / units:.3f} um, pin centres in um from the lower left corner",
            "# Pins run from south to north along the west and east edges, and from west to east along the",
            "# south and north edges."]
    columns = "# edge   order  pin                       direction  layer  x          y"

    if args.top_def:
        top_design, top_units, top_die, _, instances = read_def(args.top_def, design)
        if top_units != units or not instances:
            sys.exit(f"pin_order: {args.top_def} has no instance of {design} in the same units")
        placements = check_instances(rows, width, instances, top_die, units)
        text += ["# Coordinates are the block's own. A copy placed MY has each west pin on its east edge,",
                 "# in the same south-to-north order.",
                 "#",
                 f"# Instances in {top_design}, checked against its COMPONENTS",
                 "# instance         orientation     x (um)    y (um)   pin edge"]
        text += ["#" + line[1:] for line in placements]
        columns = "# R0     MY     order  pin                       direction  layer  x          y"

    text += ["#", f"# Signal pins, {len(rows)}", columns]
    counts = {}
    for edge, _, name, direction, layer, x, y in rows:
        counts[edge] = counts.get(edge, 0) + 1
        prefix = f"  {edge:<6} {MIRRORED_EDGE[edge]:<6}" if args.top_def else f"  {edge:<6}"
        text.append(f"{prefix} {counts[edge]:5d}  {name:<25} {direction:<10} {layer:<6} {x:<10.3f} {y:.3f}")
    text += ["#"] + supply_lines(pins, die)

    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    checked = f", {len(instances)} instances agree" if args.top_def else ""
    print(f"pin_order: {design} {len(rows)} signal pins ({summary}){checked}")


if __name__ == "__main__":
    main()
