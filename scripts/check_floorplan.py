#!/usr/bin/env python3
"""Floorplan, scan and spare-cell check of a placed design"""

import argparse
import bisect
import fnmatch
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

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
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI")
SPARE_NAME = re.compile(r"^spare_(.+)_(\d+)_(\d+|tie_low_\d+|tie_high_\d+)$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
REACH_STEP = 20.0


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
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


def read_lef_pins(paths):
    """Signal pins of each cell: cell -> {pin: direction}"""
    pins = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell, pin = words[1], None
            elif words[0] == "PIN" and cell and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and len(words) > 1:
                pins[cell][pin] = words[1]
            elif words[0] == "USE" and pin and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                pins[cell].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, cell):
                if words[1] == cell:
                    cell = None
                pin = None
    return pins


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


def net_drivers(instances):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, pin)
    return driver


def check_scan(instances, settings, check):
    driver = net_drivers(instances)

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
            if pin not in OUTPUT_PINS:
                loads[net] += 1
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    tree = [net for net in loads if net == "scan_en" or net.startswith("scan_enable_net")]
    largest = max(loads[net] for net in tree) if tree else 0
    check.result("scan enable tree", len(tree) > 1 and largest <= fanout,
                 f"{len(tree)} nets, largest fanout {largest}, limit {fanout}")


def spare_islands(design):
    """Spare cells grouped by island: (region, index) -> {name: component}, and the misnamed"""
    islands = defaultdict(dict)
    misnamed = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            islands[(match.group(1), int(match.group(2)))][name] = component
        else:
            misnamed.append(name)
    return islands, misnamed


def island_plan(region, settings, pins):
    """Cells and flip-flop clocks that an island of the region must hold"""
    gates = settings["SPARE_GATES"].split()
    clocks = {"clk": int(settings["SPARE_CLK_FLOPS"]), "cfg_clk": 0}
    if region in settings["SPARE_CFG_REGIONS"].split():
        clocks["cfg_clk"] = int(settings["SPARE_CFG_FLOPS"])
    flops = sum(clocks.values())
    fanout = int(settings["TIE_FANOUT"])
    low_loads = sum(1 for gate in gates for direction in pins[gate].values() if direction == "INPUT") + flops
    cells = Counter(gates)
    cells[settings["SPARE_FLOP"]] += flops
    cells[TIE_LOW] += math.ceil(low_loads / fanout)
    cells[TIE_HIGH] += math.ceil(flops / fanout)
    return +cells, clocks


def check_spares(design, instances, settings, sizes, pins, check):
    islands, misnamed = spare_islands(design)
    pitch = float(settings["SPARE_PITCH"])
    logic_regions = settings["SPARE_REGIONS"].split()
    channels = sorted(name for name in design["regions"] if name.startswith("channel_"))
    flop_cell = settings["SPARE_FLOP"]
    cell_count = sum(len(cells) for cells in islands.values())
    if not islands:
        empty = "no spare cells in the DEF"
    elif not design["regions"]:
        empty = "no REGIONS section in the DEF"
    else:
        empty = None

    # Count the islands of each region
    found = Counter(region for region, index in islands)
    wrong = [f"{name} not named by island" for name in misnamed]
    planned = 0
    for region in logic_regions:
        boxes = design["regions"].get(region)
        if not boxes:
            wrong.append(f"region {region} missing")
            continue
        count = sum(math.ceil((box[2] - box[0]) / pitch - 1e-6) * math.ceil((box[3] - box[1]) / pitch - 1e-6)
                    for box in boxes)
        planned += count
        if found[region] != count:
            wrong.append(f"{region} {found[region]} of {count}")
    for region in channels:
        planned += 1
        if found[region] != 1:
            wrong.append(f"{region} {found[region]} of 1")
    wrong += [f"{found[region]} in {region}" for region in sorted(set(found) - set(logic_regions) - set(channels))]
    check.result("spare islands", not empty and not wrong,
                 empty or f"{len(islands)} islands with {cell_count} cells, {planned} planned for "
                 f"{len(logic_regions)} regions and {len(channels)} pair channels, {len(wrong)} wrong {wrong[:3]}")

    # Compare each island's cells with the plan
    unknown = sorted({cell for cell in settings["SPARE_GATES"].split() + [flop_cell] if cell not in pins})
    plans = {region: island_plan(region, settings, pins) for region in {key[0] for key in islands}} if not unknown else {}
    wrong = []
    for (region, index), cells in sorted(islands.items()):
        if unknown:
            break
        have = Counter(component[0] for component in cells.values())
        want = plans[region][0]
        if have != want:
            short = sorted((want - have).elements())
            extra = sorted((have - want).elements())
            wrong.append(f"spare_{region}_{index} lacks {short} has extra {extra}")
        for name, component in cells.items():
            tie = re.search(r"_(tie_low|tie_high)_\d+$", name)
            wanted = {"tie_low": TIE_LOW, "tie_high": TIE_HIGH}.get(tie.group(1)) if tie else None
            if (wanted and component[0] != wanted) or (not wanted and component[0] in (TIE_LOW, TIE_HIGH)):
                wrong.append(f"{name} is a {component[0]}")
    sizes_seen = sorted({sum(plan[0].values()) for plan in plans.values()})
    check.result("spare mix", not empty and not unknown and not wrong,
                 empty or (f"no pins in the LEF for {unknown}" if unknown else
                           f"{len(islands)} islands of {' or '.join(map(str, sizes_seen))} cells, "
                           f"{len(wrong)} differ from the plan {wrong[:3]}"))

    # Find each island's centre from its placed cells
    centres = {}
    for key, cells in islands.items():
        boxes = [cell_box(c, sizes) for c in cells.values() if c[2] is not None and c[0] in sizes]
        if boxes:
            centres[key] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Keep every cell inside its island's region
    outside = []
    stray_cells = 0
    for (region, index), cells in sorted(islands.items(), key=lambda item: item[0][1]):
        boxes = design["regions"].get(region, [])
        count = 0
        for name, component in cells.items():
            if component[2] is None or component[0] not in sizes:
                count += 1
                continue
            box = cell_box(component, sizes)
            if not any(b[0] - 1e-6 <= box[0] and box[2] <= b[2] + 1e-6 and b[1] - 1e-6 <= box[1]
                       and box[3] <= b[3] + 1e-6 for b in boxes):
                count += 1
        if count:
            stray_cells += count
            x, y = centres.get((region, index), (math.nan, math.nan))
            host = next((name for name, others in design["regions"].items()
                         if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in others)), "no region")
            outside.append(f"spare_{region}_{index} {count} cells, centre ({x:.0f}, {y:.0f}) in {host}")
    check.result("spares inside regions", not empty and not outside,
                 empty or f"{stray_cells} of {cell_count} cells outside their island's region, "
                 f"in {len(outside)} islands {outside[:4]}")

    # Measure from the row points of each logic region, where cells can stand, to the nearest
    # island of that region. Points over macros and their halos have no rows.
    row_spans = {}
    for row in design["rows"]:
        row_spans.setdefault(round(row[1], 3), []).append((row[0], row[2]))
    row_bottoms = sorted(row_spans)

    def on_row(x, y):
        index = bisect.bisect_right(row_bottoms, y) - 1
        if index < 0 or y >= row_bottoms[index] + 3.78:
            return False
        return any(low <= x < high for low, high in row_spans[row_bottoms[index]])

    worst = (0.0, None, None)
    points = 0
    beyond = Counter()
    for region in logic_regions:
        region_centres = [centre for key, centre in centres.items() if key[0] == region]
        for box in design["regions"].get(region, []):
            columns = math.ceil((box[2] - box[0]) / REACH_STEP)
            rows = math.ceil((box[3] - box[1]) / REACH_STEP)
            for column in range(columns + 1):
                x = min(box[0] + column * REACH_STEP, box[2] - 0.01)
                for row in range(rows + 1):
                    y = min(box[1] + row * REACH_STEP, box[3] - 0.01)
                    if not on_row(x, y):
                        continue
                    points += 1
                    distance = min((abs(x - cx) + abs(y - cy) for cx, cy in region_centres), default=math.inf)
                    if distance > pitch + 1e-6:
                        beyond[region] += 1
                    if distance > worst[0]:
                        worst = (distance, (x, y), region)
    where = f" at ({worst[1][0]:.0f}, {worst[1][1]:.0f}) in {worst[2]}" if worst[1] else ""
    check.result("spare reach", not empty and points > 0 and not beyond,
                 empty or f"farthest point {worst[0]:.0f} um{where}, limit {pitch:.0f} um, "
                 f"{sum(beyond.values())} of {points} points on a {REACH_STEP:.0f} um grid beyond it {dict(beyond)}")

    # Check that the spares are fixed
    loose = sorted(name for cells in islands.values() for name, c in cells.items() if c[1] != "FIXED")
    check.result("spares fixed", not empty and not loose,
                 empty or f"{cell_count - len(loose)} of {cell_count} cells FIXED, not fixed {loose[:3]}")

    # Check the ties in the netlist
    if instances is None:
        check.result("spare ties", False, "no netlist given")
        check.result("spare clocks and scan", False, "no netlist given")
        return
    driver = net_drivers(instances)
    loads = Counter()
    for name, (cell, pin_nets) in instances.items():
        for pin, net in pin_nets.items():
            if pin not in OUTPUT_PINS:
                loads[net] += 1
    fanout = int(settings["TIE_FANOUT"])
    problems = []
    tied_low = tied_high = ties = largest = 0

    def tied(name, pin, prefix, cell):
        net = instances[name][1].get(pin)
        source = driver.get(net)
        if source and source[1] == cell and source[0].startswith(prefix + "_tie_"):
            return True
        problems.append(f"{name}/{pin} on {net or 'nothing'}")
        return False

    for (region, index), cells in sorted(islands.items()):
        prefix = f"spare_{region}_{index}"
        for name in sorted(cells):
            if name not in instances:
                problems.append(f"{name} not in the netlist")
                continue
            cell, pin_nets = instances[name]
            if cell in (TIE_LOW, TIE_HIGH):
                ties += 1
                net = pin_nets.get("L_LO" if cell == TIE_LOW else "L_HI")
                largest = max(largest, loads[net] if net else 0)
                if net is None or loads[net] > fanout:
                    problems.append(f"{name} drives {loads[net] if net else 0} loads")
            elif cell == flop_cell:
                tied_low += tied(name, "D", prefix, TIE_LOW)
                tied_high += tied(name, "RESET_B", prefix, TIE_HIGH)
            elif cell not in pins:
                problems.append(f"{name} is a {cell}, which the LEF lacks")
            else:
                for pin, direction in sorted(pins[cell].items()):
                    if direction == "INPUT":
                        tied_low += tied(name, pin, prefix, TIE_LOW)
    check.result("spare ties", not empty and ties > 0 and not problems,
                 empty or f"{tied_low} inputs tied low and {tied_high} resets tied high by {ties} tie cells, "
                 f"largest tie fanout {largest}, limit {fanout}, {len(problems)} problems {problems[:3]}")

    # Trace the flip-flops' clock and scan enable to their ports
    def root_of(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return net
            name, cell, pin = source
            if not TREE_CELL.match(cell):
                return f"{cell} {name}"
            net = instances[name][1].get("A")
        return None

    problems = []
    flops = Counter()
    for (region, index), cells in sorted(islands.items()):
        clocks = Counter()
        for name in sorted(cells):
            if name not in instances or instances[name][0] != flop_cell:
                continue
            pin_nets = instances[name][1]
            clock = root_of(pin_nets.get("CLK"))
            clocks[clock] += 1
            enable = root_of(pin_nets.get("SCE"))
            if enable != "scan_en":
                problems.append(f"{name} scan enable from {enable}")
            source = driver.get(pin_nets.get("SCD"))
            if pin_nets.get("SCD") is None or (source and source[1] in (TIE_LOW, TIE_HIGH)):
                problems.append(f"{name} scan data on {pin_nets.get('SCD') or 'nothing'}")
        wanted = +Counter(island_plan(region, settings, pins)[1]) if not unknown else Counter()
        if clocks != wanted:
            problems.append(f"spare_{region}_{index} flip-flops on {dict(clocks)}, planned {dict(wanted)}")
        flops.update(clocks)
    count = sum(flops.values())
    check.result("spare clocks and scan", not empty and count > 0 and not problems,
                 empty or f"{count} flip-flops, {flops['clk']} on clk and {flops['cfg_clk']} on cfg_clk, "
                 f"{len(problems)} problems {problems[:3]}")


# Sizes and signal pins of the cells in the self-test's layouts
TEST_CELLS = {
    BANK_MACRO: (784.48, 191.34, {}),
    "sg13g2_inv_1": (1.44, 3.78, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_nand2_1": (1.92, 3.78, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_mux2_1": (4.8, 3.78, {"A0": "INPUT", "A1": "INPUT", "S": "INPUT", "X": "OUTPUT"}),
    "sg13g2_sdfrbpq_1": (16.8, 3.78, {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "SCD": "INPUT",
                                      "SCE": "INPUT", "Q": "OUTPUT"}),
    TIE_LOW: (1.92, 3.78, {"L_LO": "OUTPUT"}),
    TIE_HIGH: (1.92, 3.78, {"L_HI": "OUTPUT"}),
}
TEST_SPARES = {"SPARE_PITCH": "200", "SPARE_REGIONS": "south", "SPARE_CFG_REGIONS": "south",
               "SPARE_GATES": "sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_mux2_1",
               "SPARE_FLOP": "sg13g2_sdfrbpq_1"}
TEST_REGIONS = {"south": (10.0, 10.0, 970.0, 90.0), "channel_u_bank0": (10.0, 120.0, 70.0, 300.0)}


def test_islands(settings, damaged):
    """DEF components and netlist of spare islands laid out as the flow does, with one fault an
    island when damaged"""
    pins = {cell: entry[2] for cell, entry in TEST_CELLS.items()}
    fanout = int(settings["TIE_FANOUT"])
    pitch = float(settings["SPARE_PITCH"])
    points = []
    for region, box in TEST_REGIONS.items():
        width, height = box[2] - box[0], box[3] - box[1]
        columns = 1 if region.startswith("channel_") else math.ceil(width / pitch)
        rows = 1 if region.startswith("channel_") else math.ceil(height / pitch)
        for column in range(columns):
            for row in range(rows):
                points.append((region, len(points), box[0] + (column + 0.5) * width / columns,
                               box[1] + (row + 0.5) * height / rows))

    # Damage one island for each check: a missing gate, an input off its tie, a gated clock, a
    # cell not fixed, an island too far from the region's end, one outside its channel and one
    # too many in the channel
    if damaged:
        region, index, x, y = points[4]
        points[4] = (region, index, x - 144, y)
        region, index, x, y = points[5]
        points[5] = (region, index, x, 105.0)
        points.append(("channel_u_bank0", 6, 40.0, 250.0))

    components = []
    netlist = ["module test (clk, cfg_clk, scan_en, isp_left_tvalid);",
               " sg13g2_slgcp_1 u_clock_gate (.GCLK(gated_clk), .CLK(clk), .GATE(isp_left_tvalid));"]
    scan_net = "scan_in[0]"
    for region, index, x, y in points:
        prefix = f"spare_{region}_{index}"
        plan = [(cell, None) for cell in settings["SPARE_GATES"].split()]
        clocks = island_plan(region, settings, pins)[1]
        plan += [(settings["SPARE_FLOP"], clock) for clock in ("clk", "cfg_clk") for _ in range(clocks[clock])]
        cells = []
        low_loads = []
        high_loads = []
        for number, (cell, clock) in enumerate(plan):
            name = f"{prefix}_{number}"
            connections = {}
            if clock:
                low_loads.append((connections, "D"))
                high_loads.append((connections, "RESET_B"))
                connections.update(CLK=clock, SCE="scan_en", SCD=scan_net, Q=f"{prefix}_scan_{number}")
                scan_net = connections["Q"]
            else:
                low_loads += [(connections, pin) for pin, way in pins[cell].items() if way == "INPUT"]
            cells.append([name, cell, connections])
        for kind, cell, pin, loads in (("low", TIE_LOW, "L_LO", low_loads), ("high", TIE_HIGH, "L_HI", high_loads)):
            for tie, first in enumerate(range(0, len(loads), fanout)):
                net = f"{prefix}_tie_{kind}_net_{tie}"
                cells.append([f"{prefix}_tie_{kind}_{tie}", cell, {pin: net}])
                for connections, load in loads[first:first + fanout]:
                    connections[load] = net

        if damaged and index == 0:
            cells = [entry for entry in cells if entry[1] != "sg13g2_nand2_1"]
        if damaged and index == 1:
            next(entry for entry in cells if entry[1] == "sg13g2_mux2_1")[2]["S"] = "isp_left_tvalid"
        if damaged and index == 2:
            next(entry for entry in cells if entry[1] == settings["SPARE_FLOP"])[2]["CLK"] = "gated_clk"

        # Place half the cells in the row at the island's point and half in the row above
        half = (len(cells) + 1) // 2
        span = max(sum(TEST_CELLS[entry[1]][0] for entry in cells[:half]),
                   sum(TEST_CELLS[entry[1]][0] for entry in cells[half:]))
        row = int((y - 10.0) / 3.78)
        for position, (name, cell, connections) in enumerate(cells):
            if position in (0, half):
                left = round((x - span / 2) / 0.48) * 480
            level = row + (position >= half)
            status = "PLACED" if damaged and index == 3 and position == 0 else "FIXED"
            components.append(f"- {name} {cell} + {status} ( {left} {10000 + level * 3780} ) "
                              f"{'N' if level % 2 == 0 else 'FS'} ;")
            left += round(TEST_CELLS[cell][0] * 1000)
            body = ", ".join(f".{pin}({net})" for pin, net in connections.items())
            netlist.append(f" {cell} {name} ({body});")
    netlist.append("endmodule")
    return components, "\n".join(netlist) + "\n"


def self_test(args):
    """Feed the check a floorplan broken on purpose and see that it fails, then the same fixed"""
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        settings = dict(read_settings(args.config))
        lef = os.path.join(folder, "cells.lef")
        with open(lef, "w") as out:
            for cell, (width, height, cell_pins) in TEST_CELLS.items():
                out.write(f"MACRO {cell}\n  SIZE {width} BY {height} ;\n")
                for pin, direction in list(cell_pins.items()) + [("VDD", "INOUT"), ("VSS", "INOUT")]:
                    use = {"VDD": "POWER", "VSS": "GROUND"}.get(pin, "SIGNAL")
                    out.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {pin}\n")
                out.write(f"END {cell}\n")

        def write(name, orient, cell_y, pin_x, top_layer, spares):
            path = os.path.join(folder, name)
            rows = "\n".join(f"ROW row_{index} CoreSite 10000 {10000 + index * 3780} "
                             f"{'N' if index % 2 == 0 else 'FS'} DO 2000 BY 1 STEP 480 0 ;" for index in range(80))
            regions = "\n".join(f"- {region} ( {round(box[0] * 1000)} {round(box[1] * 1000)} ) "
                                f"( {round(box[2] * 1000)} {round(box[3] * 1000)} ) ;"
                                for region, box in TEST_REGIONS.items())
            spare_lines = "".join(line + "\n" for line in spares)
            with open(path, "w") as out:
                out.write(f"""VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 980000 320000 ) ;
{rows}
COMPONENTS {2 + len(spares)} ;
- u_bank0 {BANK_MACRO} + FIXED ( 100000 100000 ) {orient} ;
- u_cell sg13g2_inv_1 + PLACED ( 120000 {cell_y} ) N ;
{spare_lines}END COMPONENTS
PINS 2 ;
- isp_left_tvalid + NET isp_left_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( {pin_x} 50000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -1100 -1000 ) ( 1100 1000 ) + FIXED ( 500000 1000 ) N ;
END PINS
REGIONS {len(TEST_REGIONS)} ;
{regions}
END REGIONS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED {top_layer} 2000 ( 100000 140000 ) ( 884480 140000 ) ;
END SPECIALNETS
END DESIGN
""")
            return path

        def write_netlist(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as out:
                out.write(text)
            return path

        settings.update(TEST_SPARES, MACRO_COUNT="1")
        broken_spares, broken_netlist = test_islands(settings, True)
        fixed_spares, fixed_netlist = test_islands(settings, False)
        broken = write("broken.def", "E", 90000, 980000, "TopMetal2", broken_spares)
        fixed = write("fixed.def", "N", 30000, 0, "Metal5", fixed_spares)
        bare = write("bare.def", "N", 30000, 0, "Metal5", [])
        broken_v = write_netlist("broken.v", broken_netlist)
        fixed_v = write_netlist("fixed.v", fixed_netlist)
        sizes = read_lef_sizes([lef])
        pins = read_lef_pins([lef])
        outcomes = {}
        for label, path, netlist in (("broken", broken, broken_v), ("fixed", fixed, fixed_v),
                                     ("spareless", bare, fixed_v)):
            print(f"Self-test: checking the {label} floorplan", flush=True)
            check = Check()
            run_settings = dict(settings, MAX_ROUTING_LAYER="TopMetal2" if label == "broken" else settings["MAX_ROUTING_LAYER"])
            design = read_def(path)
            check_layout(design, run_settings, sizes, check)
            check_spares(design, read_netlist(netlist), run_settings, sizes, pins, check)
            outcomes[label] = set(check.failed)
        spare_checks = {"spare islands", "spare mix", "spares inside regions", "spare reach", "spares fixed",
                        "spare ties", "spare clocks and scan"}
        expected = {"macro orientation", "macros inside core", "macro halos", "pin sides",
                    "routing layers", "grid layers"} | spare_checks
        passed = expected <= outcomes["broken"] and not outcomes["fixed"] and outcomes["spareless"] == spare_checks
        print(f"Self-test: the broken floorplan failed {sorted(outcomes['broken'])}, "
              f"expected {sorted(expected)}; the fixed one failed {sorted(outcomes['fixed'])}; "
              f"the one without spares failed {sorted(outcomes['spareless'])}")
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
    pins = read_lef_pins(lefs)

    print(f"Checking {args.def_file}", flush=True)
    check = Check()
    design = read_def(args.def_file)
    check_layout(design, settings, sizes, check)
    instances = None
    if args.netlist:
        print(f"Checking scan in {args.netlist}", flush=True)
        instances = read_netlist(args.netlist)
        check_scan(instances, settings, check)
    print("Checking spare cells", flush=True)
    check_spares(design, instances, settings, sizes, pins, check)
    print(f"{check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
