#!/usr/bin/env python3
# Functional ECO patch from a revised netlist

import argparse
import collections
import math
import re
import sys

import netlist_values

SCAN_CELLS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
MAX_FANOUT = 8
SPARSE_LIMIT = 16
MAX_TRIALS = 40
COPY_TRIALS = 4
SPARE_PREFIX = "spare_"

# Cells that the spare islands lack, written as spare cells: each piece is a master, its
# inputs (pins of the cell or earlier pieces' outputs) and its output
SPARE_PIECES = {
    "sg13g2_inv_2": [("sg13g2_inv_1", {"A": "A"}, "Y")],
    "sg13g2_inv_4": [("sg13g2_inv_1", {"A": "A"}, "Y")],
    "sg13g2_buf_1": [("sg13g2_buf_4", {"A": "A"}, "X")],
    "sg13g2_buf_2": [("sg13g2_buf_4", {"A": "A"}, "X")],
    "sg13g2_nand2_2": [("sg13g2_nand2_1", {"A": "A", "B": "B"}, "Y")],
    "sg13g2_nor2_2": [("sg13g2_nor2_1", {"A": "A", "B": "B"}, "Y")],
    "sg13g2_and2_2": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "X")],
    "sg13g2_nand2b_1": [("sg13g2_inv_1", {"A": "A_N"}, "inverted"), ("sg13g2_nand2_1", {"A": "inverted", "B": "B"}, "Y")],
    "sg13g2_nor2b_1": [("sg13g2_inv_1", {"A": "B_N"}, "inverted"), ("sg13g2_nor2_1", {"A": "A", "B": "inverted"}, "Y")],
    "sg13g2_nor2b_2": [("sg13g2_inv_1", {"A": "B_N"}, "inverted"), ("sg13g2_nor2_1", {"A": "A", "B": "inverted"}, "Y")],
    "sg13g2_xnor2_1": [("sg13g2_xor2_1", {"A": "A", "B": "B"}, "sum"), ("sg13g2_inv_1", {"A": "sum"}, "Y")],
    "sg13g2_a21o_1": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "inverted"),
                      ("sg13g2_inv_1", {"A": "inverted"}, "X")],
    "sg13g2_o21a_1": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "inverted"),
                      ("sg13g2_inv_1", {"A": "inverted"}, "X")],
    "sg13g2_a22oi_1": [("sg13g2_and2_1", {"A": "A1", "B": "A2"}, "first"),
                       ("sg13g2_a21oi_1", {"A1": "B1", "A2": "B2", "B1": "first"}, "Y")],
    "sg13g2_and3_1": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_and2_1", {"A": "first", "B": "C"}, "X")],
    "sg13g2_or3_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_or2_1", {"A": "first", "B": "C"}, "X")],
    "sg13g2_nand3_1": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_nand2_1", {"A": "first", "B": "C"}, "Y")],
    "sg13g2_nor3_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_nor2_1", {"A": "first", "B": "C"}, "Y")],
    "sg13g2_nand4_1": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_and2_1", {"A": "C", "B": "D"}, "second"),
                       ("sg13g2_nand2_1", {"A": "first", "B": "second"}, "Y")],
    "sg13g2_nor4_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_or2_1", {"A": "C", "B": "D"}, "second"),
                      ("sg13g2_nor2_1", {"A": "first", "B": "second"}, "Y")],
    "sg13g2_and4_1": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_and2_1", {"A": "C", "B": "D"}, "second"),
                      ("sg13g2_and2_1", {"A": "first", "B": "second"}, "X")],
    "sg13g2_or4_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "first"), ("sg13g2_or2_1", {"A": "C", "B": "D"}, "second"),
                     ("sg13g2_or2_1", {"A": "first", "B": "second"}, "X")],
    "sg13g2_a22o_1": [("sg13g2_and2_1", {"A": "A1", "B": "A2"}, "first"), ("sg13g2_and2_1", {"A": "B1", "B": "B2"}, "second"),
                      ("sg13g2_or2_1", {"A": "first", "B": "second"}, "X")],
    "sg13g2_o22ai_1": [("sg13g2_or2_1", {"A": "A1", "B": "A2"}, "first"), ("sg13g2_or2_1", {"A": "B1", "B": "B2"}, "second"),
                       ("sg13g2_nand2_1", {"A": "first", "B": "second"}, "Y")],
    "sg13g2_a221oi_1": [("sg13g2_and2_1", {"A": "A1", "B": "A2"}, "first"), ("sg13g2_and2_1", {"A": "B1", "B": "B2"}, "second"),
                        ("sg13g2_or2_1", {"A": "first", "B": "second"}, "both"), ("sg13g2_nor2_1", {"A": "both", "B": "C1"}, "Y")],
}

# Input pairs that form a product term of an AND-OR gate
PRODUCT_PINS = {
    "sg13g2_a22oi_1": [("A1", "A2"), ("B1", "B2")],
    "sg13g2_a22o_1": [("A1", "A2"), ("B1", "B2")],
    "sg13g2_a21oi_1": [("A1", "A2")],
    "sg13g2_a21o_1": [("A1", "A2")],
    "sg13g2_a221oi_1": [("A1", "A2"), ("B1", "B2")],
    "sg13g2_nand2_1": [("A", "B")],
    "sg13g2_and2_1": [("A", "B")],
}


def read_places(def_path):
    """Location in um and master of every component of a DEF."""
    places = {}
    units = 1000
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for component in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", text[start:end], flags=re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", component.group(3))
        if place:
            name = component.group(1).replace("\\", "")
            places[name] = (int(place.group(1)) / units, int(place.group(2)) / units, component.group(2))
    return places


def tcl_name(name):
    return "{" + name + "}"


def gate_registers(netlist):
    """Registers behind each clock gate, through clock buffers but not through other gates"""
    loads = collections.defaultdict(list)
    output = {}
    for name, cell_name, pins in netlist["instances"]:
        for pin, net in pins.items():
            if pin in ("X", "Y", "GCLK"):
                output[name] = net
            else:
                loads[net].append((name, cell_name, pin))
    gates = {}
    for name, cell_name, pins in netlist["instances"]:
        if cell_name != "sg13g2_slgcp_1":
            continue
        registers = set()
        stack = [pins["GCLK"]]
        while stack:
            for load, load_cell, pin in loads.get(stack.pop(), []):
                if load_cell.startswith(("sg13g2_buf", "sg13g2_inv")) and load in output:
                    stack.append(output[load])
                elif pin == "CLK" and load_cell != "sg13g2_slgcp_1":
                    registers.add(load)
        gates[name] = frozenset(registers)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--enable-buffer", default="sg13g2_buf_2")
    parser.add_argument("--extra-points", help="file of register inputs, INSTANCE PIN, that equivalence found changed")
    parser.add_argument("--no-cut", help="file of revised nets that equivalence found to differ from the start net taken")
    parser.add_argument("--spares", action="store_true",
                        help="map the patch onto the base's spare cells, for a metal-only change")
    parser.add_argument("--units", nargs="*", default=[],
                        help="with --spares, the units that the revision changes; differences elsewhere are left")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # Read and simulate both netlists
    cells = netlist_values.read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = netlist_values.MASK if value == "1" else 0
    start = netlist_values.read_netlist(arguments.start_netlist)
    revised = netlist_values.read_netlist(arguments.revised)

    # Pair each clock gate of the revised netlist with the start's gate that clocks the same
    # registers, since synthesis numbers its gates afresh. A revised gate without a partner
    # would be a new clock-tree cell, which the frozen tree does not allow.
    # Registers that only one netlist has (new or removed) take no part in the pairing.
    start_gates = gate_registers(start)
    revised_gates = gate_registers(revised)
    common = set().union(*start_gates.values()) & set().union(*revised_gates.values())
    start_by_registers = {registers & common: name for name, registers in start_gates.items()}
    renamed = {}
    for name, registers in revised_gates.items():
        partner = start_by_registers.get(registers & common)
        if partner is None:
            sys.exit(f"ECO: clock gate {name} of the revised netlist clocks registers that no gate "
                     f"of the start clocks alone: {sorted(registers)[:4]}")
        renamed[name] = partner
    revised["instances"] = [(renamed.get(name, name), cell_name, pins)
                            for name, cell_name, pins in revised["instances"]]
    say(f"ECO {arguments.prefix}: {len(renamed)} clock gates paired with the start's by their registers, "
        f"{sum(1 for name in renamed if renamed[name] != name)} of them renamed")
    start_values, start_observed = netlist_values.simulate(start, cells, held)
    revised_values, revised_observed = netlist_values.simulate(revised, cells, held)
    places = read_places(arguments.start_def)
    say(f"ECO {arguments.prefix}: start {len(start['instances'])} instances, revised {len(revised['instances'])}")

    # Find changed and new observation points
    for key in set(revised_observed) - set(start_observed):
        if key[0] == "port" or key[0] not in places and not key[0].endswith("_"):
            pass
    new_points = sorted(key for key in set(revised_observed) - set(start_observed))
    removed_points = sorted(key for key in set(start_observed) - set(revised_observed))
    changed = sorted(key for key in set(revised_observed) & set(start_observed)
                     if not (key[0] == "port" and key[1].startswith("scan_out"))
                     and start_values.get(start_observed[key]) != revised_values.get(revised_observed[key]))
    say(f"ECO {arguments.prefix}: {len(changed)} changed inputs, {len(new_points)} new, {len(removed_points)} removed")
    for key in changed:
        say(f"  changed {key[0]}/{key[1]}")
    if arguments.spares and arguments.units:
        prefixes = tuple(unit + "." for unit in arguments.units)
        outside = [key for key in changed if key[0] != "port" and not key[0].startswith(prefixes)]
        for key in outside:
            say(f"  left alone, outside the changed units: {key[0]}/{key[1]}")
        changed = [key for key in changed if key not in outside]
    # Registers that synthesis merged into an equal one stay in the layout, unchanged, since the
    # equivalence checks take merged registers as equal
    for key in removed_points:
        say(f"  kept, absent from the revised netlist: {key[0]}/{key[1]}")
    start_registers = {name for name, cell_name, _pins in start["instances"] if cells.get(cell_name, {}).get("sequential")}
    if any(key[0] not in start_registers for key in removed_points):
        sys.exit("ECO: the revision removes macro pins or ports, which this patch does not handle")
    if any(key[0] == "port" for key in changed):
        sys.exit("ECO: an output port changes function directly, which this patch does not handle")

    # Start netlist: drivers, loads and instances
    start_cells = {name: (cell_name, pins) for name, cell_name, pins in start["instances"]}
    start_driver = {}
    start_loads = collections.defaultdict(list)
    for name, cell_name, pins in start["instances"]:
        cell = cells.get(cell_name)
        for pin, net in pins.items():
            if cell is not None and pin in cell["outputs"]:
                start_driver[net] = (name, pin)
            else:
                start_loads[net].append((name, pin))

    split_place = {}

    def net_place(net):
        """Location of a start net: its driver, else its first load."""
        if net in split_place:
            return split_place[net]
        for name, _pin in ([start_driver[net]] if net in start_driver else []) + start_loads.get(net, [])[:1]:
            if name in places:
                return places[name][:2]
        return None

    # Start nets by value, keeping every net of one value for the nearest choice
    by_value = collections.defaultdict(list)
    clock_like = set()
    for net, value in start_values.items():
        if net in ("1'b0", "1'b1") or value in (0, netlist_values.MASK):
            continue
        driver = start_driver.get(net)
        # A spare's output serves only a later metal fix
        if driver and driver[0].startswith(SPARE_PREFIX):
            continue
        if driver and start_cells[driver[0]][0].startswith(("sg13g2_buf", "sg13g2_inv")) and "clk" in net:
            clock_like.add(net)
        by_value[value].append(net)

    # Revised netlist: drivers
    revised_driver = {}
    revised_cells = {}
    for name, cell_name, pins in revised["instances"]:
        revised_cells[name] = (cell_name, pins)
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                revised_driver[net] = name

    # A metal-only change keeps a changed input's old logic where the new function is the old
    # one with a term ORed or ANDed in, and builds only that term
    rectified = []
    if arguments.spares:
        def term_cost(net, limit=40):
            seen = set()
            stack = [net]
            while stack and len(seen) <= limit:
                current = stack.pop()
                value = revised_values.get(current)
                if current in seen or value in by_value or value in (0, netlist_values.MASK):
                    continue
                driver = revised_driver.get(current)
                if driver is None or cells[revised_cells[driver][0]]["sequential"]:
                    continue
                seen.add(current)
                cell = cells[revised_cells[driver][0]]
                stack.extend(revised_cells[driver][1][pin] for pin in cell["inputs"] if pin in revised_cells[driver][1])
            return len(seen)

        for key in list(changed):
            if key[0] == "port":
                continue
            old = start_values.get(start_observed[key])
            new = revised_values.get(revised_observed[key])
            if old is None or new is None:
                continue
            if old & ~new == 0:
                operation, low, high = "or", new & ~old, new
            elif new & ~old == 0:
                operation, low, high = "and", new, new | (~old & netlist_values.MASK)
            else:
                continue
            best = None
            seen = set()
            products = []
            singles = []
            queue = collections.deque([(revised_observed[key], 0)])
            while queue:
                net, depth = queue.popleft()
                if net in seen or depth > 8:
                    continue
                seen.add(net)
                value = revised_values.get(net)
                if value is not None and net != revised_observed[key]:
                    for inverted, term in ((False, value), (True, ~value & netlist_values.MASK)):
                        singles.append((term_cost(net) + inverted, [(net, inverted)], term))
                        if term & ~high == 0 and low & ~term == 0:
                            cost = term_cost(net) + inverted
                            if best is None or cost < best[0]:
                                best = (cost, [(net, inverted)])
                driver = revised_driver.get(net)
                if driver is None or cells[revised_cells[driver][0]]["sequential"]:
                    continue
                pins = revised_cells[driver][1]
                # A product term of an AND-OR gate can carry the new term where no net does
                for first, second in PRODUCT_PINS.get(revised_cells[driver][0], []):
                    if first not in pins or second not in pins:
                        continue
                    for first_inverted in (False, True):
                        for second_inverted in (False, True):
                            values = []
                            for pin, inverted in ((first, first_inverted), (second, second_inverted)):
                                value = revised_values.get(pins[pin], 0)
                                values.append(~value & netlist_values.MASK if inverted else value)
                            term = values[0] & values[1]
                            cost = term_cost(pins[first]) + term_cost(pins[second]) + 1 + first_inverted + second_inverted
                            members = [(pins[first], first_inverted), (pins[second], second_inverted)]
                            if low & ~term == 0:
                                products.append((cost, members, term))
                            if term & ~high == 0 and low & ~term == 0:
                                if best is None or cost < best[0]:
                                    best = (cost, members)
                for pin in cells[revised_cells[driver][0]]["inputs"]:
                    if pin in pins:
                        queue.append((pins[pin], depth + 1))
            # A product term qualified by one more net, such as the read strobe
            for cost, members, term in products:
                for single_cost, single, value in singles:
                    qualified = term & value
                    if qualified & ~high == 0 and low & ~qualified == 0 and (best is None or cost + single_cost + 1 < best[0]):
                        best = (cost + single_cost + 1, members + single)
            if best is not None:
                term_text = " AND ".join(("NOT " if inverted else "") + net for net, inverted in best[1])
                say(f"  {key[0]}/{key[1]}: old function {operation.upper()} ({term_text}), about {best[0]} cells")
                rectified.append((key, operation, best[1]))
                changed.remove(key)

    # Drive a start net with a new function where that mends changed inputs downstream, so
    # that the start's logic behind the net is reused. Candidates are new functions in the
    # fan-in of the changed inputs, earliest first, each paired with the start net whose
    # values differ from it in the fewest patterns.
    # Nets that the equivalence check named: never cut at them, drive them anew or take them
    no_cut = set()
    if arguments.no_cut:
        no_cut = {line.strip() for line in open(arguments.no_cut) if line.strip()}
        say(f"ECO {arguments.prefix}: {len(no_cut)} nets named by the equivalence check are left alone")

    def mismatched(values):
        return [key for key in changed
                if values.get(start_observed[key]) != revised_values.get(revised_observed[key])]

    order = []
    visited = set()
    for root in [revised_observed[key] for key in changed]:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in visited:
                continue
            visited.add(net)
            stack.append((net, True))
            driver = revised_driver.get(net)
            if driver is None or cells[revised_cells[driver][0]]["sequential"]:
                continue
            cell = cells[revised_cells[driver][0]]
            for pin in cell["inputs"]:
                if pin in revised_cells[driver][1]:
                    stack.append((revised_cells[driver][1][pin], False))
    fan_in = set()
    stack = [start_observed[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in fan_in:
            continue
        fan_in.add(net)
        driver = start_driver.get(net)
        if driver is None:
            continue
        cell_name, pins = start_cells[driver[0]]
        cell = cells.get(cell_name)
        if cell is None or cell["sequential"]:
            continue
        for pin in cell["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    start_nets = [(net, start_values[net]) for net in fan_in
                  if net not in ("1'b0", "1'b1") and start_values.get(net) not in (None, 0, netlist_values.MASK)
                  and net not in clock_like and net not in no_cut]
    # A driven net must leave every input behind it equal to the revised one, over every value
    # of their sources where they are few, and over the random values elsewhere
    start_cones = netlist_values.Cones(start, cells, held)
    revised_cones = netlist_values.Cones(revised, cells, held)
    common = [key for key in set(revised_observed) & set(start_observed)
              if not (key[0] == "port" and key[1].startswith("scan_out"))]
    observed_at = collections.defaultdict(list)
    for key in common:
        observed_at[start_observed[key]].append(key)

    driven_verdicts = collections.Counter()

    # An input that already differs from the revised one before any net is driven is a
    # change that the random values missed. Driving a net can't break it, and the
    # equivalence round names it later.
    baseline_verdicts = {}

    def differs_before(key):
        state = (key, tuple(sorted(substitutions.items())))
        if state not in baseline_verdicts:
            drives = {start_net: (revised_cones, revised_net) for start_net, revised_net in substitutions.items()}
            baseline_cones = netlist_values.Cones(start, cells, held, overrides=drives)
            baseline_verdicts[state] = netlist_values.same_function(
                baseline_cones, start_observed[key], revised_cones, revised_observed[key]) is False
        return baseline_verdicts[state]

    def exactly_mended(candidate, net, mended_keys):
        drives = {start_net: (revised_cones, revised_net) for start_net, revised_net in substitutions.items()}
        drives[candidate] = (revised_cones, net)
        trial_cones = netlist_values.Cones(start, cells, held, overrides=drives)
        reached = set(mended_keys)
        seen = set()
        stack = [candidate]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.update(observed_at.get(current, []))
            for name, _pin in start_loads.get(current, []):
                cell_name, pins = start_cells[name]
                cell = cells.get(cell_name)
                if cell is None or cell["sequential"]:
                    continue
                stack.extend(pins[pin] for pin in pins if pin in cell["outputs"])
        for key in sorted(reached)[:64]:
            same = netlist_values.same_function(trial_cones, start_observed[key], revised_cones, revised_observed[key])
            driven_verdicts[same] += 1
            if same is False and key not in mended_keys and differs_before(key):
                say(f"  {key[0]}/{key[1]} differs before {candidate} is driven, left to the equivalence round")
                continue
            if same is not True:
                return False
        return True

    # Repair buffers and inverter pairs split a start net into copies of one function.
    # Driving one copy leaves the others with the old function, so among equally near nets
    # the one nearest the root of the copies is tried first.
    def copy_depth(net):
        depth = 0
        seen = {net}
        while depth < len(start_values):
            driver = start_driver.get(net)
            if driver is None:
                break
            cell_name, pins = start_cells[driver[0]]
            cell = cells.get(cell_name)
            if cell is None or cell["sequential"] or len(cell["inputs"]) != 1:
                break
            source = pins.get(cell["inputs"][0])
            if source in seen or start_values.get(source) not in (start_values[net], ~start_values[net] & netlist_values.MASK):
                break
            seen.add(source)
            net = source
            depth += 1
        return depth

    # A net behind an inverter from the root of its copies leaves the root's other loads on
    # the old function, so the root is tried first, driven through a new inverter
    def inverted_root(net):
        driver = start_driver.get(net)
        if driver is None:
            return None
        cell_name, pins = start_cells[driver[0]]
        if not cell_name.startswith("sg13g2_inv_"):
            return None
        source = pins.get("A")
        if source is None or source in clock_like or source in no_cut or start_values.get(source) != ~start_values[net] & netlist_values.MASK:
            return None
        if copy_depth(source) != 0:
            return None
        return source

    inverters = {}

    def inverted_net(net):
        if net not in inverters:
            name = f"{arguments.prefix}_drive_inverter_{len(inverters)}"
            output = f"{name}_net"
            pins = {"A": net, "Y": output}
            revised["instances"].append((name, "sg13g2_inv_1", pins))
            revised_cells[name] = ("sg13g2_inv_1", pins)
            revised_driver[output] = name
            revised_values[output] = ~revised_values[net] & netlist_values.MASK
            revised_cones.driver[output] = (name, cells["sg13g2_inv_1"], pins, "Y")
            inverters[net] = output
        return inverters[net]

    limit = netlist_values.SIGNATURE_BITS // 20
    substitutions = {}
    trials = 0
    override = dict(held)
    remaining = changed
    for net in order:
        value = revised_values.get(net)
        if not remaining or value in by_value or value in (0, netlist_values.MASK) or net not in revised_driver:
            continue
        distance = min((value ^ start_value).bit_count() for start_net, start_value in start_nets
                       if start_net not in substitutions)
        # A sparse function lies close to many unrelated ones, so it must lie closer still
        ones = value.bit_count()
        if distance > min(limit, min(ones, netlist_values.SIGNATURE_BITS - ones) // 2):
            continue
        nearest_nets = sorted((copy_depth(start_net), start_net) for start_net, start_value in start_nets
                              if start_net not in substitutions and (value ^ start_value).bit_count() == distance)
        choices = []
        for _depth, candidate in nearest_nets[:COPY_TRIALS]:
            root = inverted_root(candidate)
            if root is not None and root not in substitutions:
                choices.append((root, inverted_net(net)))
            choices.append((candidate, net))
        for candidate, driving in choices:
            if trials >= MAX_TRIALS:
                break
            trials += 1
            trial = dict(override)
            trial[candidate] = revised_values[driving]
            trial_values, _ = netlist_values.simulate(start, cells, trial)
            left = mismatched(trial_values)
            if len(left) < len(remaining) and not exactly_mended(candidate, driving, [key for key in remaining if key not in left]):
                say(f"  start net {candidate} driven with revised net {driving} breaks an input in a rare case")
                continue
            if len(left) < len(remaining):
                say(f"  drive start net {candidate} with revised net {driving} ({distance} patterns differ): "
                    f"{len(remaining) - len(left)} changed inputs mended")
                substitutions[candidate] = driving
                override = trial
                remaining = left
                break
    say(f"ECO {arguments.prefix}: {len(substitutions)} start nets driven anew, {len(remaining)} changed inputs left")
    say(f"ECO {arguments.prefix}: inputs behind driven nets compared in full: {driven_verdicts[True]} equal, "
        f"{driven_verdicts[False]} different, {driven_verdicts[None]} undecided")
    changed_left = list(remaining)

    # Random patterns can miss a rare difference, such as one register address that reads a
    # new register. Every input that new registers reach is therefore changed as well, unless
    # it lies behind a start net that is now driven with the revised logic.
    revised_loads = collections.defaultdict(list)
    for name, (cell_name, pins) in revised_cells.items():
        cell = cells.get(cell_name)
        if cell is None or cell["sequential"]:
            continue
        outputs = [pins[pin] for pin in pins if pin in cell["outputs"]]
        for pin in cell["inputs"]:
            if pin in pins:
                revised_loads[pins[pin]].extend(outputs)
    new_register_names = {name for name, (cell_name, _pins) in revised_cells.items()
                          if cells.get(cell_name, {}).get("sequential") and name not in start_registers}
    tainted = set()
    stack = [net for name in new_register_names for pin, net in revised_cells[name][1].items()
             if pin in cells[revised_cells[name][0]]["outputs"]]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        stack.extend(revised_loads.get(net, []))
    behind = set()
    stack = list(substitutions)
    while stack:
        net = stack.pop()
        if net in behind:
            continue
        behind.add(net)
        for name, _pin in start_loads.get(net, []):
            cell_name, pins = start_cells[name]
            cell = cells.get(cell_name)
            if cell is None or cell["sequential"]:
                continue
            stack.extend(pins[pin] for pin in pins if pin in cell["outputs"])
    # An input behind a driven net is mended only if no other start net carries the driven
    # net's old function into it
    old_functions = set()
    for net in substitutions:
        old_functions.add(start_values[net])
        old_functions.add(~start_values[net] & netlist_values.MASK)

    def mended(net):
        if net not in behind:
            return False
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in behind and start_values.get(current) in old_functions:
                return False
            if current in substitutions:
                continue
            driver = start_driver.get(current)
            if driver is None:
                continue
            cell_name, pins = start_cells[driver[0]]
            cell = cells.get(cell_name)
            if cell is None or cell["sequential"]:
                continue
            stack.extend(pins[pin] for pin in cell["inputs"] if pin in pins)
        return True

    reached = [key for key in sorted(set(revised_observed) & set(start_observed))
               if revised_observed[key] in tainted and key not in changed_left and not mended(start_observed[key])
               and key not in [item[0] for item in rectified]]
    for key in reached:
        say(f"  reached by new registers: {key[0]}/{key[1]}")
    changed_left += reached

    # Every input behind a driven net must now equal the revised one; those that differ in a
    # case that the random values missed are changed as well
    if substitutions:
        final_cones = netlist_values.Cones(start, cells, held, overrides={
            start_net: (revised_cones, revised_net) for start_net, revised_net in substitutions.items()})
        behind_keys = sorted({key for net in behind for key in observed_at.get(net, [])} - set(changed_left))
        verdicts_behind = collections.Counter()
        for key in behind_keys:
            same = netlist_values.same_function(final_cones, start_observed[key], revised_cones, revised_observed[key])
            verdicts_behind[same] += 1
            if same is not True:
                say(f"  {'differs' if same is False else 'undecided'} behind a driven net: {key[0]}/{key[1]}")
                changed_left.append(key)
        say(f"ECO {arguments.prefix}: {len(behind_keys)} inputs behind driven nets compared in full: "
            f"{verdicts_behind[True]} equal, {verdicts_behind[False]} different, {verdicts_behind[None]} undecided")
    if arguments.extra_points:
        for line in open(arguments.extra_points):
            if not line.strip():
                continue
            key = tuple(line.split())
            if key not in revised_observed or key not in start_observed:
                sys.exit(f"ECO: extra point {key} is not a register input of both netlists")
            # The check names a few bits at a time: take every bit of the same register
            for other in sorted(set(revised_observed) & set(start_observed)):
                if other[1] == key[1] and re.sub(r"\[\d+\](?=[^\[]*$)", "", other[0]) == re.sub(r"\[\d+\](?=[^\[]*$)", "", key[0]) \
                        and other not in changed_left:
                    say(f"  changed by the equivalence check: {other[0]}/{other[1]}")
                    changed_left.append(other)

    # A metal-only change can add no fanout buffer, and a net that runs on Metal5 can't give
    # loads away without new Metal5 wiring, so a full gate output is not taken and the cone
    # goes on behind it. Register outputs stay, because a cone can't pass a register.
    if arguments.spares:
        full = set()
        for net in start_loads:
            driver = start_driver.get(net)
            if driver is None or len(start_loads[net]) < MAX_FANOUT:
                continue
            cell = cells.get(start_cells[driver[0]][0])
            if cell is not None and not cell["sequential"]:
                full.add(net)
        say(f"ECO {arguments.prefix}: {len(full)} gate outputs with {MAX_FANOUT} loads or more are not taken")
        no_cut |= full

    # Nets of the start keep their values only outside the driven nets' fan-out
    split_name = {}
    if no_cut:
        for value in list(by_value):
            by_value[value] = [net for net in by_value[value] if net not in no_cut]
            if not by_value[value]:
                del by_value[value]
    if substitutions:
        final_values, _ = netlist_values.simulate(start, cells, override)
        for value in list(by_value):
            by_value[value] = [net for net in by_value[value]
                               if net not in behind and net not in no_cut and final_values.get(net) == start_values.get(net)]
            if not by_value[value]:
                del by_value[value]
        split_name = {net: f"{net}_{arguments.prefix}_old" for net in substitutions}
        for net in substitutions:
            by_value.setdefault(start_values[net], []).insert(0, split_name[net])
            places_net = net_place(net)
            split_place[split_name[net]] = places_net

    # Random patterns can also make a start net look equal to a revised one that differs in
    # a rare case, such as one register address. A start net is taken only where both cones
    # are proved equal. Where the proof can't decide, the cone goes on behind the net, which
    # costs cells but never a wrong reuse.
    split_origin = {name: net for net, name in split_name.items()}
    verdicts = collections.Counter()

    # A port's own net is never taken: its input buffer's net carries the same value, and
    # logic must not hang on a port ahead of its buffer
    start_ports = set(start["inputs"]) | set(start["outputs"])

    def exact_candidates(net, value):
        candidates = []
        for candidate in by_value[value]:
            if candidate in clock_like or candidate in start_ports:
                continue
            same = netlist_values.same_function(revised_cones, net, start_cones, split_origin.get(candidate, candidate))
            verdicts[same] += 1
            if same is True:
                candidates.append(candidate)
        return candidates

    # Collect the cones of the new drivers, changed inputs left and new inputs, ending at nets
    # that the start has
    roots = list(substitutions.values()) + [revised_observed[key] for key in changed_left + new_points]
    root_set = set(roots)
    cone = []
    cone_set = set()
    cut = {}
    cut_candidates = {}
    new_registers = set()
    stack = list(roots) + [net for _key, _operation, terms in rectified for net, _inverted in terms]
    while stack:
        net = stack.pop()
        if net in cut:
            continue
        value = revised_values.get(net)
        # A value with few ones or few zeros may match by chance, so such a net is copied
        balanced = value is not None and min(value.bit_count(), netlist_values.SIGNATURE_BITS - value.bit_count()) >= SPARSE_LIMIT
        if net not in root_set and value in by_value and net not in tainted and balanced and net not in no_cut:
            candidates = exact_candidates(net, value)
            if candidates:
                cut[net] = value
                cut_candidates[net] = candidates
                continue
        driver = revised_driver.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1"):
                cut[net] = net
                continue
            sys.exit(f"ECO: net {net} of the revised netlist has no driver and no match in the start")
        if driver in cone_set:
            continue
        cell_name, pins = revised_cells[driver]
        cell = cells[cell_name]
        if cell["sequential"]:
            if driver in start_cells:
                sys.exit(f"ECO: register {driver} feeds the patch but differs in value")
            new_registers.add(driver)
            for pin, pin_net in pins.items():
                if pin == "D":
                    stack.append(pin_net)
            cone_set.add(driver)
            cone.append(driver)
            continue
        cone_set.add(driver)
        cone.append(driver)
        for pin in cell["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    say(f"ECO {arguments.prefix}: start nets compared in full: {verdicts[True]} equal, {verdicts[False]} different, "
        f"{verdicts[None]} undecided, not taken")
    logic = [name for name in cone if name not in new_registers]
    say(f"ECO {arguments.prefix}: {len(logic)} logic cells and {len(new_registers)} registers to add, "
        f"{len(cut)} nets taken from the start")
    usage = collections.Counter(revised_cells[name][0] for name in cone)
    say("  cells: " + ", ".join(f"{cell} {count}" for cell, count in usage.most_common()))

    # Name the new cells and nets
    names = {}
    for index, name in enumerate(sorted(logic)):
        unit = name.rsplit(".", 1)[0] if "." in name else ""
        names[name] = (unit + "." if unit else "") + f"{arguments.prefix}_{index}"
    for name in new_registers:
        names[name] = name
    net_names = {}
    internal = set()
    for name in cone:
        cell_name, pins = revised_cells[name]
        cell = cells[cell_name]
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                internal.add(net)
    for index, net in enumerate(sorted(internal)):
        net_names[net] = f"{arguments.prefix}_net_{index}"
    driven = {revised: start_net for start_net, revised in substitutions.items()}
    for revised_net, start_net in driven.items():
        net_names[revised_net] = start_net

    # Choose the start net for each cut: the nearest of equal value to the cells it feeds
    cut_loads = collections.defaultdict(list)
    for name in cone:
        cell_name, pins = revised_cells[name]
        for pin, net in pins.items():
            if net in cut:
                cut_loads[net].append(name)

    # Root sinks in the start, for placement
    root_sinks = collections.defaultdict(list)
    for key in changed_left:
        root_sinks[revised_observed[key]].append(key)
    for key, _operation, terms in rectified:
        for net, _inverted in terms:
            root_sinks[net].append(key)

    # Place the new cells between their known neighbours. A new driver of a start net sits at
    # the old driver, which is where the net's loads were served from.
    # An input taken from the start may have equal nets all over the die, so its anchor is
    # the copy nearest the cell once the other anchors have placed it
    anchors = collections.defaultdict(list)
    cut_places = collections.defaultdict(list)
    for name in cone:
        cell_name, pins = revised_cells[name]
        for pin, net in pins.items():
            if net in driven and pin in cells[cell_name]["outputs"]:
                location = net_place(driven[net])
                if location:
                    anchors[name].extend([location] * 4)
            for sink in root_sinks.get(net, []):
                if sink[0] in places and net not in driven:
                    anchors[name].append(places[sink[0]][:2])
            if net in cut and cut[net] not in ("1'b0", "1'b1"):
                locations = [net_place(candidate) for candidate in by_value[cut[net]][:20]]
                locations = [location for location in locations if location]
                if locations:
                    cut_places[name].append(locations)
    neighbours = collections.defaultdict(set)
    net_members = collections.defaultdict(list)
    for name in cone:
        for net in revised_cells[name][1].values():
            if net in internal:
                net_members[net].append(name)
    for members in net_members.values():
        for first in members:
            for second in members:
                if first != second:
                    neighbours[first].add(second)
    def settle(anchor_points):
        placed = {}
        for name in cone:
            if anchor_points[name]:
                points = anchor_points[name]
                placed[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for _ in range(30):
            for name in cone:
                points = anchor_points[name] + [placed[other] for other in neighbours[name] if other in placed]
                if points:
                    placed[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return placed

    # Place by the fixed anchors first, taking the first copy only where a cell has no other
    first_anchors = {name: anchors[name] or [locations[0] for locations in cut_places[name]] for name in cone}
    position = settle(first_anchors)
    final_anchors = {}
    for name in cone:
        here = position.get(name)
        nearest_copies = [min(locations, key=lambda p: math.hypot(p[0] - here[0], p[1] - here[1])) if here else locations[0]
                          for locations in cut_places[name]]
        final_anchors[name] = anchors[name] + nearest_copies
    position = settle(final_anchors)
    if any(name not in position for name in cone):
        sys.exit("ECO: some new cells have no neighbour to be placed by")

    def nearest(candidates, point, limit=None):
        best = None
        for net in candidates:
            location = net_place(net)
            if location is None:
                continue
            if limit is not None and len(start_loads.get(net, [])) >= limit:
                continue
            distance = math.hypot(location[0] - point[0], location[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None

    chosen = {}
    for net, value in cut.items():
        if value in ("1'b0", "1'b1"):
            continue
        loads = cut_loads[net]
        if not loads:
            owners = [places[key[0]][:2] for key, _operation, terms in rectified
                      if net in [term for term, _inverted in terms] and key[0] in places]
            if not owners:
                sys.exit(f"ECO: start net for {net} has no load to be placed by")
            point = owners[0]
        else:
            point = (sum(position[n][0] for n in loads) / len(loads), sum(position[n][1] for n in loads) / len(loads))

        # Take the nearest equal net that can drive the new loads within the fanout limit, such
        # as a reset tree leaf with room, and the nearest of all only where none can
        roomy = [candidate for candidate in cut_candidates[net]
                 if len(start_loads.get(candidate, [])) + len(loads) <= MAX_FANOUT]
        choice = nearest(roomy, point) or nearest(cut_candidates[net], point)
        if choice is None:
            sys.exit(f"ECO: no start net found for {net}")
        if choice not in roomy:
            say(f"  {choice} takes {len(loads)} new loads beyond the fanout limit")
        chosen[net] = choice
        start_loads[choice] = start_loads.get(choice, []) + [(name, "") for name in loads]

    # Clock, reset, scan enable and scan chain of each new register, from the start register
    # nearest to it that shares its clock and reset in the revised netlist
    revised_registers_by_clock = collections.defaultdict(list)
    revised_registers_by_clock_net = collections.defaultdict(list)
    for name, (cell_name, pins) in revised_cells.items():
        cell = cells.get(cell_name)
        if cell and cell["sequential"] and name in start_cells and "CLK" in pins:
            revised_registers_by_clock[(pins.get("CLK"), pins.get("RESET_B"))].append(name)
            revised_registers_by_clock_net[pins.get("CLK")].append(name)
    register_links = {}
    scan_used = set()
    reset_leaves = collections.defaultdict(list)
    for net, loads in start_loads.items():
        if net in start_driver and any(pin == "RESET_B" for _name, pin in loads):
            reset_leaves[start_values.get(net)].append(net)
    for name in sorted(new_registers):
        cell_name, pins = revised_cells[name]
        point = position[name]
        peers = revised_registers_by_clock.get((pins.get("CLK"), pins.get("RESET_B")), [])
        peers = [peer for peer in peers if peer in places and start_cells[peer][0] in SCAN_CELLS.values()
                 and not peer.startswith(SPARE_PREFIX)
                 and not start_driver.get(start_cells[peer][1].get("SCD"), ("",))[0].startswith(SPARE_PREFIX)]
        peers.sort(key=lambda peer: math.hypot(places[peer][0] - point[0], places[peer][1] - point[1]))

        # A spare flip-flop keeps its leaf of the ungated tree, its chain and its scan enable,
        # and takes a reset leaf with a free load only where the register has an asynchronous reset
        if arguments.spares:
            if pins.get("CLK") not in ("clk", "cfg_clk"):
                sys.exit(f"ECO: new register {name} is clocked from {pins.get('CLK')}, which no spare flip-flop is")
            links = {"RESET_B": None}
            if revised_values.get(pins.get("RESET_B")) != netlist_values.MASK:
                for peer in peers:
                    reset = start_cells[peer][1]["RESET_B"]
                    if len(start_loads[reset]) < MAX_FANOUT:
                        links["RESET_B"] = reset
                        start_loads[reset].append((name, "RESET_B"))
                        break
                else:
                    sys.exit(f"ECO: no reset leaf with a free load for {name}")
            register_links[name] = links
            continue
        links = {}

        # Take the clock leaf whose buffer is nearest, with a free load, and pull the register
        # towards that buffer, so that the leaf's slew stays within its limit
        leaves = {start_cells[peer][1]["CLK"] for peer in peers[:300]}
        leaf = nearest(sorted(leaves), point, MAX_FANOUT)

        # The nearest peers' leaves can all be full where the tree packs its clusters to 8.
        # Any leaf of the same clock with room serves then, whatever the reset of its
        # registers, the nearest first.
        if leaf is None:
            leaves = {start_cells[peer][1]["CLK"] for peer in revised_registers_by_clock_net.get(pins.get("CLK"), [])
                      if peer in start_cells and "CLK" in start_cells[peer][1]}
            leaf = nearest(sorted(leaves), point, MAX_FANOUT)
        if leaf is not None:
            links["CLK"] = leaf
            buffer = net_place(leaf)
            position[name] = ((2 * buffer[0] + point[0]) / 3, (2 * buffer[1] + point[1]) / 3)
            point = position[name]
        for peer in peers:
            peer_pins = start_cells[peer][1]
            if "RESET_B" not in links and len(start_loads[peer_pins["RESET_B"]]) < MAX_FANOUT:
                links["RESET_B"] = peer_pins["RESET_B"]
            if "SCE" not in links and len(start_loads[peer_pins["SCE"]]) < MAX_FANOUT:
                links["SCE"] = peer_pins["SCE"]
            if "chain" not in links and peer not in scan_used:
                links["chain"] = peer
                scan_used.add(peer)
            if len(links) == 4:
                break
        links.pop("SCE", None)

        # Every leaf near the peers can be full, as where the tree packs its clusters to 8.
        # Any leaf of the same reset function with room serves then, the nearest first.
        if "RESET_B" not in links and peers:
            reset_value = start_values.get(start_cells[peers[0]][1]["RESET_B"])
            leaves = [net for net in reset_leaves.get(reset_value, []) if len(start_loads[net]) < MAX_FANOUT]
            leaf = nearest(leaves, point, MAX_FANOUT)
            if leaf is not None:
                links["RESET_B"] = leaf
        if revised_values.get(pins.get("RESET_B")) == netlist_values.MASK:
            links["RESET_B"] = None
        if len(links) < 3:
            sys.exit(f"ECO: no clock leaf, reset net, scan enable or chain within reach of {name}: {links}")
        for pin in ("CLK", "RESET_B"):
            if links[pin] is not None:
                start_loads[links[pin]].append((name, pin))
        register_links[name] = links

    # Scan enable: the tree's leaves are full, so new registers get leaf buffers of their own,
    # eight registers a buffer, fed from the nearest tree net with a free load
    scan_enable_nets = sorted(net for net in start_loads if net == "scan_en" or net.startswith("scan_enable_net"))
    enable_groups = []
    for name in sorted(new_registers if not arguments.spares else [], key=lambda register: position[register]):
        if not enable_groups or len(enable_groups[-1]) == MAX_FANOUT:
            enable_groups.append([])
        enable_groups[-1].append(name)
    enable_buffers = []
    for index, group in enumerate(enable_groups):
        point = (sum(position[n][0] for n in group) / len(group), sum(position[n][1] for n in group) / len(group))
        source = nearest(scan_enable_nets, point, MAX_FANOUT)
        if source is None:
            sys.exit("ECO: no scan enable net with a free load")
        start_loads[source].append(("", "A"))
        enable_buffers.append((f"{arguments.prefix}_scan_enable_{index}", f"{arguments.prefix}_scan_enable_net_{index}",
                               source, point, group))

    # Cells of the start that lose every load
    rewired = collections.Counter()
    for key in changed_left:
        rewired[start_observed[key]] += 1
    load_count = {net: len(loads) for net, loads in start_loads.items()}
    ports = set(start["inputs"]) | set(start["outputs"])
    dead = []
    queue = [net for net in rewired]
    for net in rewired:
        load_count[net] = load_count.get(net, 0) - rewired[net]
    for net, value in chosen.items():
        load_count[value] = load_count.get(value, 0) + 1
    seen = set()
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in ports or net not in start_driver:
            continue
        name, _pin = start_driver[net]
        cell_name, pins = start_cells[name]
        cell = cells.get(cell_name)
        if name in seen or cell is None or cell["sequential"] or cell["clock_gate"] or name.startswith(SPARE_PREFIX):
            continue
        # A driven net's old driver feeds only the new logic, through the split net
        outputs = [split_name.get(pins[pin], pins[pin]) if substitutions else pins[pin]
                   for pin in pins if pin in cell["outputs"]]
        if any(load_count.get(output, 0) > 0 or output in ports for output in outputs):
            continue
        seen.add(name)
        dead.append(name)
        for pin in cell["inputs"]:
            if pin in pins:
                load_count[pins[pin]] = load_count.get(pins[pin], 0) - 1
                queue.append(pins[pin])
    say(f"ECO {arguments.prefix}: {len(dead)} start cells left without a load are removed")

    if arguments.spares:
        write_spare_patch(arguments, say, substitutions, split_name, internal, driven, net_names, names, cone,
                          revised_cells, new_registers, position, chosen, cut, register_links, changed_left,
                          revised_observed, dead, rectified, start_observed, places, net_place)
        return

    # Write the patch as calls of the ECO stage's procedures
    lines = [f"# {arguments.prefix}: written by scripts/eco_patch.py"]
    for start_net in sorted(substitutions):
        lines.append(f"eco_split {tcl_name(start_net)} {tcl_name(split_name[start_net])}")
    for net in sorted(internal):
        if net not in driven:
            lines.append(f"eco_net {tcl_name(net_names[net])}")
    for name in cone:
        cell_name, pins = revised_cells[name]
        master = SCAN_CELLS.get(cell_name, cell_name) if name in new_registers else cell_name
        x, y = position[name]
        lines.append(f"eco_cell {master} {tcl_name(names[name])} {x:.3f} {y:.3f}")
        for pin, net in sorted(pins.items()):
            if name in new_registers and pin in ("CLK", "RESET_B"):
                continue
            if net in internal:
                target = net_names[net]
            elif net in chosen:
                target = chosen[net]
            elif net in cut:
                target = net
            else:
                sys.exit(f"ECO: pin {name}/{pin} on {net} has no source")
            if target in ("1'b0", "1'b1"):
                level = "1" if target == "1'b1" else "0"
                lines.append(f"eco_tie {tcl_name(names[name])} {pin} {level}")
            else:
                lines.append(f"eco_connect {tcl_name(names[name])} {pin} {tcl_name(target)}")
    extra_cells = [buffer for buffer, _net, _source, _point, _group in enable_buffers]
    for buffer, net, source, point, group in enable_buffers:
        lines.append(f"eco_net {tcl_name(net)}")
        lines.append(f"eco_cell {arguments.enable_buffer} {tcl_name(buffer)} {point[0]:.3f} {point[1]:.3f}")
        lines.append(f"eco_connect {tcl_name(buffer)} A {tcl_name(source)}")
        lines.append(f"eco_connect {tcl_name(buffer)} X {tcl_name(net)}")
        for name in group:
            lines.append(f"eco_connect {tcl_name(name)} SCE {tcl_name(net)}")
    # Registers without a reset take their tied-high reset pin from new tie cells, eight a cell
    unreset = [name for name in sorted(new_registers, key=lambda register: position[register])
               if register_links[name]["RESET_B"] is None]
    for index in range(0, len(unreset), MAX_FANOUT):
        group = unreset[index:index + MAX_FANOUT]
        point = (sum(position[n][0] for n in group) / len(group), sum(position[n][1] for n in group) / len(group))
        tie = f"{arguments.prefix}_reset_tie_{index // MAX_FANOUT}"
        net = f"{arguments.prefix}_reset_tie_net_{index // MAX_FANOUT}"
        lines.append(f"eco_net {tcl_name(net)}")
        lines.append(f"eco_cell sg13g2_tiehi {tcl_name(tie)} {point[0]:.3f} {point[1]:.3f}")
        lines.append(f"eco_connect {tcl_name(tie)} L_HI {tcl_name(net)}")
        for name in group:
            register_links[name]["RESET_B"] = net
        extra_cells.append(tie)
    for name in sorted(new_registers):
        links = register_links[name]
        lines.append(f"eco_connect {tcl_name(name)} CLK {tcl_name(links['CLK'])}")
        lines.append(f"eco_connect {tcl_name(name)} RESET_B {tcl_name(links['RESET_B'])}")
        lines.append(f"eco_scan_before {tcl_name(name)} {tcl_name(links['chain'])}")
    for key in changed_left:
        net = revised_observed[key]
        target = net_names.get(net) or chosen.get(net)
        if target is None:
            sys.exit(f"ECO: changed input {key} has no new driver")
        lines.append(f"eco_reconnect {tcl_name(key[0])} {key[1]} {tcl_name(target)}")
    for name in dead:
        lines.append(f"eco_remove {tcl_name(name)}")
    lines.append(f"eco_summary {len(cone) + len(extra_cells)} {len(dead)}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")
    say(f"ECO {arguments.prefix}: patch written to {arguments.tcl}")


def write_spare_patch(arguments, say, substitutions, split_name, internal, driven, net_names, names, cone,
                      revised_cells, new_registers, position, chosen, cut, register_links, changed_left,
                      revised_observed, dead, rectified, start_observed, places, net_place):
    """Patch of a metal-only change: each new cell is a spare of the same master"""
    lines = [f"# {arguments.prefix}: written by scripts/eco_patch.py --spares"]

    # Place each new cell, for the choice of its spare, at the start nets that it is wired to
    # and between its new neighbours. A long new net on a drive-1 spare breaks the slew limit.
    anchors = collections.defaultdict(list)
    members = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for key in changed_left:
        if key[0] in places:
            sinks[revised_observed[key]].append(places[key[0]][:2])
    for key, _operation, terms in rectified:
        for net, _inverted in terms:
            if key[0] in places:
                sinks[net].append(places[key[0]][:2])
    for name in cone:
        for net in revised_cells[name][1].values():
            start_net = chosen.get(net) or (driven.get(net) if net in driven else None) or (net if net in cut else None)
            location = net_place(start_net) if start_net and start_net not in ("1'b0", "1'b1") else None
            if location:
                anchors[name].append(location)
            anchors[name].extend(sinks.get(net, []))
            if net in internal:
                members[net].append(name)
    position = dict(position)
    for _ in range(50):
        for name in cone:
            points = list(anchors[name])
            for net in revised_cells[name][1].values():
                points += [position[other] for other in members.get(net, []) if other != name]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for start_net in sorted(substitutions):
        lines.append(f"eco_split {tcl_name(start_net)} {tcl_name(split_name[start_net])}")
    for net in sorted(internal):
        if net not in driven:
            lines.append(f"eco_net {tcl_name(net_names[net])}")
    # Tie cells of the revised netlist become the spares' own ties
    tie_level = {}
    for name in cone:
        cell_name, pins = revised_cells[name]
        if cell_name in ("sg13g2_tiehi", "sg13g2_tielo"):
            for net in pins.values():
                tie_level[net] = "1'b1" if cell_name == "sg13g2_tiehi" else "1'b0"
    used = 0
    for name in cone:
        cell_name, pins = revised_cells[name]
        if cell_name in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        x, y = position[name]
        targets = {}
        for pin, net in sorted(pins.items()):
            if name in new_registers and pin in ("CLK", "RESET_B"):
                continue
            if net in tie_level:
                targets[pin] = tie_level[net]
            elif net in internal:
                targets[pin] = net_names[net]
            elif net in chosen:
                targets[pin] = chosen[net]
            elif net in cut:
                targets[pin] = net
            else:
                sys.exit(f"ECO: pin {name}/{pin} on {net} has no source")
        if name in new_registers:
            pieces = [(SCAN_CELLS.get(cell_name, cell_name), {pin: pin for pin in targets if pin != "Q"}, "Q")]
        else:
            outputs = [pin for pin in targets if pin in ("X", "Y")]
            pieces = SPARE_PIECES.get(cell_name, [(cell_name, {pin: pin for pin in targets if pin not in ("X", "Y")},
                                                   outputs[0] if outputs else "Y")])
        clock = f" {pins['CLK']}" if name in new_registers else ""
        for number, (master, inputs, output) in enumerate(pieces):
            piece = names[name] if len(pieces) == 1 else f"{names[name]}_{number}"
            lines.append(f"eco_spare {master} {tcl_name(piece)} {x:.3f} {y:.3f}{clock}")
            used += 1
            connections = dict(inputs)
            out_pin = "Q" if name in new_registers else ("X" if master in ("sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_buf_4") else "Y")
            connections[out_pin] = output
            for pin, source in sorted(connections.items()):
                if source in targets:
                    target = targets[source]
                else:
                    target = f"{names[name]}_{source}_net"
                    if pin == out_pin:
                        lines.append(f"eco_net {tcl_name(target)}")
                if target in ("1'b0", "1'b1"):
                    level = "1" if target == "1'b1" else "0"
                    lines.append(f"eco_tie {tcl_name(piece)} {pin} {level}")
                elif target is not None:
                    lines.append(f"eco_connect {tcl_name(piece)} {pin} {tcl_name(target)}")
        if name in new_registers and register_links[name]["RESET_B"] is not None:
            lines.append(f"eco_connect {tcl_name(names[name])} RESET_B {tcl_name(register_links[name]['RESET_B'])}")
    for key in changed_left:
        net = revised_observed[key]
        target = net_names.get(net) or chosen.get(net)
        if target is None:
            sys.exit(f"ECO: changed input {key} has no new driver")
        lines.append(f"eco_reconnect {tcl_name(key[0])} {key[1]} {tcl_name(target)}")
    # Put the new term beside the old logic of each rectified input, next to its register
    for index, (key, operation, terms) in enumerate(rectified):
        gate = f"{arguments.prefix}_{operation}_{index}"
        net = f"{arguments.prefix}_{operation}_net_{index}"
        x, y = places[key[0]][:2]
        sources = []
        for number, (term, inverted) in enumerate(terms):
            source = net_names.get(term) or chosen.get(term) or (term if term in cut else None)
            if source is None:
                sys.exit(f"ECO: term {term} of {key} has no source")
            if inverted:
                inverter = f"{gate}_inverter_{number}"
                lines.append(f"eco_net {tcl_name(inverter + '_net')}")
                lines.append(f"eco_spare sg13g2_inv_1 {tcl_name(inverter)} {x:.3f} {y:.3f}")
                lines.append(f"eco_connect {tcl_name(inverter)} A {tcl_name(source)}")
                lines.append(f"eco_connect {tcl_name(inverter)} Y {tcl_name(inverter + '_net')}")
                source = inverter + "_net"
                used += 1
            sources.append(source)
        while len(sources) > 1:
            product = f"{gate}_product_{len(sources)}"
            lines.append(f"eco_net {tcl_name(product + '_net')}")
            lines.append(f"eco_spare sg13g2_and2_1 {tcl_name(product)} {x:.3f} {y:.3f}")
            lines.append(f"eco_connect {tcl_name(product)} A {tcl_name(sources[0])}")
            lines.append(f"eco_connect {tcl_name(product)} B {tcl_name(sources[1])}")
            lines.append(f"eco_connect {tcl_name(product)} X {tcl_name(product + '_net')}")
            sources = [product + "_net"] + sources[2:]
            used += 1
        source = sources[0]
        used += 1
        lines.append(f"eco_net {tcl_name(net)}")
        lines.append(f"eco_spare sg13g2_{operation}2_1 {tcl_name(gate)} {x:.3f} {y:.3f}")
        lines.append(f"eco_connect {tcl_name(gate)} A {tcl_name(start_observed[key])}")
        lines.append(f"eco_connect {tcl_name(gate)} B {tcl_name(source)}")
        lines.append(f"eco_connect {tcl_name(gate)} X {tcl_name(net)}")
        lines.append(f"eco_reconnect {tcl_name(key[0])} {key[1]} {tcl_name(net)}")
    # Cells left without a load stay, because no cell may be removed
    for name in dead:
        lines.append(f"# left in place without a load: {name}")
    lines.append(f"eco_summary {used} 0")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")
    say(f"ECO {arguments.prefix}: {used} spares to use, {len(dead)} start cells left without a load, "
        f"patch written to {arguments.tcl}")


if __name__ == "__main__":
    main()
