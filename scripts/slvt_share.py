#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : SLVT share of the cells in a placed DEF
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
STAGES = ["6_final", "5_2_route", "4_cts", "3_place"]
LEVELS = ["ldec_partition", "chert_ldec"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    """Standard cells by threshold voltage; taps, fillers, decaps and macros are left out."""
    counts = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) < 3 or words[0] != "-":
                continue
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", words[2])
            if vt and not words[2].startswith(PHYSICAL):
                counts[vt.group(1)] += 1
    return counts


def latest_def(level):
    for stage in STAGES:
        path = f"build/{level}/{stage}.def"
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_files", nargs="*", help="default: the latest stage of each level")
    parser.add_argument("--levels", nargs="+", default=LEVELS, help="levels whose latest stage is read")
    args = parser.parse_args()

    levels = args.levels
    paths = args.def_files or [latest_def(level) for level in levels]
    failed = False
    print(f"{'DEF':<44} {'cells':>6} {'RVT':>6} {'LVT':>6} {'SLVT':>6}  SLVT share")
    for level, path in zip(args.def_files or levels, paths):
        if path is None:
            print(f"{level}: no placed DEF")
            failed = True
            continue
        counts = count_cells(path)
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 100.0
        failed |= total == 0 or share > LIMIT_PCT
        print(f"{path:<44} {total:>6} {counts['R']:>6} {counts['L']:>6} {counts['SL']:>6}  {share:>9.1f}%")
    if failed:
        print(f"FAIL: slvt_share above {LIMIT_PCT:.0f}% of the cells, or a DEF without cells")
        return 1
    print(f"PASS: slvt_share at most {LIMIT_PCT:.0f}% of the cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
