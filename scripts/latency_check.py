#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_check.py : column address to lane input latency per partition
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import simulate

HARNESS = "tests/checks/latency_check_tb.sv"
TOP = "latency_check_tb"
LIMIT_CYCLES = 10
PLANNED_CYCLES = 7


def describe(delay):
    return {-1: "not seen", -2: "ambiguous"}.get(delay, str(delay))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a copy in place of one RTL file")
    args = parser.parse_args()

    files = simulate.design_files(swaps=args.swap) + [HARNESS]
    code, output, log_path = simulate.run(simulate.simulator_command(args.simulator),
                                          files, TOP, args.work)

    issues = re.search(r"^LATENCY ISSUES (\d+)", output, re.M)
    rows = {int(p): (int(port), int(lane)) for p, port, lane in
            re.findall(r"^LATENCY PARTITION (\d) port (-?\d+) lane (-?\d+)", output, re.M)}
    if code != 0 or not issues or sorted(rows) != [0, 1, 2, 3]:
        print(f"FAIL: the measurement did not complete (exit {code}), see {log_path}")
        return 1

    # Results
    print(f"{issues.group(1)} first-layer issues measured")
    print("instance        port register  lane input register")
    for p, (port, lane) in sorted(rows.items()):
        print(f"u_partition_{p}   {describe(port):>13}  {describe(lane):>19}")
    lanes = {lane for _, lane in rows.values()}
    worst = max(lanes)
    if min(lanes) < 0 or len(lanes) != 1 or worst > LIMIT_CYCLES:
        print(f"FAIL: latency_check needs one figure of at most {LIMIT_CYCLES} cycles in all instances")
        return 1
    note = "" if worst == PLANNED_CYCLES else f" (the plan has {PLANNED_CYCLES})"
    print(f"PASS: latency_check {worst} cycles in every instance{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
