#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py : a level's SDC for one mode, standing alone
# ---------------------------------------------------------------------------
"""Writes the hand-off copy of a level's SDC for one mode. The project's SDC
takes each port budget's reference from procedures that measure the routed
clock tree. This copy names the reference pin that they chose in the
sign-off run's timing of the slow corner, reads no other file, and gives in
comments the mean arrival that the sign-off run measured at each corner and
the reference pin's early and late arrival there.

With --chosen it only writes the slow corner's reference pins, one clock a
line, for flow/handoff_sdc.tcl to measure. The arrivals come from one file
a corner, as that script writes them: clock, pin, mean, early, late, in ps,
and where the timer reaches the chosen pin only with the mode's case
analysis lifted, the stand-in pin and its early and late arrival. The
delays that count from such a pin then count from the stand-in, each moved
by the slow corner's difference of the two pins' arrivals."""
import argparse
import re
import sys

SET_REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(-?[0-9.]+)(.*)$")
SOURCE = re.compile(r"^\s*source\s+\S+")
PROCEDURES = ("at_mean_arrival", "mean_clock_arrival")


CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def signoff_references(folder):
    """{corner: {clock: (pin, mean ps)}} from the sign-off run's timing tables"""
    found = {}
    for corner, tag in CORNERS:
        path = f"{folder}/{tag}/sta.tsv"
        try:
            lines = open(path).read().split("\n")
        except OSError:
            sys.exit(f"handoff_sdc: no sign-off timing table {path}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] != "reference":
                continue
            if len(fields) != 4:
                sys.exit(f"handoff_sdc: {path}:{number}: unread reference line")
            try:
                found.setdefault(corner, {})[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
            except ValueError:
                sys.exit(f"handoff_sdc: {path}:{number}: the mean is not a number")
        if corner not in found:
            sys.exit(f"handoff_sdc: {path} names no reference pin")
    return found


def read_arrivals(path):
    """{clock: (pin, mean, early, late, stand-in or None, early, late)}"""
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (5, 8):
            sys.exit(f"handoff_sdc: {path}:{number}: expected clock, pin, mean, early and late,"
                     " and a stand-in pin with its early and late")
        try:
            stand_in = (fields[5], float(fields[6]), float(fields[7])) if len(fields) == 8 else (None, 0.0, 0.0)
            found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4])) + stand_in
        except ValueError:
            sys.exit(f"handoff_sdc: {path}:{number}: an arrival is not a number")
    if not found:
        sys.exit(f"handoff_sdc: {path} holds no arrival")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the project's SDC of the level and mode")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder of the mode")
    parser.add_argument("--chosen", help="write the slow corner's reference pins here and stop")
    parser.add_argument("--arrivals", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--database", help="what the arrivals were measured on")
    parser.add_argument("--commit")
    args = parser.parse_args()

    signoff = signoff_references(args.signoff)
    if args.chosen:
        with open(args.chosen, "w") as out:
            for clock, (pin, _) in sorted(signoff["slow"].items()):
                out.write(f"{clock}\t{pin}\n")
        return
    if not (args.output and args.database and args.commit):
        sys.exit("handoff_sdc: give the output, --database and --commit")
    arrivals = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"handoff_sdc: '{item}' is not CORNER=FILE")
        arrivals[corner] = read_arrivals(path)
    for corner, _ in CORNERS:
        if corner not in arrivals:
            sys.exit(f"handoff_sdc: no {corner} arrivals")

    lines = open(args.source).read().split("\n")
    variables = {}
    written = []
    stand_ins = []
    for number, line in enumerate(lines, 1):
        if SOURCE.match(line):
            written.append("# The clock references that the project's SDC procedures compute are")
            written.append("# written out below, so this file reads no other file.")
            continue
        match = SET_REFERENCE.match(line.strip())
        if match:
            variable, clock = match.groups()
            if clock not in signoff["slow"]:
                sys.exit(f"handoff_sdc: the sign-off run names no reference pin of {clock}")
            pin = signoff["slow"][clock][0]
            stand_in = arrivals["slow"][clock][4] if clock in arrivals["slow"] else None
            shift = None
            if stand_in:
                _, _, early, late, _, stand_in_early, stand_in_late = arrivals["slow"][clock]
                shift = (early - stand_in_early, late - stand_in_late)
            variables[variable] = (clock, pin, stand_in, shift)
            written.append(f"# {variable}: the budgets below count from the clock pin of the register")
            written.append(f"# nearest the mean arrival of {clock}, as the sign-off run chose it at the")
            written.append("# slow corner. The mean counts each register midway between its early and")
            written.append("# late arrival, and is the sign-off run's at each corner; the reference")
            written.append(f"# pin's arrivals were measured on {args.database}")
            written.append(f"# (commit {args.commit}), one corner a session. In ps:")
            written.append("#   corner      mean  reference pin, early:late  pin nearest the mean there")
            for corner, _ in CORNERS:
                if clock not in signoff[corner] or clock not in arrivals[corner]:
                    sys.exit(f"handoff_sdc: no {corner} reference of {clock}")
                nearest, mean = signoff[corner][clock]
                measured_pin, _, early, late, measured_stand_in, stand_in_early, stand_in_late = arrivals[corner][clock]
                if measured_pin != pin or measured_stand_in != stand_in:
                    sys.exit(f"handoff_sdc: the {corner} arrivals are of {measured_pin} and"
                             f" {measured_stand_in}, not {pin} and {stand_in}")
                shown = "the reference pin" if nearest == pin else nearest
                arrival = f"{early:.2f}:{late:.2f}"
                written.append(f"#   {corner:8s} {mean:8.2f}  {arrival:>25s}  {shown}")
                if stand_in:
                    stand_ins.append(f"#   {corner:8s} {stand_in_early:8.2f}:{stand_in_late:.2f}"
                                     f"  {early - stand_in_early:+7.2f}:{late - stand_in_late:+.2f}")
            written.append(f"# Reference pin: {pin}")
            if stand_in:
                written.append("# A timer that propagates no clock edge through a clock gate whose test")
                written.append("# enable this mode holds at 1 does not reach that pin, so the delays")
                written.append(f"# count from {stand_in}, the pin that such a")
                written.append("# timer reaches nearest to it, each moved by the slow corner's difference")
                written.append("# of the two pins' arrivals (early for every -min delay and late for")
                written.append("# every -max delay). The stand-in's arrival and the")
                written.append("# difference at each corner, in ps:")
                written.extend(stand_ins)
                stand_ins.clear()
            written.append("# A timer without -reference_pin may instead time these ports with -clock")
            written.append(f"# {clock} alone and that corner's mean above added to each delay.")
            continue
        for procedure in PROCEDURES:
            if procedure in line and not line.lstrip().startswith("#"):
                sys.exit(f"handoff_sdc: {args.source}:{number}: {procedure} is used other than in"
                         f" 'set VAR [{procedure} CLOCK]'")

        def expand(found):
            variable = found.group(1)
            if variable not in variables:
                sys.exit(f"handoff_sdc: {args.source}:{number}: ${variable} is no clock reference")
            clock, pin, stand_in, _ = variables[variable]
            return f"-clock {clock} -reference_pin [get_pins {{{stand_in or pin}}}]"

        delay = DELAY.match(line)
        if delay and delay.group(4) in variables and variables[delay.group(4)][2]:
            indent, command, gap, variable, gap2, bound, gap3, value, rest = delay.groups()
            early, late = variables[variable][3]
            # The timer takes the reference pin's late arrival for every -max
            # delay and its early arrival for every -min delay, outputs included.
            moved = {("set_input_delay", "max"): late, ("set_input_delay", "min"): early,
                     ("set_output_delay", "max"): -late, ("set_output_delay", "min"): -early}
            value = f"{float(value) + moved[(command, bound)]:.2f}"
            line = f"{indent}{command}{gap}{{*}}${variable}{gap2}-{bound}{gap3}{value}{rest}"
        elif not line.lstrip().startswith("#"):
            for variable in re.findall(r"\{\*\}\$(\w+)", line):
                if variable in variables and variables[variable][2]:
                    sys.exit(f"handoff_sdc: {args.source}:{number}: a delay from a stand-in pin"
                             f" must read 'set_input_delay|set_output_delay {{*}}${variable} -max|-min VALUE ...'")

        if not line.lstrip().startswith("#"):
            line = re.sub(r"\{\*\}\$(\w+)", expand, line)
            if "{*}" in line:
                sys.exit(f"handoff_sdc: {args.source}:{number}: an expansion is left in '{line.strip()}'")
        written.append(line)

    if not variables:
        sys.exit(f"handoff_sdc: {args.source} takes no clock reference")

    # Variables that hold port lists stay as the project's SDC sets them;
    # only the clock references are replaced.
    header = [
        "# ---------------------------------------------------------------------------",
        f"# Generated by scripts/handoff_sdc.py from {args.source}; do not edit.",
        "# ---------------------------------------------------------------------------",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(header + written))
    names = ", ".join(f"{clock} {stand_in or pin}" for clock, pin, stand_in, _ in variables.values())
    print(f"handoff: {args.output} written, references {names}")


if __name__ == "__main__":
    main()
