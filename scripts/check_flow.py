#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flow.py : router violations and slack of a level's last stage
# ---------------------------------------------------------------------------
import os
import re
import sys

STAGES = ["6_final", "5_2_route", "5_1_grt", "4_cts", "3_place"]


def figure(text, pattern):
    match = re.search(pattern, text, re.M)
    return float(match.group(1)) if match else None


def main():
    level, build_dir = sys.argv[1], sys.argv[2]
    failures = 0

    stage = next((s for s in STAGES if os.path.exists(os.path.join(build_dir, s + ".rpt"))), None)
    if stage is None:
        print(f"FAIL  stage report          no stage report of {level} in {build_dir}")
        return 1
    text = open(os.path.join(build_dir, stage + ".rpt")).read()
    setup = figure(text, r"^wns max (\S+)")
    total = figure(text, r"^tns max (\S+)")
    hold = figure(text, r"^worst slack min (\S+)")
    for name, value, detail in [("setup slack", setup, f"WNS {setup} ps, TNS {total} ps"),
                                ("hold slack", hold, f"worst {hold} ps")]:
        ok = value is not None and value >= 0.0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20}  {stage}: {detail}")

    drc = os.path.join(build_dir, "5_2_route_drc.rpt")
    if stage in ("5_2_route", "6_final") or os.path.exists(drc):
        count = open(drc).read().count("violation type:") if os.path.exists(drc) else None
        ok = count == 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {'router violations':<20}  {count} left by detailed routing")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
