#!/usr/bin/env python3
"""Clock gates, gated registers and hold multiplexers by unit of a netlist"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*\\?([^()\s]*)\s*\)")


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if parts[0] == "u_matcher" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or routed netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = []
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells.append((cell, name, pins))
        for pin, net in pins.items():
            if pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                drivers[net] = name
            else:
                loads[net].append((cell, name, pin))
    if not cells:
        print("Gating counts: FAIL, no cells read")
        return 1

    # Follow each inferred gate's output through clock buffers to its registers
    output = {name: pins.get("X") for cell, name, pins in cells if cell.startswith(("sg13g2_buf", "sg13g2_inv"))}
    gated = set()
    gates = collections.Counter()
    for cell, name, pins in cells:
        if cell != "sg13g2_slgcp_1" or "clockgate" not in name:
            continue
        gates[unit_of(name)] += 1
        stack = [pins["GCLK"]]
        while stack:
            for load_cell, load, pin in loads.get(stack.pop(), []):
                if load in output and output[load]:
                    stack.append(output[load])
                elif pin == "CLK" and load_cell != "sg13g2_slgcp_1":
                    gated.add(load)

    registers = collections.Counter()
    behind = collections.Counter()
    held = collections.Counter()
    for cell, name, pins in cells:
        if not re.match(r"sg13g2_s?dfr", cell):
            continue
        unit = unit_of(name)
        registers[unit] += 1
        if name in gated:
            behind[unit] += 1
        elif re.search(r"\$_S?DFFE_", name):
            held[unit] += 1
    print(f"{'unit':32s} {'registers':>9s} {'gates':>6s} {'behind':>7s} {'held':>6s}")
    for unit in sorted(registers, key=lambda unit: -registers[unit]):
        print(f"{unit:32s} {registers[unit]:9d} {gates[unit]:6d} {behind[unit]:7d} {held[unit]:6d}")
    print(f"{'total':32s} {sum(registers.values()):9d} {sum(gates.values()):6d} {sum(behind.values()):7d} "
          f"{sum(held.values()):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
