#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py : writes the top's bump feed points
# ---------------------------------------------------------------------------
"""Rewrite the feed-point block of a top's sign-off configuration.

Each bump is a 16 um pad. It is modelled by the crossings of its rail's M9
and M8 straps under the pad, which lie on the mesh of flow/chert_ldec.pdn.tcl.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Feed points, written by scripts/bump_sources.py"
END = "# End of feed points"

# Die and mesh, as in flow/chert_ldec.tcl
DIE_WIDTH = 312.228
DIE_HEIGHT = 383.40
MESH_PITCH = 5.0
BUMP_PITCH = 45.0
PAD_SIZE = 16.0

# Bump centres of the first column and row of each rail, on a crossing of
# that rail's M9 and M8 straps
BUMPS = {
    "VDD": (11.25, 32.5),
    "VSS": (33.75, 35.0),
}


def strap_centres(first, low, high):
    """Centres of one rail's straps, every MESH_PITCH, inside [low, high]."""
    start = first - MESH_PITCH * int((first - low) // MESH_PITCH)
    centres = []
    position = start
    while position <= high + 1e-9:
        if position >= low - 1e-9:
            centres.append(round(position, 3))
        position += MESH_PITCH
    return centres


def feed_points(rail, die_width=DIE_WIDTH, die_height=DIE_HEIGHT):
    x_first, y_first = BUMPS[rail]
    half = PAD_SIZE / 2
    lines = []
    x_bump = x_first
    while x_bump + half <= die_width:
        y_bump = y_first
        while y_bump + half <= die_height:
            points = [
                f'["M9", {x:.2f}, {y:.2f}]'
                for x in strap_centres(x_bump, x_bump - half, x_bump + half)
                for y in strap_centres(y_bump, y_bump - half, y_bump + half)
            ]
            lines.append("  " + ", ".join(points) + ",")
            y_bump += BUMP_PITCH
        x_bump += BUMP_PITCH
    return lines


def die_of(def_path):
    """Die width and height in um from a DEF's DIEAREA."""
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    return (numbers[2] - numbers[0]) / dbu, (numbers[3] - numbers[1]) / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="chert_ldec", help="top whose configuration is rewritten")
    parser.add_argument("--die-def", help="DEF whose DIEAREA gives the die (default: the 160-lane die)")
    args = parser.parse_args()
    toml = Path(f"signoff/{args.level}.toml")
    die = die_of(args.die_def) if args.die_def else (DIE_WIDTH, DIE_HEIGHT)

    text = toml.read_text()
    block = [BEGIN]
    for rail in BUMPS:
        block.append(f"sources.{rail} = [")
        block.extend(feed_points(rail, *die))
        block.append("]")
    block.append(END)
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"bump_sources: no feed-point block in {toml}")
    toml.write_text(pattern.sub(lambda _: "\n".join(block), text))
    count = sum(len(feed_points(rail, *die)) for rail in BUMPS)
    print(f"bump_sources: {count} bumps on a die of {die[0]:.3f} x {die[1]:.3f} um written to {toml}")


if __name__ == "__main__":
    main()
