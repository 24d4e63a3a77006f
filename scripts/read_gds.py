#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_gds.py : hand-off GDS read back in KLayout
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def fail(level, detail):
    print(f"readback: {level} gds FAIL {detail}")
    sys.exit(1)


def read(level, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(level, f"({str(error).splitlines()[0]})")
    return layout


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(), re.MULTILINE)
    if not match:
        sys.exit(f"read_gds: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the outline must match")
    parser.add_argument("--block", help="block cell placed in the level")
    parser.add_argument("--block-gds", help="the block's own GDS, which the placed cell must match")
    args = parser.parse_args()

    layout = read(args.level, args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        fail(args.level, f"top cells {tops}, not {args.level}")
    top = layout.cell(args.level)

    # Pins and straps may reach up to half a pin width past the outline.
    width, height = lef_size(args.lef)
    box = top.dbbox()
    gaps = (box.left, box.bottom, box.right - width, box.top - height)
    if max(abs(gap) for gap in gaps) > 0.2:
        fail(args.level, f"outline {box} against the abstract's {width} x {height} um")
    detail = f"{args.gds.split('/')[-1]}, top cell {args.level}, {box.width():.3f} x {box.height():.3f} um, " \
             f"{top.child_instances()} instances"

    if args.block:
        block = layout.cell(args.block)
        if block is None:
            fail(args.level, f"no cell {args.block}")
        placed = [inst for inst in top.each_inst() if inst.cell.name == args.block]
        if not placed or block.is_empty():
            fail(args.level, f"{len(placed)} instances of {args.block}, empty {block.is_empty()}")
        own_layout = read(args.level, args.block_gds)
        own = own_layout.cell(args.block)
        if own is None:
            fail(args.level, f"no cell {args.block} in {args.block_gds}")
        found = (block.dbbox(), block.child_instances(), own_shapes(layout, block))
        expected = (own.dbbox(), own.child_instances(), own_shapes(own_layout, own))
        if found != expected:
            fail(args.level, f"{args.block} holds {found[1]} instances and {found[2]} shapes, "
                             f"its own GDS {expected[1]} and {expected[2]}")
        mirrored = sum(1 for inst in placed if inst.dcplx_trans.is_mirror())
        detail += f", {len(placed)} of {args.block} ({len(placed) - mirrored} R0, {mirrored} mirrored), " \
                  f"each equal to its own GDS with {found[1]} instances and {found[2]} shapes"

    print(f"readback: {args.level} gds PASS {detail}")


if __name__ == "__main__":
    main()
