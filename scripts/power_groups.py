#!/usr/bin/env python3
"""Power by cell group from the sign-off power report"""

import argparse
import collections
import csv
import re
import sys


def clock_cells(def_path):
    """Instances that drive a clock net of the routed DEF"""
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drivers = set()
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)([^;]*)", nets):
        if "USE CLOCK" not in match.group(3):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin in ("X", "Y", "GCLK"):
                drivers.add(instance.replace("\\", ""))
    return drivers


def group_of(instance, cell, clock):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if instance in clock or cell == "sg13g2_slgcp_1":
        return "clock-tree cells and gates"
    if re.match(r"sg13g2_s?dfr", cell):
        return "flip-flops"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    arguments = parser.parse_args()

    clock = clock_cells(arguments.def_file)
    if not clock:
        print("Power groups: FAIL, the DEF has no clock nets")
        return 1
    power = collections.Counter()
    count = collections.Counter()
    for row in csv.DictReader(open(arguments.instances), delimiter="\t"):
        group = group_of(row["instance"].replace("\\", ""), row["cell"], clock)
        power[group] += float(row["total_w"])
        count[group] += 1
    if not count:
        print("Power groups: FAIL, no instance rows")
        return 1
    for group in ("flip-flops", "clock-tree cells and gates", "SRAMs", "other logic"):
        print(f"{group:28s} {count[group]:7d} cells {power[group] * 1e3:8.2f} mW")
    print(f"{'total':28s} {sum(count.values()):7d} cells {sum(power.values()) * 1e3:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
