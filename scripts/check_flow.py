#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flow.py : slack, constraints and faults of a level's last stage
# ---------------------------------------------------------------------------
import glob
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
    source = stage

    # Where the final stage also reports each corner in a session of its
    # own, as sign-off times it, slack is read from those reports.
    corner_reports = [os.path.join(build_dir, f"{stage}_{corner}.rpt") for corner in ("slow", "fast")]
    if all(os.path.exists(path) for path in corner_reports):
        slow, fast = (open(path).read() for path in corner_reports)
        setup = figure(slow, r"^wns max (\S+)")
        total = figure(slow, r"^tns max (\S+)")
        holds = [figure(slow, r"^worst slack min (\S+)"), figure(fast, r"^worst slack min (\S+)")]
        hold = None if None in holds else min(holds)
        source = f"{stage}, one corner a session"
    for name, value, detail in [("setup slack", setup, f"WNS {setup} ps, TNS {total} ps"),
                                ("hold slack", hold, f"worst {hold} ps")]:
        ok = value is not None and value >= 0.0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20}  {source}: {detail}")

    counts = [("unconstrained", r"^unconstrained endpoints (\d+)", "endpoints without a timing check"),
              ("constraint gaps", r"^constraint warnings (\d+)", "warnings of the constraint check"),
              ("placement faults", r"^placement faults (\d+)", "illegal cells or macros")]
    if stage == "6_final":
        counts += [("wiring faults", r"^wiring faults (\d+)", "opens by metal"),
                   ("supply faults", r"^supply faults (\d+)", "supply nets not connected")]
    for name, pattern, detail in counts:
        value = figure(text, pattern)
        ok = value == 0
        failures += not ok
        shown = "no figure in the report" if value is None else f"{value:.0f} {detail}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20}  {stage}: {shown}")

    # Constraints that match nothing, in every stage log written so far
    unmatched = []
    for log in sorted(glob.glob(os.path.join(build_dir, "[1-6]_*.log"))):
        for line in open(log, errors="replace"):
            if re.match(r"\[WARNING STA-\d+\] .*(not found|does nothing)", line):
                unmatched.append(f"{os.path.basename(log)}: {line.strip()}")
    failures += bool(unmatched)
    print(f"{'FAIL' if unmatched else 'PASS'}  {'unmatched constraints':<20}  {len(unmatched)} in the stage logs")
    for line in unmatched[:10]:
        print(f"      {line}")

    # The router's last run: the top's ECO stage routes again after detailed
    # routing, when it has taken cells off.
    drc = os.path.join(build_dir, "5_2_route_drc.rpt")
    eco_drc = os.path.join(build_dir, "5_3_eco_drc.rpt")
    eco_log = os.path.join(build_dir, "5_3_eco.log")
    if os.path.exists(eco_log) and os.path.exists(eco_drc) \
            and os.path.getmtime(eco_drc) >= os.path.getmtime(drc):
        drc = eco_drc
    if stage in ("5_2_route", "6_final") or os.path.exists(drc):
        count = open(drc).read().count("violation type:") if os.path.exists(drc) else None
        ok = count == 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {'router violations':<20}  {count} left by "
              f"{os.path.basename(drc).replace('_drc.rpt', '')}")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
