#!/usr/bin/env python3
"""Cell counts by unit"""

import argparse
import re
import sys
from collections import Counter

# Estimates of the plan at 8 columns, before buffers
ESTIMATES = {
    "u_left_input + u_right_input": 1200,
    "u_matcher.u_band_writer": 800,
    "u_matcher.u_band_scheduler": 1000,
    "u_matcher.u_band_read": 3500,
    "u_matcher.u_sad_array": 13000,
    "u_matcher.u_cost_writer": 400,
    "u_minimum_search": 1600,
    "u_fit_unit": 8000,
    "u_control_registers": 1800,
    "u_disparity_pipe": 200,
    "wrappers and top": 500,
}
TARGET = 32000
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1 or parts[0] in ("u_core_reset", "u_cfg_reset", "u_cost_store"):
        return "wrappers and top"
    if parts[0] in ("u_left_input", "u_right_input"):
        return "u_left_input + u_right_input"
    if parts[0] == "u_matcher" and len(parts) > 2 and parts[1].startswith("u_") \
            and not parts[1].startswith(("u_bank", "u_left_buffer")):
        return "u_matcher." + parts[1]
    if parts[0] == "u_matcher":
        return "u_matcher (own and wrappers)"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--pe-columns", type=int, default=8)
    args = parser.parse_args()

    text = open(args.netlist).read()
    counts = Counter()
    macros = 0
    for cell, name in INSTANCE.findall(text):
        if cell == "module":
            continue
        if cell.startswith("RM_IHPSG13"):
            macros += 1
            continue
        counts[unit_of(name)] += 1
    for unit in [unit for unit in counts if unit.startswith("u_matcher.") and counts[unit] < 10]:
        counts["u_matcher (own and wrappers)"] += counts.pop(unit)
    total = sum(counts.values())

    print(f"Cells by unit at PE_COLUMNS = {args.pe_columns} ({macros} macros not counted)")
    print(f"{'unit':34} {'cells':>8} {'plan':>8} {'ratio':>6}")
    for unit in sorted(counts, key=lambda key: -counts[key]):
        plan = ESTIMATES.get(unit)
        ratio = f"{counts[unit] / plan:6.2f}" if plan else "      "
        print(f"{unit:34} {counts[unit]:8d} {plan or '':>8} {ratio}")
    print(f"{'total':34} {total:8d} {sum(ESTIMATES.values()):8d}")

    # The array and its windows grow with the columns; all else stays
    array = counts.get("u_matcher.u_sad_array", 0)
    if array:
        print()
        print(f"Estimated total by PE_COLUMNS, scaling the array (target {TARGET}):")
        best = None
        for columns in range(6, 13):
            estimate = total + array * (columns / args.pe_columns - 1)
            print(f"  {columns:2d}  {estimate:8.0f}")
            if best is None or abs(estimate - TARGET) < abs(best[1] - TARGET):
                best = (columns, estimate)
        print(f"Nearest {TARGET}: PE_COLUMNS = {best[0]} (estimate, confirm by synthesis)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
