#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_xcheck.py : four-state check of control outputs after reset
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import Counter

import simulate

HARNESS = "tests/checks/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--design", default="design.json", help="design description of the top")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a copy in place of one RTL file")
    args = parser.parse_args()

    # The harness instantiates the top that the configuration header names,
    # which must be the description's own top
    design = json.load(open(args.design))
    headers = [os.path.join(folder, "chert_config.svh") for folder in design.get("inc") or []]
    named = [m.group(1) for h in headers if os.path.exists(h)
             for m in re.finditer(r"^`define\s+CHERT_TOP\s+(\w+)", open(h).read(), re.M)]
    if named != [design["top"]]:
        print(f"FAIL: the configuration header of {args.design} names the top {named or 'nowhere'}, "
              f"not {design['top']}")
        return 1

    files = simulate.design_files(args.design, swaps=args.swap) + [HARNESS]
    code, output, log_path = simulate.run(simulate.simulator_command(args.simulator),
                                          files, TOP, args.work, includes=simulate.include_args(args.design))

    # Results
    for line in output.splitlines():
        if line.startswith("XCHECK PHASE"):
            print(line)
    outputs = Counter(m.group(1) for m in re.finditer(r"^XCHECK FAIL \S+ ns (\S+)", output, re.M))
    for name, count in sorted(outputs.items()):
        print(f"unknown: {name} ({count} of the first reports)")
    summary = re.search(r"^XCHECK SUMMARY core_samples=(\d+) apb_samples=(\d+) failures=(\d+)",
                        output, re.M)
    if not summary:
        print(f"FAIL: the simulation gave no summary (exit {code}), see {log_path}")
        return 1
    core, apb, failures = (int(g) for g in summary.groups())
    print(f"{core} clk and {apb} pclk cycles checked, {failures} unknown samples")
    if failures or code != 0 or core < 500 or apb < 50:
        print(f"FAIL: reset_xcheck (exit {code}), see {log_path}")
        return 1
    print("PASS: reset_xcheck")
    return 0


if __name__ == "__main__":
    sys.exit(main())
