#!/usr/bin/env python3
"""Registers of a revised netlist that its start layout lacks, as synthesis name patterns"""

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*sg13g2_s?dfr\w*\s+\\?(\S+)\s*\(", re.M)


def registers(path):
    return {name for name in REGISTER.findall(open(path).read())}


def pattern(name):
    """u_unit.word[3]$_SDFFE_PP0P_ becomes u_unit/word, every scope being a unit kept apart"""
    base = re.sub(r"\\?\[\d+\\?\]$", "", name.split("$")[0].replace("\\", ""))
    return base.replace(".", "/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    arguments = parser.parse_args()

    start = registers(arguments.start)
    revised = registers(arguments.revised)
    if not start or not revised:
        print("New registers: FAIL, a netlist has no registers", file=sys.stderr)
        return 1
    new = sorted(revised - start)
    patterns = sorted({pattern(name) for name in new})
    print(f"New registers: {len(new)} bits in {len(patterns)} words: {' '.join(patterns)}", file=sys.stderr)
    print(" ".join(patterns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
