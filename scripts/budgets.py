#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# budgets.py : port budgets of a level from its SDC files
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

from pin_order import read_def

INTERFACES = (("ingest_", "ingest"), ("dfi_", "dfi"), ("apb_", "apb"), ("scan_", "scan"),
              ("lane_", "datapath"), ("bank_", "datapath"), ("ctl_", "control"),
              ("clk", "clock"), ("pclk", "clock"), ("rst_n", "reset"), ("presetn", "reset"))


def commands(path):
    found = []
    current = ""
    depth = 0
    for line in open(path):
        if not current and line.strip().startswith("#"):
            continue
        current += line
        depth += sum(line.count(c) for c in "{[") - sum(line.count(c) for c in "}]")
        if depth == 0 and current.strip():
            found.append(" ".join(current.split()))
            current = ""
    if current.strip():
        sys.exit(f"budgets: {path} ends inside a command")
    return found


def words(command):
    found = []
    word = ""
    depth = 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char == " " and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if word:
        found.append(word)
    return found


def unbrace(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return word


class Mode:
    def __init__(self, name, path, ports):
        self.name = name
        self.path = path
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.constants = {}
        self.delays = {}
        self.bounds = {}
        for command in commands(path):
            self.run(words(command))

    def select(self, word):
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if not isinstance(value, list):
                sys.exit(f"budgets: {self.path}: {word} is not a list of ports")
            return value
        inner = word[1:-1].split(None, 1) if word.startswith("[") else []
        if not inner:
            sys.exit(f"budgets: {self.path}: cannot read the ports of {word}")
        if inner[0] == "all_inputs":
            return [name for name, direction in self.ports.items() if direction == "input"]
        if inner[0] == "all_outputs":
            return [name for name, direction in self.ports.items() if direction == "output"]
        if inner[0] != "get_ports":
            return []
        selected = []
        for pattern in unbrace(inner[1]).split():
            # Brackets are bus indices here, not character classes
            regex = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))
            matches = [name for name in self.ports if regex.fullmatch(name)]
            if not matches:
                sys.exit(f"budgets: {self.path}: no port matches {pattern}")
            selected += [name for name in matches if name not in selected]
        return selected

    def run(self, command):
        name, arguments = command[0], command[1:]
        if name == "set" and len(arguments) == 2:
            value = arguments[1]
            if value.startswith("[at_mean_arrival"):
                self.variables[arguments[0]] = ("mean", value[1:-1].split()[1])
            elif value.startswith("[get_ports") or value.startswith("[all_"):
                self.variables[arguments[0]] = self.select(value)
        elif name == "create_clock":
            clock = arguments[arguments.index("-name") + 1]
            period = float(arguments[arguments.index("-period") + 1])
            for port in self.select(arguments[-1]):
                self.clocks[port] = (clock, period)
        elif name == "set_case_analysis":
            for port in self.select(arguments[1]):
                self.constants[port] = arguments[0]
        elif name in ("set_input_delay", "set_output_delay"):
            self.delay(arguments)
        elif name == "set_max_delay" and "-from" in arguments:
            for port in self.select(arguments[arguments.index("-from") + 1]):
                self.bounds[port] = float(arguments[0])

    def delay(self, arguments):
        clock = reference = side = value = None
        ports = []
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word.startswith("{*}$"):
                reference, clock = self.variables[word[4:]]
            elif word == "-clock":
                index += 1
                clock, reference = arguments[index], "pin"
            elif word in ("-max", "-min"):
                side = word[1:]
                index += 1
                value = float(arguments[index])
            else:
                ports = self.select(word)
            index += 1
        if clock is None or side is None:
            sys.exit(f"budgets: {self.path}: a port delay without clock or side")
        for port in ports:
            self.delays.setdefault(port, {})[side] = (clock, reference, value)

    def period(self, clock):
        for name, period in self.clocks.values():
            if name == clock:
                return period
        sys.exit(f"budgets: {self.path}: no clock {clock}")

    def row(self, port):
        if port in self.clocks:
            clock, period = self.clocks[port]
            return [clock, "source", "-", "-", "-", f"clock, period {period:g} ps"]
        if port in self.constants:
            return ["-", "-", "-", "-", "-", f"held at {self.constants[port]}"]
        if port in self.delays:
            sides = self.delays[port]
            if set(sides) != {"max", "min"}:
                sys.exit(f"budgets: {self.path}: {port} has a {' '.join(sides)} delay only")
            clock, reference, late = sides["max"]
            early = sides["min"][2]
            inside = self.period(clock) - late
            return [clock, reference, f"{late:g}", f"{early:g}", f"{inside:g}", ""]
        if port in self.bounds:
            bound = self.bounds[port]
            return ["-", "-", "-", "-", "-", f"max delay {bound:g} ps from the port, no hold check"]
        return None


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def port_order(port):
    return [interface(port)] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF whose PINS give the ports")
    parser.add_argument("output")
    parser.add_argument("sdc", nargs="+", help="SDC files named LEVEL.MODE.sdc")
    parser.add_argument("--outside", default="outside", help="name of the share outside the block")
    parser.add_argument("--inside", default="inside", help="name of the share inside the block")
    args = parser.parse_args()

    design, _, _, pins, _ = read_def(args.def_file)
    ports = {pin.name: pin.direction.lower() for pin in pins if pin.use not in ("POWER", "GROUND")}
    modes = [Mode(os.path.basename(path).split(".")[-2], path, ports) for path in args.sdc]

    text = [f"# Generated by scripts/budgets.py from {', '.join(args.sdc)} and the pins of {args.def_file}",
            f"# {design} port budgets in ps. The {args.outside} share is the port's external delay (max and min),",
            f"# and the {args.inside} share is the clock period less the max. A mean reference counts from",
            "# the mean register clock arrival of the clock, a pin reference from the clock pin.",
            "#",
            f"# {'mode':<6} {'interface':<9} {'port':<22} {'direction':<9} {'clock':<5} {'reference':<9} "
            f"{args.outside + ' max':>11} {args.outside + ' min':>11} {args.inside:>9}  note"]
    missing = []
    for mode in modes:
        for port in sorted(ports, key=port_order):
            row = mode.row(port)
            if row is None:
                missing.append(f"{port} ({mode.name})")
                continue
            clock, reference, late, early, inside, note = row
            text.append(f"  {mode.name:<6} {interface(port):<9} {port:<22} {ports[port]:<9} {clock:<5} "
                        f"{reference:<9} {late:>11} {early:>11} {inside:>9}  {note}".rstrip())
    if missing:
        sys.exit(f"budgets: no budget for {', '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))

    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    for mode in modes:
        shares = sorted({(interface(port), mode.delays[port]["max"][2], mode.delays[port]["max"][1])
                         for port in mode.delays})
        listed = ", ".join(f"{name} {late:g} ({reference})" for name, late, reference in shares)
        print(f"budgets: {design} {mode.name}: {len(ports)} ports, {listed}")


if __name__ == "__main__":
    main()
