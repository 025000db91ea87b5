#!/usr/bin/env python3
"""Power breakdown of a sign-off power run"""

import argparse
import collections
import csv
import re
import statistics
import sys

GROUPS = ("flip-flops", "clock-tree cells and gates", "SRAMs", "other logic")
REGISTER = re.compile(r"sg13g2_s?dfr")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_clock_tree(def_path):
    """Clock nets of the routed DEF as driver instance -> loads, and each instance's clock driver"""
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    loads = collections.defaultdict(list)
    driver_of = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)([^;]*)", nets):
        if "USE CLOCK" not in match.group(3):
            continue
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        drivers = [instance for instance, pin in pins if pin in ("X", "Y", "GCLK")]
        driver = drivers[0] if drivers else "PIN " + next((pin for instance, pin in pins if instance == "PIN"), "?")
        for instance, pin in pins:
            if instance == "PIN" or instance == driver:
                continue
            loads[driver].append(instance)
            driver_of[instance] = driver
    return loads, driver_of


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "spares" if instance.startswith("spare_") else "top level (clock tree, ports, ties)"
    if parts[0] == "u_matcher" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="power/ folder of a sign-off run (instances.tsv)")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(f"{arguments.power_dir}/instances.tsv"), delimiter="\t"))
    if not rows:
        print("Power breakdown: FAIL, no instance rows")
        return 1
    cell = {row["instance"].replace("\\", ""): row["cell"] for row in rows}
    power = {row["instance"].replace("\\", ""): float(row["total_w"]) * 1e3 for row in rows}
    loads, driver_of = read_clock_tree(arguments.def_file)
    if not loads:
        print("Power breakdown: FAIL, the DEF has no clock nets")
        return 1
    activity = read_activity(arguments.activity)
    if not activity:
        print("Power breakdown: FAIL, no activity lines read")
        return 1
    total = sum(power.values())
    clock_cells = set(loads) & set(cell)

    def group_of(name):
        if cell[name].startswith("RM_IHPSG13"):
            return "SRAMs"
        if name in clock_cells or cell[name] == "sg13g2_slgcp_1":
            return "clock-tree cells and gates"
        if REGISTER.match(cell[name]):
            return "flip-flops"
        return "other logic"

    # Group and unit tables
    print("Power by group (mW)")
    by_group = collections.Counter()
    count = collections.Counter()
    for name in power:
        by_group[group_of(name)] += power[name]
        count[group_of(name)] += 1
    for group in GROUPS:
        print(f"  {group:28s} {count[group]:7d} cells {by_group[group]:8.2f}")
    print(f"  {'total':28s} {len(power):7d} cells {total:8.2f}")

    print("\nPower by unit (mW)")
    by_unit = collections.defaultdict(collections.Counter)
    for name in power:
        unit = "clock tree (buffers)" if name in clock_cells and cell[name] != "sg13g2_slgcp_1" else unit_of(name)
        by_unit[unit][group_of(name)] += power[name]
    print(f"  {'unit':38s} {'flops':>7s} {'clock':>7s} {'SRAMs':>7s} {'logic':>7s} {'total':>7s}")
    for unit, groups in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:38s} " + " ".join(f"{groups[group]:7.2f}" for group in GROUPS) + f" {sum(groups.values()):7.2f}")

    # Each register's gate, through buffers up to the root
    def gate_above(name):
        seen = 0
        while name in driver_of and seen < 64:
            name = driver_of[name]
            if name in cell and cell[name] == "sg13g2_slgcp_1":
                return name
            seen += 1
        return None

    registers = [name for name in power if REGISTER.match(cell[name])]
    ungated = {name for name in registers if gate_above(name) is None}

    # Clock-pin power of a register: a register of the same cell whose output never toggled
    idle = collections.defaultdict(list)
    for name in registers:
        toggles = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", (None, None)))[0]
        if toggles == 0:
            idle[cell[name]].append(power[name])
    clock_pin = {master: statistics.median(values) for master, values in idle.items()}

    # Tree buffers whose every sink is in a set
    sinks = {}

    def sinks_of(name):
        if name not in sinks:
            found = set()
            for load in loads.get(name, []):
                if load in loads and cell.get(load) != "sg13g2_slgcp_1":
                    found |= sinks_of(load)
                else:
                    found.add(load)
            sinks[name] = found
        return sinks[name]

    buffers = [name for name in clock_cells if cell[name] != "sg13g2_slgcp_1"]

    def report_set(title, members):
        only = [name for name in buffers if sinks_of(name) and sinks_of(name) <= members]
        shared_leaves = [name for name in buffers if name not in only and sinks_of(name) & members
                         and not any(load in loads for load in loads[name])]
        pins = sum(clock_pin.get(cell[name], 0.0) for name in members)
        print(f"\n{title}")
        print(f"  registers                    {len(members):7d}, {sum(power[name] for name in members):8.2f} mW in all")
        print(f"  their clock pins (estimate)           {pins:8.2f} mW")
        print(f"  tree buffers serving only them {len(only):5d}, {sum(power[name] for name in only):8.2f} mW")
        print(f"  leaf buffers shared with others {len(shared_leaves):4d}, {sum(power[name] for name in shared_leaves):8.2f} mW")

    print("\nClock-pin power of an idle register, by cell (median of registers whose output never toggled)")
    for master, value in sorted(clock_pin.items()):
        print(f"  {master:24s} {value * 1e3:8.2f} uW ({len(idle[master])} registers)")

    report_set("Registers without a clock gate (spares excluded)", {name for name in ungated if not name.startswith("spare_")})
    by_unit_ungated = collections.Counter(unit_of(name) for name in ungated if not name.startswith("spare_"))
    for unit, number in by_unit_ungated.most_common():
        print(f"    {unit:36s} {number:6d}")
    report_set("Spare flip-flops", {name for name in registers if name.startswith("spare_")})
    spare_cells = [name for name in power if name.startswith("spare_")]
    print(f"  every spare cell                     {len(spare_cells):5d}, {sum(power[name] for name in spare_cells):8.2f} mW")

    # SRAM enables
    print("\nSRAM enable rate over the workload")
    for name in sorted(name for name in power if cell[name].startswith("RM_IHPSG13")):
        rates = []
        for port in ("A", "B"):
            if f"{name}.{port}_MEN" in activity:
                rates.append(f"{port}_MEN {activity[f'{name}.{port}_MEN'][1] * 100:5.1f}%")
        if not rates:
            print(f"Power breakdown: FAIL, no enable activity for {name}")
            return 1
        print(f"  {name:42s} {', '.join(rates):26s} {power[name]:6.3f} mW")

    # Array activity
    print("\nSAD array")
    for label, pattern in (("window fills issued (walk_more)", r"u_band_scheduler\.walk_more\$\S*\.Q$"),
                           ("grid state bit 0 (scan or run)", r"u_band_scheduler\.grid_state\[0\]\$\S*\.Q$"),
                           ("grid state bit 1 (wait or run)", r"u_band_scheduler\.grid_state\[1\]\$\S*\.Q$")):
        found = [value for key, value in activity.items() if re.search(pattern, key)]
        if len(found) != 1:
            print(f"Power breakdown: FAIL, {len(found)} pins match {pattern}")
            return 1
        print(f"  {label:36s} high {found[0][1] * 100:5.1f}% of the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
