#!/usr/bin/env python3
"""Floorplan and scan check of a placed design"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

# Edge of each port group
PIN_SIDES = [
    ("isp_*", "west"), ("scan_in*", "west"), ("scan_en", "west"), ("test_mode", "west"),
    ("result_*", "east"), ("axil_*", "east"), ("scan_out*", "east"),
    ("cfg_clk", "east"), ("cfg_rst_n", "east"),
    ("disparity_in_*", "south"), ("clk", "south"), ("rst_n", "south"),
    ("disparity_out_*", "north"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
MACRO_ORIENTS = {"N", "FS"}
SCAN_CELLS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2",
              "sg13g2_sdfbbp_1"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
BANK_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
METAL5_PITCH = 0.42
METAL5_WIRE = 0.20
METAL5_SPACING = 0.24


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "regions": {}, "rows": [], "blockages": [],
              "special": [], "tracks": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    numbers = [int(value) for value in
               re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [value / dbu for value in numbers]

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, cell, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (cell, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None, int(place.group(1)) / dbu, int(place.group(2)) / dbu,
                use.group(1) if use else "SIGNAL")

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            boxes = [tuple(int(value) / dbu for value in box) for box in
                     re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            design["regions"][name.group(1)] = boxes

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    design["blockages"].append(tuple(int(value) / dbu for value in box))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for net in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", net)
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                    net):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                design["special"].append((name.group(1) if name else "", layer, int(width) / dbu,
                                          int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))

    routed = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routed.group(1))) if routed else set()
    return design


def overlap(box_a, box_b):
    width = min(box_a[2], box_b[2]) - max(box_a[0], box_b[0])
    height = min(box_a[3], box_b[3]) - max(box_a[1], box_b[1])
    return width > 0 and height > 0


def gap(box_a, box_b):
    dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2], 0)
    dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def cell_box(component, sizes):
    cell, status, x, y, orient = component
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})"""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().replace("\\", "").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[name.replace("\\", "").strip()] = (cell, pins)
    return instances


class Check:
    def __init__(self):
        self.failed = []

    @property
    def failures(self):
        return len(self.failed)

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def check_layout(design, settings, sizes, check):
    core = None
    for row in design["rows"]:
        core = list(row) if core is None else [min(core[0], row[0]), min(core[1], row[1]),
                                               max(core[2], row[2]), max(core[3], row[3])]
    site_height = 3.78
    core[3] += site_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = design["die"]

    macros = {name: component for name, component in design["components"].items()
              if component[0].startswith("RM_IHPSG13")}
    cells = {name: component for name, component in design["components"].items()
             if not component[0].startswith("RM_IHPSG13")}

    # Utilization of the core by cells and macros
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values() if c[0] in sizes)
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    limit = float(settings["UTILIZATION_LIMIT"])
    check.result("utilization", utilization <= limit,
                 f"{utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), limit {limit:.0f}%")

    # Every cell placed
    unplaced = [name for name, c in design["components"].items() if c[1] == "UNPLACED"]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Macros: orientation, fixed, inside the core, apart from each other
    expected = int(settings["MACRO_COUNT"])
    check.result("macro count", len(macros) == expected, f"{len(macros)} macros, expected {expected}")
    bad_orient = [f"{name} {c[4]}" for name, c in macros.items() if c[4] not in MACRO_ORIENTS]
    check.result("macro orientation", not bad_orient, "R0 or MX only" + (f": {bad_orient}" if bad_orient else ""))
    loose = [name for name, c in macros.items() if c[1] not in ("FIXED", "FIRM")]
    check.result("macros fixed", not loose, f"{len(loose)} not fixed {loose[:3]}")
    boxes = {name: cell_box(c, sizes) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.result("macros inside core", not outside, f"{len(outside)} outside {outside[:3]}")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check.result("macros apart", not clashes, f"{len(clashes)} overlapping pairs {clashes[:2]}")

    # Keep-outs: no cell within the halo of a macro, none on a placement blockage
    halo = float(settings["MACRO_HALO"])
    intruders = []
    for name, component in cells.items():
        if component[1] == "UNPLACED" or component[0] not in sizes:
            continue
        box = cell_box(component, sizes)
        for macro, macro_box in boxes.items():
            if gap(box, macro_box) < halo - 0.01:
                intruders.append(f"{name} {gap(box, macro_box):.1f} um from {macro}")
                break
        else:
            for blockage in design["blockages"]:
                if overlap(box, blockage):
                    intruders.append(f"{name} on a placement blockage")
                    break
    check.result("macro halos", not intruders,
                 f"{len(intruders)} cells inside a {halo:.0f} um halo or a blockage {intruders[:3]}")

    # Region density
    limit = float(settings["REGION_DENSITY_LIMIT"])
    worst = []
    for region, region_boxes in design["regions"].items():
        row_area = 0.0
        for row in design["rows"]:
            row_box = (row[0], row[1], row[2], row[1] + site_height)
            for box in region_boxes:
                width = min(row_box[2], box[2]) - max(row_box[0], box[0])
                height = min(row_box[3], box[3]) - max(row_box[1], box[1])
                if width > 0 and height > 0:
                    row_area += width * height
        area = 0.0
        for component in cells.values():
            if component[1] == "UNPLACED" or component[0] not in sizes:
                continue
            box = cell_box(component, sizes)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in region_boxes):
                area += (box[2] - box[0]) * (box[3] - box[1])
        density = area / row_area if row_area else 0.0
        worst.append((density, region))
    worst.sort(reverse=True)
    over = [f"{region} {100 * density:.1f}%" for density, region in worst if density > limit]
    check.result("region density", bool(worst) and not over,
                 f"{len(worst)} regions, densest {worst[0][1]} {100 * worst[0][0]:.1f}%, limit {100 * limit:.0f}%"
                 + (f", over: {over}" if over else "") if worst else "no regions in the DEF")

    # Pin sides
    wrong = []
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = {abs(x - die[0]): "west", abs(die[2] - x): "east",
                abs(y - die[1]): "south", abs(die[3] - y): "north"}[min(abs(x - die[0]), abs(die[2] - x),
                                                                        abs(y - die[1]), abs(die[3] - y))]
        wanted = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(base, pattern)
                       or fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    check.result("pin sides", not wrong and len(design["pins"]) > 0,
                 f"{len(design['pins'])} pins, {len(wrong)} on the wrong edge {wrong[:3]}")

    # Layers: signals on Metal1 to Metal5, grid on Metal1, Metal4, Metal5 and TopMetal1
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    in_range = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    signal_pins = {layer for layer, x, y, use in design["pins"].values() if use not in ("POWER", "GROUND")}
    stray = (signal_pins | design["signal_layers"]) - set(SIGNAL_LAYERS)
    check.result("routing layers", in_range and not stray,
                 f"signals {low} to {high}, pins and wires on {sorted(signal_pins | design['signal_layers'])}")
    grid_layers = {shape[1] for shape in design["special"]}
    check.result("grid layers", bool(grid_layers) and grid_layers <= GRID_LAYERS,
                 f"supply wires on {sorted(grid_layers)}, nothing on TopMetal2")

    # Metal5 tracks left free over each bank strip
    share_limit = float(settings["METAL5_FREE_SHARE"])
    worst_share = None
    for name, component in macros.items():
        if component[0] != BANK_MACRO:
            continue
        box = boxes[name]
        blocked = set()
        first = int(box[1] / METAL5_PITCH) + 1
        last = int(box[3] / METAL5_PITCH)
        for net, layer, width, x1, y1, x2, y2 in design["special"]:
            if layer != "Metal5" or y1 != y2:
                continue
            if max(x1, x2) <= box[0] or min(x1, x2) >= box[2]:
                continue
            reach = width / 2 + METAL5_SPACING + METAL5_WIRE / 2
            for track in range(first, last + 1):
                if abs(track * METAL5_PITCH - y1) < reach:
                    blocked.add(track)
        share = 1 - len(blocked) / (last - first + 1)
        if worst_share is None or share < worst_share[0]:
            worst_share = (share, name)
    check.result("Metal5 over strips", worst_share is not None and worst_share[0] >= share_limit,
                 f"least free share {100 * worst_share[0]:.1f}% over {worst_share[1]}, limit {100 * share_limit:.0f}%"
                 if worst_share else "no bank strips found")


def check_scan(netlist, settings, check):
    instances = read_netlist(netlist)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"):
                driver[net] = (name, cell, pin)

    plain = [name for name, (cell, pins) in instances.items() if cell in PLAIN_FLOPS]
    check.result("scan flip-flops", not plain, f"{len(plain)} plain flip-flops left {plain[:3]}")

    # Clock of each flip-flop, through buffers, inverters and clock gates
    def clock_of(net):
        for _ in range(64):
            if net not in driver:
                return net
            name, cell, pin = driver[net]
            pins = instances[name][1]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return None

    flops = {name: pins for name, (cell, pins) in instances.items() if cell in SCAN_CELLS}
    next_of = defaultdict(list)
    for name, pins in flops.items():
        next_of[pins.get("SCD")].append(name)
    repeaters = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and "A" in pins:
            repeaters[pins["A"]].append(pins.get("X", pins.get("Y")))

    # The next flip-flop of a chain, through any repeaters that the repairs put on the way
    def follow(net):
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            if next_of.get(current):
                return next_of[current][0]
            frontier.extend(repeaters.get(current, []))
        return None

    chains = int(settings["SCAN_CHAINS"])
    config_chain = int(settings["CONFIG_SCAN_CHAIN"])
    synchronizers = settings["SYNCHRONIZER_CELLS"].split()
    seen = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        order = []
        while True:
            name = follow(net)
            if name is None or name in seen:
                break
            order.append(name)
            seen.add(name)
            net = flops[name].get("Q")
        clocks = {clock_of(flops[name].get("CLK")) for name in order}
        wanted = "cfg_clk" if chain == config_chain else "clk"
        last = order[-1] if order else None
        first_stage = last is not None and any(fnmatch.fnmatchcase(last, pattern) for pattern in synchronizers) \
            and re.search(r"stages\[0\]", last) is not None
        check.result(f"scan chain {chain}", bool(order) and clocks == {wanted} and not first_stage,
                     f"{len(order)} flip-flops on {sorted(c for c in clocks if c)}, ends on {last}")
    missing = len(flops) - len(seen)
    check.result("scan coverage", missing == 0, f"{len(seen)} of {len(flops)} scan flip-flops on a chain")

    # Scan enable reaches every scan pin through a tree within the fanout limit
    loads = defaultdict(int)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"):
                loads[net] += 1
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    tree = [net for net in loads if net == "scan_en" or net.startswith("scan_enable_net")]
    largest = max(loads[net] for net in tree) if tree else 0
    check.result("scan enable tree", len(tree) > 1 and largest <= fanout,
                 f"{len(tree)} nets, largest fanout {largest}, limit {fanout}")


def self_test(args):
    """Feed the check a floorplan broken on purpose and see that it fails, then the same fixed"""
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        settings = dict(read_settings(args.config))
        lef = os.path.join(folder, "cells.lef")
        with open(lef, "w") as out:
            out.write(f"MACRO {BANK_MACRO}\n  SIZE 784.48 BY 191.34 ;\nEND {BANK_MACRO}\n"
                      "MACRO sg13g2_inv_1\n  SIZE 1.44 BY 3.78 ;\nEND sg13g2_inv_1\n")

        def write(name, orient, cell_y, pin_x, top_layer):
            path = os.path.join(folder, name)
            rows = "\n".join(f"ROW row_{index} CoreSite 10000 {10000 + index * 3780} "
                             f"{'N' if index % 2 == 0 else 'FS'} DO 2000 BY 1 STEP 480 0 ;" for index in range(80))
            with open(path, "w") as out:
                out.write(f"""VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 980000 320000 ) ;
{rows}
COMPONENTS 2 ;
- u_bank0 {BANK_MACRO} + FIXED ( 100000 100000 ) {orient} ;
- u_cell sg13g2_inv_1 + PLACED ( 120000 {cell_y} ) N ;
END COMPONENTS
PINS 2 ;
- isp_left_tvalid + NET isp_left_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( {pin_x} 50000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -1100 -1000 ) ( 1100 1000 ) + FIXED ( 500000 1000 ) N ;
END PINS
REGIONS 1 ;
- south ( 10000 10000 ) ( 970000 90000 ) ;
END REGIONS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED {top_layer} 2000 ( 100000 140000 ) ( 884480 140000 ) ;
END SPECIALNETS
END DESIGN
""")
            return path

        settings.update({"MACRO_COUNT": "1"})
        broken = write("broken.def", "E", 90000, 980000, "TopMetal2")
        fixed = write("fixed.def", "N", 30000, 0, "Metal5")
        sizes = read_lef_sizes([lef])
        outcomes = {}
        for label, path, layer in (("broken", broken, "TopMetal2"), ("fixed", fixed, "Metal5")):
            print(f"Self-test: checking the {label} floorplan", flush=True)
            check = Check()
            run_settings = dict(settings, MAX_ROUTING_LAYER=layer if label == "broken" else settings["MAX_ROUTING_LAYER"])
            check_layout(read_def(path), run_settings, sizes, check)
            outcomes[label] = set(check.failed)
        expected = {"macro orientation", "macros inside core", "macro halos", "pin sides",
                    "routing layers", "grid layers"}
        passed = expected <= outcomes["broken"] and not outcomes["fixed"]
        print(f"Self-test: the broken floorplan failed {sorted(outcomes['broken'])}, "
              f"expected {sorted(expected)}; the fixed one failed {sorted(outcomes['fixed'])}")
        print("Self-test: " + ("PASS" if passed else "FAIL"))
        return 0 if passed else 1
    finally:
        shutil.rmtree(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)

    settings = read_settings(args.config)
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, "lef", macro + ".lef") for macro in settings["MACROS"].split()]
    sizes = read_lef_sizes(lefs)

    print(f"Checking {args.def_file}", flush=True)
    check = Check()
    check_layout(read_def(args.def_file), settings, sizes, check)
    if args.netlist:
        print(f"Checking scan in {args.netlist}", flush=True)
        check_scan(args.netlist, settings, check)
    print(f"{check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
