#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_compare.py : port group slacks of the hand-off SDC against sign-off
# ---------------------------------------------------------------------------
"""Compares the worst setup and hold slack of each port group, as the
read-back of a hand-off SDC timed it, with the sign-off run's timing of the
same level, mode and corner. A path counts for a group when it starts at
one of the group's input ports or ends at one of its output ports; both
sides list the worst path to each endpoint. Every group that either side
times must be on both, within the tolerance.

The read-back rows are: max or min, slack in ps, endpoint, startpoint. The
sign-off rows are its timing table's 'slack' lines: kind, max or min, check,
a flag, slack in ns, endpoint, startpoint."""
import argparse
import sys

from budgets import INTERFACES


def group_of(name):
    if "/" in name:
        return None
    for prefix, group in INTERFACES:
        if name.startswith(prefix):
            return group
    return "other"


def worst(rows):
    found = {}
    for side, slack, endpoint, startpoint in rows:
        for port in (startpoint, endpoint):
            group = group_of(port)
            if group is None:
                continue
            key = (group, side)
            if key not in found or slack < found[key][0]:
                found[key] = (slack, startpoint, endpoint)
    return found


def read_readback(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            sys.exit(f"handoff_compare: {path}:{number}: unread line")
        try:
            rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
        except ValueError:
            sys.exit(f"handoff_compare: {path}:{number}: slack is not a number")
    if not rows:
        sys.exit(f"handoff_compare: {path} holds no path")
    return rows


def read_signoff(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"handoff_compare: {path}:{number}: unread slack line")
        try:
            rows.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
        except ValueError:
            sys.exit(f"handoff_compare: {path}:{number}: slack is not a number")
    if not rows:
        sys.exit(f"handoff_compare: {path} holds no slack line")
    return rows


def read_unclocked(path):
    """Registers that the read-back's timer leaves unclocked behind a clock gate"""
    found = set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[1]:
            sys.exit(f"handoff_compare: {path}:{number}: expected a register and its clock gate")
        found.add(fields[0])
    return found


def touches(row, unclocked):
    """A sign-off path that starts or ends at a pin of an unclocked register"""
    return any(pin.rpartition("/")[0] in unclocked for pin in row[2:4] if "/" in pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--readback", required=True, help="the read-back's worst path to each endpoint")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing table at the same corner")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--unclocked", help="registers that the read-back leaves unclocked, with their gate")
    parser.add_argument("--table", required=True, help="where the comparison is written")
    args = parser.parse_args()

    unclocked = read_unclocked(args.unclocked) if args.unclocked else set()
    signoff_rows = read_signoff(args.signoff)
    kept = [row for row in signoff_rows if not touches(row, unclocked)]
    set_aside = {}
    for row in signoff_rows:
        if touches(row, unclocked):
            for port in row[2:4]:
                group = group_of(port)
                if group:
                    set_aside[group] = set_aside.get(group, 0) + 1
    mine = worst(read_readback(args.readback))
    theirs = worst(kept) if kept else {}
    names = {"max": "setup", "min": "hold"}
    lines = [f"{'group':10s} {'check':6s} {'hand-off ps':>12s} {'sign-off ps':>12s} {'difference':>10s}  worst path (hand-off)"]
    failed = []
    largest = 0.0
    for key in sorted(set(mine) | set(theirs)):
        group, side = key
        if key not in mine or key not in theirs:
            failed.append(f"{group} {names[side]} timed only in the {'sign-off run' if key in theirs else 'read-back'}")
            lines.append(f"{group:10s} {names[side]:6s} {'-' if key not in mine else f'{mine[key][0]:.2f}':>12s}"
                         f" {'-' if key not in theirs else f'{theirs[key][0]:.2f}':>12s}")
            continue
        difference = mine[key][0] - theirs[key][0]
        largest = max(largest, abs(difference))
        lines.append(f"{group:10s} {names[side]:6s} {mine[key][0]:12.2f} {theirs[key][0]:12.2f} {difference:10.2f}"
                     f"  {mine[key][1]} to {mine[key][2]}")
        if abs(difference) > args.tolerance:
            failed.append(f"{group} {names[side]} {difference:+.2f} ps")
    for group, count in sorted(set_aside.items()):
        lines.append(f"{group:10s} set aside: {count} sign-off paths through registers behind a clock gate"
                     " that the read-back's timer leaves unclocked")
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    groups = len(set(mine) | set(theirs))
    if failed:
        print(f"readback: {args.level} slack {args.mode} FAIL against sign-off beyond {args.tolerance:g} ps: "
              + "; ".join(failed))
        return 1
    print(f"readback: {args.level} slack {args.mode} PASS {groups} port group checks within {args.tolerance:g} ps"
          f" of sign-off at SS, largest difference {largest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
