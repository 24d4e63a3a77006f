#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_split.py : static IR drop shares of partition and top
# ---------------------------------------------------------------------------
import argparse
import csv
import glob
import json
import os
import sys

SHARES_PCT = {"partition": 0.8, "top": 2.2}
TOTAL_PCT = 3.0


def worst_from_voltages(folder, supply):
    """Worst drop over the cell pins of every net, power and ground alike."""
    worst = {}
    for path in sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv"))):
        with open(path) as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream) if row.get("Instance")]
        if not volts:
            continue
        power = sum(volts) / len(volts) > supply / 2
        drop = supply - min(volts) if power else max(volts)
        worst[os.path.basename(path).removesuffix(".voltage.csv")] = 100.0 * drop / supply
    return worst


def read_level(reports, level):
    """The drop as a share of the supply at the corner that sign-off analysed."""
    path = os.path.join(reports, level, "report.json")
    if not os.path.exists(path):
        return None, f"no sign-off report ({path})"
    report = json.load(open(path))
    ir = report.get("checks", {}).get("ir")
    # A check's own figures carry their value in a table, the run's are plain.
    figures = {**report.get("figures", {}), **(ir or {}).get("figures", {})}
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in figures.items()}
    share, millivolts = figures.get("ir_drop_pct"), figures.get("ir_drop_mv")
    if ir is None or not share or millivolts is None:
        return None, "the report has no ir figures (the check did not run)"
    supply = millivolts / share / 10.0
    nets = worst_from_voltages(os.path.join(reports, level), supply)
    return {"share": max([share, *nets.values()]), "millivolts": millivolts, "supply": supply,
            "nets": nets, "status": ir.get("status")}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--levels", nargs=2, default=["ldec_partition", "chert_ldec"],
                        metavar=("PARTITION", "TOP"), help="the product's two levels")
    args = parser.parse_args()

    failed = False
    total = 0.0
    print(f"{'level':<19} supply (V)  drop (mV)  drop (%)  limit (%)  per net")
    for level, limit in zip(args.levels, SHARES_PCT.values()):
        result, problem = read_level(args.reports, level)
        if problem:
            print(f"{level:<19} {problem}")
            failed = True
            continue
        nets = ", ".join(f"{net} {share:.2f}%" for net, share in result["nets"].items()) or "no voltage files"
        print(f"{level:<19} {result['supply']:>10.3f}  {result['millivolts']:>9.2f}  {result['share']:>8.2f}"
              f"  {limit:>9.1f}  {nets}")
        failed |= result["share"] > limit
        total += result["share"]
    if failed:
        print("FAIL: ir_split needs both reports and each level within its share")
        return 1
    if total > TOTAL_PCT:
        print(f"FAIL: ir_split total {total:.2f}% above {TOTAL_PCT:.1f}%")
        return 1
    print(f"PASS: ir_split total {total:.2f}% of at most {TOTAL_PCT:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
