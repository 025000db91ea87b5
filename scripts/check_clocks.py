#!/usr/bin/env python3
"""Clock targets of a routed layout"""

import argparse
import os
import sys
import tempfile

# Window of each SRAM clock ahead of its registers at the slow corner (R8)
ADVANCE_MIN_NS = 0.6
ADVANCE_MAX_NS = 1.0

# Largest gap between the mean register arrivals of clk and cfg_clk at any corner (R15).
# It stays inside the 0.15 ns of hold uncertainty that the constraints give between them.
INSERTION_GAP_NS = 0.15


def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if len(lines) < 2:
        raise ValueError(f"{path} has no rows")
    header = lines[0]
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def check(reports):
    failures = []

    # Check each SRAM clock pin's advance at the slow corner
    rows = [row for row in read_table(os.path.join(reports, "sram_clocks.txt")) if row["corner"] == "slow"]
    if not rows:
        raise ValueError("sram_clocks.txt has no slow-corner rows")
    for row in rows:
        advance = float(row["advance_ns"])
        inside = ADVANCE_MIN_NS <= advance <= ADVANCE_MAX_NS
        print(f"  {row['pin']:46s} advance {advance:6.3f} ns {'pass' if inside else 'FAIL'}")
        if not inside:
            failures.append(f"{row['pin']} advance {advance:.3f} ns outside {ADVANCE_MIN_NS} to {ADVANCE_MAX_NS} ns")
    print(f"Clocks: {len(rows)} SRAM clock pins, advance {min(float(r['advance_ns']) for r in rows):.3f} "
          f"to {max(float(r['advance_ns']) for r in rows):.3f} ns")

    # Compare the mean insertion delay of the two trees at each corner
    means = {}
    for row in read_table(os.path.join(reports, "clocks.txt")):
        means.setdefault(row["corner"], {})[row["clock"]] = float(row["mean_ns"])
    for corner in ("slow", "fast"):
        if corner not in means or set(means[corner]) != {"clk", "cfg_clk"}:
            raise ValueError(f"clocks.txt lacks clk or cfg_clk at the {corner} corner")
        gap = means[corner]["cfg_clk"] - means[corner]["clk"]
        inside = abs(gap) <= INSERTION_GAP_NS
        print(f"Clocks: {corner} clk {means[corner]['clk']:.3f} ns, cfg_clk {means[corner]['cfg_clk']:.3f} ns, "
              f"gap {gap:+.3f} ns {'pass' if inside else 'FAIL'}")
        if not inside:
            failures.append(f"{corner} insertion gap {gap:+.3f} ns over {INSERTION_GAP_NS} ns")
    return failures


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "sram_clocks.txt"), "w") as handle:
            handle.write("pin corner arrival_ns registers_ns advance_ns\n")
            handle.write("u_bank0/A_CLK slow 1.500 2.000 0.500\n")
            handle.write("u_bank1/A_CLK slow 1.200 2.000 0.800\n")
        with open(os.path.join(folder, "clocks.txt"), "w") as handle:
            handle.write("clock corner mean_ns first_ns last_ns spread_ns\n")
            handle.write("clk slow 2.000 1.900 2.100 0.200\ncfg_clk slow 1.650 1.640 1.660 0.020\n")
            handle.write("clk fast 1.000 0.950 1.050 0.100\ncfg_clk fast 0.950 0.940 0.960 0.020\n")
        failures = check(folder)
    expected = 2
    if len(failures) != expected:
        print(f"Self-test: FAIL, {len(failures)} failures on the bad reports, expected {expected}")
        return False
    print("Self-test: the check fails on a late SRAM clock and a short cfg_clk tree, as it should")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", help="report folder of the routed layout")
    parser.add_argument("--self-test", action="store_true", help="run on bad reports first")
    arguments = parser.parse_args()

    if arguments.self_test and not self_test():
        return 1
    if not arguments.reports:
        return 0
    try:
        failures = check(arguments.reports)
    except (OSError, ValueError, KeyError) as error:
        print(f"Clocks: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"Clocks: {failure}")
    print(f"Clocks: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
