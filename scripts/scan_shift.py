#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : shift simulation through every stitched scan chain
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import simulate

KIT_MODELS = sorted(glob.glob(os.path.join(simulate.KIT_CELLS, "asap7sc7p5t_*_RVT_TT_*.v")))
STAGES = ["6_final", "5_2_route", "5_1_grt", "4_cts"]
PATTERN_MARGIN = 64
FILL = ("'0", "'1")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return "\\" + name + " "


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


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    for line in open(path):
        if line.startswith("DESIGN "):
            design["name"] = line.split()[1]
            break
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


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def trace_chains(design, ports):
    """Follows each scan output back to its scan input, counting inversions."""
    pin_nets = defaultdict(dict)
    driver = {}
    port_of_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of_net[net] = pin
                continue
            pin_nets[inst][pin] = net
            model = ports.get(model_name(design["components"].get(inst, "")))
            if model and pin in model["output"]:
                driver[net] = (inst, pin)

    chains = {}
    on_chain = set()
    for port, (direction, net) in sorted(design["pins"].items()):
        if direction != "OUTPUT" or not port.startswith("scan_out"):
            continue
        flops, inversions, fault = [], 0, None
        while not port_of_net.get(net, "").startswith("scan_in"):
            if net not in driver:
                fault = f"net {net} has no driver"
                break
            inst, pin = driver[net]
            master = design["components"][inst]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = pin_nets[inst].get("SI")
            elif re.match(r"(BUF|HB|INV)", master):
                inversions += master.startswith("INV")
                net = pin_nets[inst].get("A")
            else:
                fault = f"{inst} ({master}) drives the chain"
                break
            if net is None:
                fault = f"{inst} has no input on the chain"
                break
            if len(flops) > len(design["components"]):
                fault = "the chain closes on itself"
                break
        chains[port] = {"source": None if fault else port_of_net[net], "flops": flops[::-1],
                        "invert": inversions % 2, "fault": fault}
        on_chain.update(flops)
    scan_flops = {i for i, m in design["components"].items() if m.startswith("SDFH")}
    return chains, len(scan_flops - on_chain)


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


def write_netlist(design, ports, path):
    """Standard cells only: the macros take no part in shifting and are left out."""
    used = set()
    skipped = defaultdict(int)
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


def write_harness(design, chains, path):
    buses = bus_ports(design["pins"])
    count = len(chains)
    lengths = [len(c["flops"]) for c in chains.values()]
    inverts = [c["invert"] for c in chains.values()]
    cycles = max(lengths) + PATTERN_MARGIN
    # Shift mode: scan_mode, where the level has it, is held high and the
    # other inputs low.
    ties = [f".{b}({FILL[b == 'scan_mode']})" for b, (d, _) in buses.items()
            if d == "input" and b not in ("clk", "scan_en", "scan_in")]
    text = f"""module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int length [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  bit invert [CHAINS] = '{{{", ".join(map(str, inverts))}}};

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  bit                history [CHAINS][CYCLES];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  logic [31:0]       lfsr;

  {design['name']} u_dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    {", ".join(ties)});

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    lfsr = 32'hACE1_2468;
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        history[k][t] = lfsr[0];
        scan_in[k] = lfsr[0];
      end
      @(posedge clk);
      #2;
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          checked[k]++;
          if (scan_out[k] !== (history[k][t - length[k] + 1] ^ invert[k])) begin
            wrong[k]++;
          end
        end
      end
      @(negedge clk);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d checked %0d wrong %0d", k, length[k], checked[k], wrong[k]);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""
    open(path, "w").write(text)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="stitched DEF (default: latest stage of the partition)")
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--chains", type=int, default=4, help="chains the level must have")
    args = parser.parse_args()

    # A stage older than the placement belongs to an earlier run of the flow.
    def_file = args.def_file
    if def_file is None:
        placed = "build/ldec_partition/3_place.def"
        placed_time = os.path.getmtime(placed) if os.path.exists(placed) else 0
        found = [f"build/ldec_partition/{s}.def" for s in STAGES
                 if os.path.exists(f"build/ldec_partition/{s}.def")
                 and os.path.getmtime(f"build/ldec_partition/{s}.def") >= placed_time]
        if not found:
            print("FAIL: no stitched DEF newer than the placement in build/ldec_partition")
            return 1
        def_file = found[0]
    print(f"netlist from {def_file}")

    ports = read_cell_ports(KIT_MODELS)
    design = read_def(def_file)
    chains, loose = trace_chains(design, ports)
    failed = loose > 0 or len(chains) != args.chains
    for port, chain in chains.items():
        if chain["fault"]:
            failed = True
            print(f"{port}: broken after {len(chain['flops'])} flops ({chain['fault']})")
    print(f"{len(chains)} chains traced, {loose} scan flops off every chain")
    if failed:
        print(f"FAIL: scan_shift needs {args.chains} whole chains and no loose scan flop")
        return 1

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    harness = os.path.join(args.work, "scan_shift_tb.sv")
    skipped = write_netlist(design, ports, netlist)
    write_harness(design, chains, harness)
    if skipped:
        print("left out: " + ", ".join(f"{count} {master}" for master, count in sorted(skipped.items())))
    code, output, log_path = simulate.run(simulate.simulator_command(args.simulator),
                                          KIT_MODELS + [netlist, harness], "scan_shift_tb", args.work)

    # Results
    results = re.findall(r"^SCAN CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+)", output, re.M)
    if code != 0 or "SCAN DONE" not in output or len(results) != len(chains):
        print(f"FAIL: the shift simulation did not complete (exit {code}), see {log_path}")
        return 1
    print("chain  ports                      flops  inverted  bits checked  wrong")
    for (index, length, checked, wrong), (port, chain) in zip(results, chains.items()):
        print(f"{index:>5}  {chain['source'] + ' to ' + port:<25}  {length:>5}  {chain['invert']:>8}"
              f"  {checked:>12}  {wrong:>5}")
        failed |= int(wrong) > 0 or int(checked) < PATTERN_MARGIN
    if failed:
        print("FAIL: scan_shift")
        return 1
    print("PASS: scan_shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
