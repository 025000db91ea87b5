#!/usr/bin/env python3
"""Failing timing endpoints of a sign-off run, grouped by class"""

import argparse
import re
import sys
from collections import defaultdict

# Classes in the order they are tried: the first whose pattern matches the start or end wins
CLASSES = (
    ("ports", lambda start, end, kind: kind.startswith("output") or "/" not in start or "/" not in end),
    ("SRAM read data", lambda start, end, kind: re.search(r"\.u_macro/", start)),
    ("SRAM inputs", lambda start, end, kind: re.search(r"\.u_macro/", end)),
    ("spare cells", lambda start, end, kind: "spare_" in start or "spare_" in end),
    ("reset release", lambda start, end, kind: kind in ("recovery", "removal")),
    ("bank arbiter", lambda start, end, kind: "u_bank_arbiter" in start + end or "band_writer.bank_address" in end),
    ("SAD array and broadcast", lambda start, end, kind: "u_sad_array" in end),
    ("minimum search", lambda start, end, kind: re.search(r"u_(minimum_search|minimum_second_pass|cost_writer)", end)),
    ("fit and solver", lambda start, end, kind: "u_fit_unit" in end or "u_result_port" in end),
    ("register file (cfg_clk)", lambda start, end, kind: "u_control_registers" in end),
    ("band read and scheduler", lambda start, end, kind: re.search(r"u_(band_read|band_scheduler|band_writer)", end)),
)


def classify(start, end, kind):
    for name, test in CLASSES:
        if test(start, end, kind):
            return name
    return "other"


def read_slacks(path):
    """Slack rows of a sign-off run's sta.tsv: (check, slack, end, start)"""
    rows = []
    with open(path) as facts:
        for number, line in enumerate(facts, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path} line {number}: {len(fields)} fields in a slack row")
            rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path} has no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="OUT/timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints below this slack (ns)")
    parser.add_argument("--check", default="setup", help="setup or hold (each with its output, recovery or removal rows)")
    parser.add_argument("--worst", type=int, default=0, help="also print this many worst endpoints of each class")
    args = parser.parse_args()

    kinds = {"setup": ("setup", "output setup", "recovery"), "hold": ("hold", "output hold", "removal")}[args.check]
    rows = [row for row in read_slacks(args.facts) if row[0] in kinds]
    classes = defaultdict(list)
    for kind, slack, end, start in rows:
        classes[classify(start, end, kind)].append((slack, end, start))

    print(f"{args.check} endpoints below {args.limit} ns by class")
    print(f"{'class':28s} {'failing':>8s} {'of':>6s} {'worst_ns':>9s}  worst path")
    failing = 0
    for name in sorted(classes, key=lambda key: min(classes[key])[0]):
        entries = sorted(classes[name])
        count = sum(1 for entry in entries if entry[0] < args.limit)
        failing += count
        slack, end, start = entries[0]
        print(f"{name:28s} {count:8d} {len(entries):6d} {slack:9.3f}  {start} -> {end}")
        for slack, end, start in entries[1:args.worst]:
            print(f"{'':28s} {'':8s} {'':6s} {slack:9.3f}  {start} -> {end}")
    print(f"{'total':28s} {failing:8d} {len(rows):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
