#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed level against floorplan and scan targets
# ---------------------------------------------------------------------------
import os
import re
import sys
from collections import defaultdict

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeram7_128x64.lef", "fakeram7_256x32.lef"]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
ROUTED_UTILIZATION = 62.0
ROUTED_TOLERANCE = 1.0
PLACED_UTILIZATION = (45.0, 62.0)
SLVT_SHARE = 28.0
MAX_PLAIN_CHANNEL_UM = 10.0
TOP_RESERVE = 1.0 / 3.0
M6_TRACK_START = 0.016
M6_TRACK_PITCH = 0.064
M6_HALF_WIDTH = 0.012
TAP_FREE_HALO_UM = 0.5

LEVELS = {
    "ldec_partition": {
        "pin_edge": "west",
        "max_layer": "M6",
        "min_long_edge_um": 175.0,
        "aspect": 1.5,
        "orientations": {"fakeregfile_128x64": {"N", "FN"}, "fakeram7_128x64": {"N"}},
        "chains": 4,
        "reserve_m6": True,
        "lanes": 40,
    },
    # The west column holds the posterior and FIFO pairs facing the lanes;
    # the east column the fifth pair and the message RAMs, all pins west.
    "ldec_partition_l80": {
        "pin_edge": "west",
        "max_layer": "M6",
        "min_long_edge_um": 140.0,
        "aspect": 1.5,
        "orientations": {"fakeregfile_128x64": {"N", "FN"}, "fakeram7_128x64": {"N"}},
        "chains": 4,
        "reserve_m6": True,
        "lanes": 20,
    },
}


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_flow_settings(level):
    settings = {}
    for line in open(f"flow/{level}.tcl"):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "die": None}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
            statement = ""
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and layer and place:
                design["pins"][match.group(1).replace("\\", "")] = (
                    layer.group(1), int(place.group(1)), int(place.group(2)))
        elif section == "BLOCKAGES":
            match = re.match(r"- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["blockages"].append((match.group(1), *[int(v) for v in match.groups()[1:]]))
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            if match:
                pins = re.findall(r"\( (\S+) (\S+) \)", text)
                design["nets"][match.group(1)] = [(i.replace("\\", ""), p) for i, p in pins]
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28}{detail}")
        if not ok:
            self.failures += 1


# The latest stage that has a DEF is checked; chains exist from the clock
# tree on, and the routed utilization from global routing on.
STAGES = ["6_final", "5_2_route", "5_1_grt", "4_cts", "3_place"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL BUILD_DIR")
    level, build_dir = sys.argv[1], sys.argv[2]
    if level not in LEVELS:
        # The script holds the partitions' targets only, and a level
        # without targets is refused rather than passed.
        sys.exit(f"FAIL: no floorplan targets for level {level}; known: {', '.join(LEVELS)}")
    target = LEVELS[level]
    stage = next((s for s in STAGES if os.path.exists(os.path.join(build_dir, s + ".def"))), None)
    if stage is None:
        sys.exit(f"FAIL: no DEF of stages {', '.join(STAGES)} in {build_dir}")
    def_path = os.path.join(build_dir, stage + ".def")
    print(f"stage {stage}")
    sizes = read_sizes([os.path.join(LEF_DIR, f) for f in CELL_LEFS + MACRO_LEFS])
    design = read_def(def_path)
    settings = read_flow_settings(level)
    dbu = design["dbu"]
    report = Report()

    # Outline
    x0, y0, x1, y1 = [v / dbu for v in design["die"]]
    width, height = x1 - x0, y1 - y0
    report.check("long edge", height >= target["min_long_edge_um"] and height >= width,
                 f"{width:.1f} x {height:.1f} um, vertical edge at least {target['min_long_edge_um']} um")
    aspect = height / width
    report.check("aspect", abs(aspect - target["aspect"]) <= 0.05 * target["aspect"],
                 f"{aspect:.3f} against {target['aspect']}")

    # Utilization
    macros = {}
    cell_area = 0.0
    vt_counts = defaultdict(int)
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            report.check("known masters", False, f"{name} has unknown master {master}")
            continue
        w, h = sizes[master]
        if master.startswith("fake"):
            macros[name] = (master, x / dbu, y / dbu, w, h, orient)
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += w * h
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if vt and not master.startswith("TAPCELL"):
                vt_counts[vt.group(1)] += 1
    macro_area = sum(m[3] * m[4] for m in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    if stage.startswith(("5_", "6_")):
        report.check("routed utilization", abs(utilization - ROUTED_UTILIZATION) <= ROUTED_TOLERANCE,
                     f"{utilization:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2), "
                     f"target {ROUTED_UTILIZATION:.0f} +- {ROUTED_TOLERANCE:.0f}%")
    else:
        low, high = PLACED_UTILIZATION
        report.check("placed utilization", low <= utilization <= high,
                     f"{utilization:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2), "
                     f"{low:.0f} to {high:.0f}% leaves room to route at {ROUTED_UTILIZATION:.0f}%")
    slvt = 100.0 * vt_counts["SL"] / max(1, sum(vt_counts.values()))
    report.check("SLVT share", slvt <= SLVT_SHARE, f"{slvt:.1f}% of cells, at most {SLVT_SHARE:.0f}%")

    # Macros
    for name, (master, x, y, w, h, orient) in sorted(macros.items()):
        allowed = target["orientations"].get(master, set())
        inside = x >= x0 and y >= y0 and x + w <= x1 + 1e-6 and y + h <= y1 + 1e-6
        report.check("macro orientation", orient in allowed and inside,
                     f"{name} {orient} at ({x:.2f}, {y:.2f})")
    fifo_facing_east = all(m[5] == "FN" for n, m in macros.items() if "fifo" in n.lower())
    report.check("fifo pins face east", fifo_facing_east, "FIFO register files mirrored (FN)")

    # Keep-outs and channels
    boxes = [(x, y, x + w, y + h, n) for n, (_, x, y, w, h, _) in macros.items()]
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fake") or master not in sizes:
            continue
        cx, cy = x / dbu + sizes[master][0] / 2, y / dbu + sizes[master][1] / 2
        for bx0, by0, bx1, by1, _ in boxes:
            if bx0 - TAP_FREE_HALO_UM < cx < bx1 + TAP_FREE_HALO_UM and by0 - TAP_FREE_HALO_UM < cy < by1 + TAP_FREE_HALO_UM:
                intruders += 1
    report.check("macro keep-outs", intruders == 0, f"{intruders} cells within {TAP_FREE_HALO_UM} um of a macro")

    plain = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y <= 0:
                gap = -overlap_y
            elif overlap_y > 0 and overlap_x <= 0:
                gap = -overlap_x
            else:
                continue
            if gap > MAX_PLAIN_CHANNEL_UM and not cells_between(design, sizes, dbu, a, b) \
                    and not macro_between(boxes, a, b):
                plain.append(f"{a[4]} / {b[4]} {gap:.1f} um")
    report.check("plain channels", not plain, "; ".join(plain) or f"none wider than {MAX_PLAIN_CHANNEL_UM} um")

    # Pins and layers
    max_layer = int(target["max_layer"][1:])
    wrong_edge = [n for n, (layer, x, y) in design["pins"].items()
                  if x / dbu > x0 + 1.0 and n not in ("VDD", "VSS")]
    high_pins = [n for n, (layer, x, y) in design["pins"].items() if int(layer[1:]) > max_layer]
    report.check("pin side", not wrong_edge, f"{len(design['pins']) - 2} signal pins, "
                 f"{len(wrong_edge)} off the {target['pin_edge']} edge")
    report.check("pin layers", not high_pins, f"{len(high_pins)} pins above {target['max_layer']}")
    lanes = target["lanes"]
    lane_order = [design["pins"].get(f"lane_check[{lane}]", (None, 0, 0))[2] for lane in range(lanes)]
    report.check("pin order", lane_order == sorted(lane_order) and len(set(lane_order)) == lanes,
                 "lane slots rise from south to north in lane order")
    report.check("routing layers", settings.get("max_route_layer") == target["max_layer"],
                 f"flow routes up to {settings.get('max_route_layer')}")

    # Reserved M6 tracks
    if target["reserve_m6"]:
        blocked = sum((r[4] - r[2]) / dbu for r in design["blockages"] if r[0] == "M6"
                      and (r[3] - r[1]) / dbu >= width - 1e-3)
        share = blocked / height
        report.check("M6 reservation", share >= TOP_RESERVE - 0.005,
                     f"{100 * share:.1f}% of M6 tracks blocked for the top, target {100 * TOP_RESERVE:.1f}%")

    # Reserved M6 tracks in the abstract
    abstract = os.path.join(build_dir, f"{level}.lef")
    if target["reserve_m6"] and os.path.exists(abstract):
        free = free_track_share(abstract, "M6", M6_TRACK_START, M6_TRACK_PITCH)
        report.check("M6 in abstract", free >= TOP_RESERVE - 0.005,
                     f"{100 * free:.1f}% of M6 tracks free across the abstract, "
                     f"target {100 * TOP_RESERVE:.1f}%")

    # Scan chains
    if stage == "3_place":
        print(f"{report.failures} failed (scan chains are stitched with the clock tree)")
        return 1 if report.failures else 0
    chains, loose = trace_chains(design)
    lengths = ", ".join(str(len(c)) for c in chains)
    report.check("scan chains", len(chains) == target["chains"] and loose == 0,
                 f"{len(chains)} chains ({lengths} flops), {loose} scan flops off every chain")
    bad_ends = [c[-1] for c in chains if c and "stage1_q" in c[-1]]
    report.check("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer first stage")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


def gap_box(a, b):
    gx0, gx1 = min(a[2], b[2]), max(a[0], b[0])
    gy0, gy1 = min(a[3], b[3]), max(a[1], b[1])
    if gx0 > gx1:
        gx0, gx1 = max(a[0], b[0]), min(a[2], b[2])
    if gy0 > gy1:
        gy0, gy1 = max(a[1], b[1]), min(a[3], b[3])
    return gx0, gy0, gx1, gy1


# A channel is only between neighbours: a third macro inside the gap
# splits it into channels of its own.
def macro_between(boxes, a, b):
    gx0, gy0, gx1, gy1 = gap_box(a, b)
    for c in boxes:
        if c is a or c is b:
            continue
        if c[0] < gx1 and c[2] > gx0 and c[1] < gy1 and c[3] > gy0:
            return True
    return False


def cells_between(design, sizes, dbu, a, b):
    gx0, gy0, gx1, gy1 = gap_box(a, b)
    for master, x, y, _ in design["components"].values():
        if master.startswith("fake") or master.startswith("TAPCELL") or master not in sizes:
            continue
        if gx0 <= x / dbu <= gx1 and gy0 <= y / dbu <= gy1:
            return True
    return False


def free_track_share(path, layer, start, pitch):
    text = open(path).read()
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
    rects = []
    current = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif current == layer and len(words) >= 5 and words[0] == "RECT":
            rects.append((float(words[2]), float(words[4])))
    tracks = [start + pitch * k for k in range(int((height - start) / pitch) + 1)]
    free = sum(1 for y in tracks
               if not any(y0 - M6_HALF_WIDTH < y < y1 + M6_HALF_WIDTH for y0, y1 in rects))
    return free / len(tracks)


def trace_chains(design):
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    loads = defaultdict(list)
    output_net = {}
    starts, ends = [], set()
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    starts.append(net)
                elif pin.startswith("scan_out"):
                    ends.add(net)
            elif pin in ("QN", "Y"):
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))

    # Repair may put buffers or inverters on a chain, so their trees are followed.
    def reached(net):
        flops, nets, frontier = [], {net}, [net]
        for _ in range(16):
            following = []
            for each in frontier:
                for inst, pin in loads.get(each, []):
                    if inst in scan_flops and pin == "SI":
                        flops.append(inst)
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]):
                        out = output_net.get(inst)
                        if out and out not in nets:
                            nets.add(out)
                            following.append(out)
            frontier = following
        return flops, nets

    def next_flop(net):
        flops, _ = reached(net)
        return (flops[0], net) if len(flops) == 1 else (None, net)

    def reaches_end(net):
        return bool(reached(net)[1] & ends)

    chains = []
    seen = set()
    for net in starts:
        chain = []
        while True:
            flop, _ = next_flop(net)
            if flop is None or flop in seen:
                break
            seen.add(flop)
            chain.append(flop)
            net = output_net.get(flop)
        if chain and reaches_end(net):
            chains.append(chain)
    return chains, len(scan_flops - seen)


if __name__ == "__main__":
    sys.exit(main())
