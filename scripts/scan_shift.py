#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : shift simulation through every stitched scan chain
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import simulate

KIT_MODELS = sorted(glob.glob(os.path.join(simulate.KIT_CELLS, "asap7sc7p5t_*_RVT_TT_*.v")))
STAGES = ["6_final", "5_2_route", "5_1_grt", "4_cts"]
PARTITION = "ldec_partition"
TOP = "chert_ldec"
PATTERN_MARGIN = 64

# Partition and top of each product, by the partition's or the top's name
PRODUCTS = {
    "ldec_partition": ("ldec_partition", "chert_ldec"),
    "chert_ldec": ("ldec_partition", "chert_ldec"),
    "ldec_partition_l80": ("ldec_partition_l80", "chert_ldec_l80"),
    "chert_ldec_l80": ("ldec_partition_l80", "chert_ldec_l80"),
}

# Outputs that the top holds while scan mode is set (specification, DFI
# pins in scan mode): a deselected DRAM in self-refresh
TOP_HELD = {
    "dfi_cs_n": 1, "dfi_act_n": 1, "dfi_reset_n": 1, "dfi_cke": 0, "dfi_odt": 0,
    "dfi_address": 0, "dfi_bg": 0, "dfi_bank": 0, "dfi_wrdata_en": 0,
    "dfi_wrdata": 0, "dfi_init_start": 0,
}
HELD_OUTPUTS = {"chert_ldec": TOP_HELD, "chert_ldec_l80": TOP_HELD}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return "\\" + name + " "


def port_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# ---------------------------------------------------------------------------
# Cell models and DEF
# ---------------------------------------------------------------------------
def model_name(master):
    """The kit models the RVT cells only; LVT and SLVT share pins and function."""
    return re.sub(r"_(L|SL)$", "_R", master)


def read_cell_ports(paths):
    ports = {}
    module = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.replace(",", " ").replace(";", " ").replace("(", " ").split()
            if words[:1] == ["module"]:
                module = words[1]
                ports[module] = {"input": [], "output": []}
            elif words[:1] in (["input"], ["output"]) and module:
                ports[module][words[0]].extend(words[1:])
    return ports


def def_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(section + " ")
            continue
        if stripped.startswith("END " + section):
            return
        statement += " " + stripped
        if stripped.endswith(";"):
            yield statement.strip()
            statement = ""
    raise ValueError(f"{path} has no complete {section} section")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    for line in open(path):
        if line.startswith("DESIGN "):
            design["name"] = line.split()[1]
            break
    else:
        raise ValueError(f"{path} names no design")
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        design["components"][unescape(words[1])] = words[2]
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if "SPECIAL" in words:
            continue
        direction = words[words.index("DIRECTION") + 1]
        design["pins"][unescape(words[1])] = (direction, unescape(words[words.index("NET") + 1]))
    for statement in def_statements(path, "NETS"):
        head = statement.split(" + ")[0]
        name = unescape(head.split()[1])
        design["nets"][name] = [tuple(unescape(w) for w in pair.split())
                                for pair in re.findall(r"\(\s*([^()]*?)\s*\)", head)]
    return design


def block_ports(design):
    ports = {"input": [], "output": []}
    for name, (direction, _) in design["pins"].items():
        if direction in ("INPUT", "OUTPUT"):
            ports[direction.lower()].append(name)
    return ports


# ---------------------------------------------------------------------------
# Connectivity of one level
# ---------------------------------------------------------------------------
class Level:
    def __init__(self, design, ports, blocks):
        self.design = design
        self.name = design["name"]
        self.blocks = blocks
        self.pin_nets = defaultdict(dict)
        self.driver = {}
        self.port_of_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_of_net[net] = pin
                    continue
                self.pin_nets[inst][pin] = net
                master = design["components"].get(inst, "")
                model = blocks[master].ports if master in blocks else ports.get(model_name(master))
                if model and pin in model["output"]:
                    self.driver[net] = (inst, pin)
        self.ports = block_ports(design)
        self.scan_flops = sorted(i for i, m in design["components"].items() if m.startswith("SDFH"))
        self.instances = sorted(i for i, m in design["components"].items() if m in blocks)
        self.chain_cache = {}
        self.clock_cache = {}

    def net_of_port(self, port):
        return self.design["pins"][port][1]

    def trace_chain(self, port):
        """Walks back from a scan output port to a scan input port of this level.

        Flops are listed from the scan input on, with their hierarchical names.
        """
        if port in self.chain_cache:
            return self.chain_cache[port]
        components = self.design["components"]
        net = self.net_of_port(port)
        flops, own_inversions, inner_inversions, fault = [], 0, 0, None
        visited = set()
        while not self.port_of_net.get(net, "").startswith("scan_in"):
            if net in visited:
                fault = f"the chain closes on itself at net {net}"
                break
            visited.add(net)
            if net not in self.driver:
                fault = f"net {net} of {self.name} has no driver"
                break
            inst, pin = self.driver[net]
            master = components[inst]
            if master in self.blocks:
                inner = self.blocks[master].trace_chain(pin)
                flops.extend(f"{inst}/{f}" for f in reversed(inner["flops"]))
                if inner["fault"]:
                    fault = f"{inst} {pin}: {inner['fault']}"
                    break
                inner_inversions += inner["own_inversions"] + inner["inner_inversions"]
                net = self.pin_nets[inst].get(inner["source"])
            elif master.startswith("SDFH") and pin == "QN":
                flops.append(inst)
                own_inversions += 1
                net = self.pin_nets[inst].get("SI")
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                own_inversions += master.startswith(("INV", "CKINV"))
                net = self.pin_nets[inst].get("A")
            else:
                fault = f"{inst} ({master}) drives the chain"
                break
            if net is None:
                fault = f"{inst} has no input on the chain"
                break
        chain = {"source": None if fault else self.port_of_net[net], "flops": flops[::-1],
                 "own_inversions": own_inversions, "inner_inversions": inner_inversions,
                 "invert": (own_inversions + inner_inversions) % 2, "fault": fault}
        self.chain_cache[port] = chain
        return chain

    def clock_source(self, net):
        """Port of this level that a clock net comes from, or None."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        start, visited = net, set()
        while net is not None and net not in self.port_of_net and net not in visited:
            visited.add(net)
            inst, pin = self.driver.get(net, (None, None))
            master = self.design["components"].get(inst, "")
            if master.startswith("ICG") and pin == "GCLK":
                net = self.pin_nets[inst].get("CLK")
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = self.pin_nets[inst].get("A")
            else:
                net = None
        self.clock_cache[start] = self.port_of_net.get(net)
        return self.clock_cache[start]

    def flop_clock(self, path):
        """Clock port of this level that reaches the flop at a hierarchical path."""
        if "/" in path:
            inst, inner = path.split("/", 1)
            port = self.blocks[self.design["components"][inst]].flop_clock(inner)
            net = self.pin_nets[inst].get(port) if port else None
        else:
            net = self.pin_nets[path].get("CLK")
        return self.clock_source(net) if net else None

    def all_scan_flops(self):
        flops = list(self.scan_flops)
        for inst in self.instances:
            block = self.blocks[self.design["components"][inst]]
            flops.extend(f"{inst}/{f}" for f in block.all_scan_flops())
        return flops


def trace_chains(level):
    """Every chain of a level keyed by its scan output port, with its faults."""
    chains = {}
    owner = {}
    for port in sorted(level.ports["output"], key=port_index):
        if not port.startswith("scan_out"):
            continue
        found = level.trace_chain(port)
        chain = dict(found, faults=[found["fault"]] if found["fault"] else [], sink=port)
        if chain["fault"]:
            owner.update((flop, port) for flop in chain["flops"])
        else:
            if not chain["flops"]:
                chain["faults"].append("no flop on the chain")
            clocks = defaultdict(int)
            for flop in chain["flops"]:
                clocks[level.flop_clock(flop) or "no clock port"] += 1
            chain["clocks"] = dict(clocks)
            if len(clocks) > 1:
                mixed = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
                chain["faults"].append(f"mixes clocks ({mixed})")
            elif "no clock port" in clocks:
                chain["faults"].append("its clock comes from no port")
            for flop in chain["flops"]:
                if flop in owner:
                    chain["faults"].append(f"{flop} is also on {owner[flop]}")
                    break
                owner[flop] = port
        chains[port] = chain
    loose = len(set(level.all_scan_flops()) - set(owner))
    return chains, loose


# ---------------------------------------------------------------------------
# Netlist and harness
# ---------------------------------------------------------------------------
def bus_ports(pins):
    buses = {}
    for name, (direction, _) in sorted(pins.items()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        high = buses.get(base, (None, -1))[1]
        buses[base] = (direction.lower(), max(high, index))
    return buses


def block_connections(inst, pairs, block_buses):
    """Port connections of a hardened block, one concatenation a bus."""
    lines, bits = [], {}
    for pin, net in pairs:
        bits[pin] = verilog_name(net)
    connections = []
    for base, (_, high) in block_buses.items():
        if high < 0:
            if base in bits:
                connections.append(f".{base}({bits[base]})")
            continue
        names = []
        for index in range(high, -1, -1):
            pin = f"{base}[{index}]"
            if pin not in bits:
                bits[pin] = verilog_name(f"{inst}__open_{base}_{index}")
                lines.append(f"  wire {bits[pin]};")
            names.append(bits[pin])
        connections.append(f".{base}({{{', '.join(names)}}})")
    return lines, connections


def module_lines(design, ports, blocks, used, skipped):
    """One level as a module: the RAM macros take no part in shifting and are left out."""
    buses = bus_ports(design["pins"])
    lines = [f"module {design['name']} ({', '.join(buses)});"]
    for base, (direction, high) in buses.items():
        width = f"[{high}:0] " if high >= 0 else ""
        lines.append(f"  {direction} {width}{base};")

    # A plain port name escaped is still that name, so its net is the port.
    connections = defaultdict(list)
    for net, pairs in design["nets"].items():
        if net not in buses:
            lines.append(f"  wire {verilog_name(net)};")
        for inst, pin in pairs:
            if inst != "PIN":
                connections[inst].append((pin, net))

    for name, (direction, net) in design["pins"].items():
        if net in design["nets"] and net not in buses:
            target, source = (net, name) if direction == "INPUT" else (name, net)
            target = verilog_name(target) if direction == "INPUT" else target
            source = source if direction == "INPUT" else verilog_name(source)
            lines.append(f"  assign {target} = {source};")

    # Flop outputs get a small delay, so that a zero-delay clock tree cannot
    # race the data of the next flop in the chain.
    for inst, master in design["components"].items():
        if inst not in connections:
            continue
        if master in blocks:
            wires, pins = block_connections(inst, connections[inst], bus_ports(blocks[master]["pins"]))
            lines.extend(wires)
            lines.append(f"  {master} {verilog_name(inst)} ({', '.join(pins)});")
            continue
        model = ports.get(model_name(master))
        if model is None:
            skipped[master] += 1
            continue
        used.add(master)
        sequential = master.startswith(("SDFH", "DFFH", "DFFL"))
        pins = []
        for pin, net in connections[inst]:
            if sequential and pin in model["output"]:
                launch = net + "__launch"
                lines.append(f"  wire {verilog_name(launch)};")
                lines.append(f"  assign #0.05 {verilog_name(net)} = {verilog_name(launch)};")
                net = launch
            pins.append(f".{pin}({verilog_name(net)})")
        lines.append(f"  {master} {verilog_name(inst)} ({', '.join(pins)});")
    lines.append("endmodule")
    return lines


def write_netlist(designs, ports, path):
    """The hardened block comes first, then the level that instantiates it."""
    used = set()
    skipped = defaultdict(int)
    blocks = {}
    lines = []
    for design in designs:
        lines += module_lines(design, ports, blocks, used, skipped)
        blocks[design["name"]] = design

    for master in sorted(m for m in used if model_name(m) != m):
        model = ports[model_name(master)]
        names = model["input"] + model["output"]
        lines.append(f"module {master} ({', '.join(names)});")
        for direction in ("input", "output"):
            if model[direction]:
                lines.append(f"  {direction} {', '.join(model[direction])};")
        lines.append(f"  {model_name(master)} u_model ({', '.join(f'.{n}({n})' for n in names)});")
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return skipped


def case_values(sdc_path):
    """Constant ports of the shift mode, from its constraints."""
    values = {}
    for line in open(sdc_path):
        match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s\[\]]+?)\}?\]", line)
        if match:
            for port in match.group(2).split():
                values[port] = match.group(1)
    return values


def write_harness(design, chains, clocks, held, fixed, path):
    buses = bus_ports(design["pins"])
    count = len(chains)
    lengths = [len(c["flops"]) for c in chains]
    inverts = [c["invert"] for c in chains]
    sources = [port_index(c["source"]) for c in chains]
    sinks = [port_index(c["sink"]) for c in chains]
    cycles = max(lengths) + PATTERN_MARGIN
    width_in = buses["scan_in"][1] + 1
    width_out = buses["scan_out"][1] + 1

    # Both clocks shift at the same period and no chain mixes them, so one
    # harness clock drives them all. Inputs without a case value are held low.
    ties = []
    for base, (direction, _) in buses.items():
        if direction != "input" or base == "scan_in":
            continue
        value = "clk" if base in clocks else "'" + held.get(base, "0")
        ties.append(f".{base}({value})")

    # Held outputs: each bit of a bus takes the value given for the bus
    fixed_wires = []
    fixed_checks = []
    for base, bit in sorted(fixed.items()):
        high = max(buses[base][1], 0)
        fixed_wires.append(f"wire [{high}:0] {base};")
        ties.append(f".{base}({base})")
        fixed_checks.append(f"if ({base} !== {{{high + 1}{{1'b{bit}}}}}) fixed_wrong++;")
    wires = "\n  ".join(fixed_wires)
    checks = "\n      ".join(fixed_checks)
    text = f"""module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int length [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  bit invert [CHAINS] = '{{{", ".join(map(str, inverts))}}};
  int source [CHAINS] = '{{{", ".join(map(str, sources))}}};
  int sink [CHAINS] = '{{{", ".join(map(str, sinks))}}};

  logic                 clk;
  logic [{width_in - 1}:0]  scan_in;
  wire  [{width_out - 1}:0]  scan_out;
  bit                   history [CHAINS][CYCLES];
  int                   checked [CHAINS];
  int                   wrong [CHAINS];
  logic [31:0]          lfsr;
  int                   fixed_checked;
  int                   fixed_wrong;
  {wires}

  {design['name']} u_dut (.scan_in(scan_in), .scan_out(scan_out),
    {", ".join(ties)});

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    scan_in = '0;
    lfsr = 32'hACE1_2468;
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        history[k][t] = lfsr[0];
        scan_in[source[k]] = lfsr[0];
      end
      @(posedge clk);
      #2;
      fixed_checked++;
      {checks}
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          checked[k]++;
          if (scan_out[sink[k]] !== (history[k][t - length[k] + 1] ^ invert[k])) begin
            wrong[k]++;
          end
        end
      end
      @(negedge clk);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d checked %0d wrong %0d", k, length[k], checked[k], wrong[k]);
    end
    $display("SCAN OUTPUTS held {len(fixed)} checked %0d wrong %0d", fixed_checked, fixed_wrong);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""
    open(path, "w").write(text)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def latest_partition_stage():
    """A stage older than the placement belongs to an earlier run of the flow."""
    placed = f"build/{PARTITION}/3_place.def"
    placed_time = os.path.getmtime(placed) if os.path.exists(placed) else 0
    for stage in STAGES:
        path = f"build/{PARTITION}/{stage}.def"
        if os.path.exists(path) and os.path.getmtime(path) >= placed_time:
            return path
    raise FileNotFoundError(f"no stitched DEF newer than the placement in build/{PARTITION}")


def check(args):
    ports = read_cell_ports(KIT_MODELS)
    if not ports:
        raise FileNotFoundError(f"no cell models in {simulate.KIT_CELLS}")

    # Levels
    designs = []
    blocks = {}
    if args.level == TOP:
        def_file = args.def_file or f"build/{TOP}/6_final.def"
        partition_def = args.partition_def or f"build/{PARTITION}/6_final.def"
        print(f"partition netlist from {partition_def}")
        partition = read_def(partition_def)
        if partition["name"] != PARTITION:
            raise ValueError(f"{partition_def} holds {partition['name']}, not {PARTITION}")
        blocks[partition["name"]] = Level(partition, ports, {})
        designs.append(partition)
    else:
        def_file = args.def_file or latest_partition_stage()
    print(f"netlist from {def_file}")
    design = read_def(def_file)
    designs.append(design)
    level = Level(design, ports, blocks)
    if design["name"] != args.level:
        raise ValueError(f"{def_file} holds {design['name']}, not {args.level}")
    for inst in level.instances:
        block = blocks[design["components"][inst]]
        extra = sorted(set(level.pin_nets[inst]) - set(block.design["pins"]))
        if extra:
            raise ValueError(f"{inst} connects pins that {block.name} lacks: {' '.join(extra[:5])}")
    if level.instances:
        print(f"{len(level.instances)} instances of {PARTITION}: {' '.join(level.instances)}")

    # Chains
    chains, loose = trace_chains(level)
    scan_ins = [p for p in level.ports["input"] if p.startswith("scan_in")]
    expected = len(chains) if args.chains is None else args.chains
    faults = []
    if not chains or len(scan_ins) != len(chains) or len(chains) != expected:
        faults.append(f"{len(chains)} scan_out and {len(scan_ins)} scan_in ports, "
                      f"{expected} chains expected")
    sources = defaultdict(list)
    for port, chain in chains.items():
        if chain["source"]:
            sources[chain["source"]].append(port)
    for source, sinks in sorted(sources.items()):
        if len(sinks) > 1:
            faults.append(f"{source} feeds {' and '.join(sinks)}")
    if loose:
        faults.append(f"{loose} scan flops on no chain")
    clocks = {clock for chain in chains.values() for clock in chain.get("clocks", {})}
    print(f"{len(chains)} chains traced, {len(level.all_scan_flops())} scan flops, {loose} on no chain")

    # Shift mode
    sdc = args.sdc or f"constraints/{args.level}.shift.sdc"
    held = case_values(sdc)
    if held.get("scan_en") != "1":
        raise ValueError(f"{sdc} does not hold scan_en at 1")
    print("held: " + ", ".join(f"{p} {v}" for p, v in sorted(held.items())) +
          f" (from {sdc}); clocks: {', '.join(sorted(clocks))}")

    # Simulation of the whole chains
    whole = [c for c in chains.values() if not c["faults"]]
    results = {}
    if whole:
        os.makedirs(args.work, exist_ok=True)
        netlist = os.path.join(args.work, "netlist.v")
        harness = os.path.join(args.work, "scan_shift_tb.sv")
        skipped = write_netlist(designs, ports, netlist)
        fixed = HELD_OUTPUTS.get(args.level, {})
        missing = sorted(set(fixed) - set(bus_ports(design["pins"])))
        if missing:
            raise ValueError(f"{design['name']} lacks the held outputs {' '.join(missing)}")
        write_harness(design, whole, clocks - {"no clock port"}, held, fixed, harness)
        if skipped:
            print("left out: " + ", ".join(f"{count} {master}" for master, count in sorted(skipped.items())))
        cycles = max(len(c["flops"]) for c in whole) + PATTERN_MARGIN
        print(f"simulating {len(whole)} chains for {cycles} cycles")
        started = time.time()
        try:
            code, output, log_path = simulate.run(simulate.simulator_command(args.simulator),
                                                  KIT_MODELS + [netlist, harness], "scan_shift_tb",
                                                  args.work, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            code, output, log_path = "time-out", "", os.path.join(args.work, "run.log")
        print(f"simulation took {time.time() - started:.0f} s")
        found = re.findall(r"^SCAN CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+)", output, re.M)
        outputs = re.search(r"^SCAN OUTPUTS held (\d+) checked (\d+) wrong (\d+)", output, re.M)
        if code != 0 or "SCAN DONE" not in output or len(found) != len(whole) or not outputs:
            faults.append(f"the shift simulation did not complete (exit {code}), see {log_path}")
        else:
            held_count, checked, wrong = (int(g) for g in outputs.groups())
            if held_count:
                print(f"{'PASS' if wrong == 0 else 'FAIL'} held outputs: {held_count} buses "
                      f"checked in {checked} cycles, {wrong} wrong")
                if wrong or checked < PATTERN_MARGIN:
                    faults.append(f"held outputs left their scan-mode values in {wrong} of "
                                  f"{checked * held_count} samples")
            for chain, (_, _, checked, wrong) in zip(whole, found):
                results[chain["sink"]] = (int(checked), int(wrong))

    # Results
    passed = 0
    for port, chain in chains.items():
        own = sum("/" not in f for f in chain["flops"])
        name = f"{chain['source']} to {port}" if chain["source"] else port
        if chain["fault"]:
            print(f"FAIL {name}: broken {len(chain['flops'])} flops back from {port} ({chain['fault']})")
            continue
        figures = (f"{len(chain['flops'])} flops, {chain['own_inversions']} inversions, "
                   f"clock {', '.join(sorted(chain['clocks']))}")
        if level.instances:
            figures = (f"{own} + {len(chain['flops']) - own} flops, {chain['own_inversions']} + "
                       f"{chain['inner_inversions']} inversions (top + partition), "
                       f"clock {', '.join(sorted(chain['clocks']))}")
        if chain["faults"]:
            print(f"FAIL {name}: {figures}; {'; '.join(chain['faults'])}")
            continue
        if port not in results:
            print(f"FAIL {name}: {figures}; not simulated")
            continue
        checked, wrong = results[port]
        ok = wrong == 0 and checked >= PATTERN_MARGIN
        passed += ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figures}; {checked} bits checked, {wrong} wrong")
    for fault in faults:
        print(f"fault: {fault}")
    failed = len(chains) - passed
    verdict = "PASS" if failed == 0 and not faults else "FAIL"
    print(f"{verdict}: scan_shift {args.level}: {passed} chains pass, {failed} fail")
    return 0 if verdict == "PASS" else 1


def main():
    global PARTITION, TOP
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?",
                        help="stitched DEF of the level (default: latest stage of the partition, "
                             "final DEF of the top)")
    parser.add_argument("--level", choices=sorted(PRODUCTS), default=PARTITION)
    parser.add_argument("--partition-def", help="partition DEF for the top (default: its final DEF)")
    parser.add_argument("--sdc", help="shift-mode constraints (default: the level's)")
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--work", help="default: build/checks/scan_shift, with the level for the top")
    parser.add_argument("--chains", type=int, help="chains the level must have (default: its ports)")
    parser.add_argument("--timeout", type=int, default=3600, help="simulator time-out in seconds")
    args = parser.parse_args()
    PARTITION, TOP = PRODUCTS[args.level]
    args.work = args.work or ("build/checks/scan_shift" if args.level == "ldec_partition"
                              else f"build/checks/scan_shift_{args.level}")
    try:
        return check(args)
    except (Exception, SystemExit) as error:
        print(f"FAIL: scan_shift {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
