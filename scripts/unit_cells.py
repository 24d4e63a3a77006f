#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : cell count per unit of a hierarchical netlist
# ---------------------------------------------------------------------------
import re
import sys
from collections import defaultdict
from functools import lru_cache

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    children = defaultdict(list)
    leaves = defaultdict(int)
    modules = set()
    current = None
    for line in open(path):
        if line.startswith("module "):
            current = re.split(r"[\s(]", line.split()[1])[0]
            modules.add(current)
            continue
        if current is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            children[current].append(match.group(1))
    for module in list(children):
        kept = []
        for cell in children[module]:
            if cell in modules:
                kept.append(cell)
            else:
                leaves[module] += 1
        children[module] = kept
    return modules, children, leaves


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    modules, children, leaves = read_netlist(netlist)
    if top not in modules:
        print(f"module {top} not found in {netlist}", file=sys.stderr)
        return 1

    @lru_cache(maxsize=None)
    def total(module):
        return leaves[module] + sum(total(child) for child in children[module])

    units = defaultdict(lambda: [0, 0])
    for child in children[top]:
        units[child][0] += 1
        units[child][1] += total(child)

    print(f"{'unit':<28}{'copies':>8}{'cells':>10}")
    for module, (copies, cells) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{module:<28}{copies:>8}{cells:>10}")
    print(f"{'(glue at ' + top + ')':<28}{'':>8}{leaves[top]:>10}")
    print(f"{'total':<28}{'':>8}{total(top):>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
