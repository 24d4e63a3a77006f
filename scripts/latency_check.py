#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_check.py : column latency in the bench's workload run
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import simulate

BINDS = "tests/checks/column_latency_binds.sv"
TOP = "chert_ldec_tb"
WORKLOAD_RUN = 0
LIMIT_CYCLES = 10
PLANNED_CYCLES = 7
PARTITIONS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--design", default="design.json", help="design description of the top")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a copy in place of one RTL file")
    args = parser.parse_args()

    plusargs = simulate.bench_plusargs(args.design, run_index=WORKLOAD_RUN)
    if "+test=workload" not in plusargs:
        print(f"FAIL: the bench's run {WORKLOAD_RUN} is not the workload run ({' '.join(plusargs)})")
        return 1
    files = simulate.design_files(args.design, swaps=args.swap) + simulate.bench_files(args.design) + [BINDS]
    code, output, log_path = simulate.run(simulate.simulator_command(args.simulator), files, TOP,
                                          args.work, plusargs=plusargs,
                                          includes=simulate.include_args(args.design))

    # Figures and verdict of the run
    figures = {name: int(value) for name, value in
               re.findall(r"^FIGURE column_latency_(\w+) (-?\d+)$", output, re.M)}
    counts = re.search(r"^column latency: (\d+) phase-1 columns issued, matched (\d+) (\d+) (\d+) (\d+)",
                       output, re.M)
    lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
    names = [f"p{p}" for p in range(PARTITIONS)] + ["max", "spread"]
    if not counts or any(name not in figures for name in names):
        print(f"FAIL: the workload run printed no complete latency figures (exit {code}), see {log_path}")
        for line in lines[:10]:
            print(line)
        return 1

    issued = int(counts.group(1))
    matched = [int(counts.group(2 + p)) for p in range(PARTITIONS)]
    print(f"{issued} phase-1 columns issued in the workload run")
    print("instance        columns matched  worst latency")
    for p in range(PARTITIONS):
        print(f"u_partition_{p}   {matched[p]:>15}  {figures[f'p{p}']:>13}")
    print(f"worst {figures['max']} cycles, spread {figures['spread']}")

    problems = []
    if issued == 0 or any(count != issued for count in matched):
        problems.append("not every issued column was matched in every instance")
    if figures["max"] > LIMIT_CYCLES:
        problems.append(f"latency {figures['max']} cycles over the limit of {LIMIT_CYCLES}")
    if figures["spread"] != 0:
        problems.append(f"spread of {figures['spread']} cycles between the instances")
    if max(figures[f"p{p}"] for p in range(PARTITIONS)) != figures["max"]:
        problems.append("the worst figure does not agree with the instances' figures")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"the workload run did not pass ({lines[-1] if lines else 'no verdict'})")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    note = "" if figures["max"] == PLANNED_CYCLES else f" (the plan has {PLANNED_CYCLES})"
    print(f"PASS: latency_check {figures['max']} cycles in every instance{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
