#!/usr/bin/env python3
"""Frozen layout items of an ECO"""

import argparse
import os
import re
import shutil
import sys
import tempfile
import time

GRID_LAYERS = {"Metal5", "TopMetal1"}

# Vias that the DEF does not define come from the technology LEF, whose Via4 and TopVia1
# land on Metal5
GRID_LEF_VIA = re.compile(r"^(via4|via5|topvia1)", re.IGNORECASE)

# Output pins of the standard cells, which tell a clock net's driver from its sinks
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = "u_disparity_pipe."
SPARE_PREFIX = "spare_"

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SEGMENT_START = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}

SHOW = 5


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    """Yield each statement of a section as one string, joined from its lines"""
    parts = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END "):
            return
        parts.append(text)
        if text.endswith(";") and not text.endswith("\\;"):
            yield " ".join(parts)
            parts = []


class Layout:
    def __init__(self):
        self.components = {}
        self.vias = {}
        self.grid = {}
        self.clock_drivers = {}
        self.clock_nets = 0
        self.spare_nets = {}


def read_vias(layout, lines):
    for statement in statements(lines):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                layers.add(tokens[index + 1])
        layout.vias[tokens[1]] = (" ".join(tokens[2:-1]), layers)


def read_components(layout, lines):
    for statement in statements(lines):
        tokens = statement.split(None, 3)
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        match = PLACEMENT.search(statement)
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        layout.components[plain_name(tokens[1])] = (tokens[2], place)


def via_touches_grid(layout, name):
    if name in layout.vias:
        return bool(layout.vias[name][1] & GRID_LAYERS)
    return bool(GRID_LEF_VIA.match(name))


def wiring_shapes(layout, tokens):
    """Normalized strings of the grid-layer wires and vias of one special net"""
    shapes = set()
    index = 0
    count = len(tokens)

    # Walk to each wiring segment, which starts at + ROUTED (or FIXED, COVER, SHIELD) or NEW
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] in SEGMENT_START:
            index += 2
            if tokens[index - 1] == "SHIELD":
                index += 1
        elif token == "NEW":
            index += 1
        elif token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON"):
            kind, layer = tokens[index + 1], tokens[index + 2]
            index += 3
            points = []
            while index < count and tokens[index] == "(":
                points.append(f"{tokens[index + 1]},{tokens[index + 2]}")
                index += 4
            if layer in GRID_LAYERS:
                shapes.add(f"{kind.lower()} {layer} {' '.join(points)}")
            continue
        else:
            index += 1
            continue

        # Read the layer, the width and the options of the segment
        layer = tokens[index]
        index += 1
        width = "0"
        if index < count and re.fullmatch(r"-?\d+", tokens[index]):
            width = tokens[index]
            index += 1
        options = []
        while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in SEGMENT_OPTIONS:
            options.append(f"{tokens[index + 1].lower()}={tokens[index + 2]}")
            index += 3
        option_text = " ".join(options)

        # Follow the points and vias, filling in the coordinates given as *
        last = None
        while index < count and tokens[index] not in ("+", "NEW", ";"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = values[0] if values[0] != "*" else last[0]
                y = values[1] if values[1] != "*" else last[1]
                point = (x, y) + tuple(values[2:3])
                if last is not None and layer in GRID_LAYERS:
                    ends = sorted([",".join(last), ",".join(point)])
                    shapes.add(f"wire {layer} {width} {option_text} {ends[0]} {ends[1]}")
                last = point
                index = close + 1
            elif token == "MASK":
                index += 2
            else:
                via = token
                index += 1
                array = ""
                if index < count and tokens[index] == "DO":
                    array = " " + " ".join(tokens[index:index + 7])
                    index += 7
                if via_touches_grid(layout, via):
                    where = ",".join(last[:2]) if last else "?"
                    shapes.add(f"via {via} {where} {option_text}{array}")
                bottom_top = layout.vias.get(via, ("", set()))[1] - {layer}
                routing = [name for name in bottom_top if name.startswith(("Metal", "TopMetal"))]
                if len(routing) == 1:
                    layer = routing[0]
    return shapes


def read_special_nets(layout, lines):
    for statement in statements(lines):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        layout.grid[plain_name(tokens[1])] = wiring_shapes(layout, tokens)


def read_nets(layout, lines):
    """Record the driver of every clock net and the members of every net on a spare, reading
    only each net's head"""
    head = []
    clock = False

    def finish():
        if not head:
            return
        text = " ".join(head)
        if not clock and SPARE_PREFIX not in text:
            return
        name = plain_name(text.split()[1])
        members = [(plain_name(instance), pin)
                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])]
        if clock:
            layout.clock_nets += 1
            for instance, pin in members:
                if instance != "PIN" and pin in OUTPUT_PINS:
                    layout.clock_drivers[instance] = name
        if any(instance.startswith(SPARE_PREFIX) for instance, pin in members):
            layout.spare_nets[name] = members

    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            break
        if text.startswith("- "):
            finish()
            head = [text]
            clock = False
        elif head and not text.startswith(("NEW ", "+ ROUTED", "+ FIXED", "+ COVER")):
            head.append(text)
        if "+ USE CLOCK" in text:
            clock = True
    finish()


def read_def(path):
    layout = Layout()
    sections = {"VIAS": read_vias, "COMPONENTS": read_components, "SPECIALNETS": read_special_nets,
                "NETS": read_nets}
    with open(path) as lines:
        for line in lines:
            words = line.split(None, 1)
            if not words:
                continue
            if words[0] in sections:
                sections.pop(words[0])(layout, lines)
                if not sections:
                    break
            elif words[0] == "END" and line.split()[1:2] == ["DESIGN"]:
                break
    return layout


def compare_places(start, final, names):
    differences = []
    for name in sorted(names):
        before = start.components[name]
        after = final.components.get(name)
        if after is None:
            differences.append(f"{name} removed")
        elif after != before:
            differences.append(f"{name} {describe(before)} became {describe(after)}")
    return differences


def describe(component):
    master, place = component
    if place is None:
        return f"{master} unplaced"
    return f"{master} at ({place[0]}, {place[1]}) {place[2]}"


def spare_pins(layout):
    """Net and other net members of each spare pin: (instance, pin) -> (net, set of (instance, pin))"""
    pins = {}
    for net, members in layout.spare_nets.items():
        for member in members:
            if member[0].startswith(SPARE_PREFIX):
                pins[member] = (net, set(members) - {member})
    return pins


def list_members(members):
    names = [f"{instance} {pin}" for instance, pin in sorted(members)]
    return ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")


def check(start, final, spares="kept"):
    """Return the failed group names, printing one line a group"""
    failed = []

    def report(label, count, what, differences):
        passed = count > 0 and not differences
        detail = f"{count} {what}, {len(differences)} differences"
        if count == 0:
            detail += ", nothing found to compare"
        print(f"Frozen: {label}: {detail}: {'PASS' if passed else 'FAIL'}")
        for line in differences[:SHOW]:
            print(f"    {line}")
        if len(differences) > SHOW:
            print(f"    and {len(differences) - SHOW} more")
        if not passed:
            failed.append(label)

    # Compare the macros
    macros = {name for name, (master, _) in start.components.items() if MACRO_MASTER.match(master)}
    final_macros = {name for name, (master, _) in final.components.items() if MACRO_MASTER.match(master)}
    differences = [f"{name} added" for name in sorted(final_macros - macros)]
    differences += compare_places(start, final, macros)
    report("macros", len(macros), "macros", differences)

    # Compare the Metal5 and TopMetal1 grid shapes of each supply net
    differences = []
    compared = 0
    for net in sorted(set(start.grid) | set(final.grid)):
        before = start.grid.get(net, set())
        after = final.grid.get(net, set())
        compared += len(before)
        differences += [f"{net}: removed {shape}" for shape in sorted(before - after)]
        differences += [f"{net}: added {shape}" for shape in sorted(after - before)]
    used = {shape.split()[1] for shapes in start.grid.values() for shape in shapes if shape.startswith("via ")}
    for via in sorted(used):
        if via in start.vias and start.vias[via][0] != final.vias.get(via, ("",))[0]:
            differences.append(f"via {via} is defined differently")
    report("supply grid", compared, f"Metal5 and TopMetal1 shapes of {len(start.grid)} nets", differences)

    # Compare the clock-tree cells
    drivers = {name for name in start.clock_drivers if name in start.components}
    differences = compare_places(start, final, drivers)
    if start.clock_nets == 0:
        differences.append("no net marked USE CLOCK in the start")
    report("clock tree", len(drivers), f"cells driving {start.clock_nets} clock nets", differences)

    # Compare the pass-through flops
    def pass_flops(layout):
        return {name for name, (master, _) in layout.components.items()
                if name.startswith(PASS_THROUGH) and FLOP_MASTER.match(master)}

    flops = pass_flops(start)
    final_flops = pass_flops(final)
    differences = [f"{name} added" for name in sorted(final_flops - flops)]
    differences += compare_places(start, final, flops)
    report("pass-through flops", len(flops), "disparity_pipe flops", differences)

    # Compare the spare cells and the nets on their pins
    def spare_cells(layout):
        return {name for name in layout.components if name.startswith(SPARE_PREFIX)}

    cells = spare_cells(start)
    differences = [f"{name} added" for name in sorted(spare_cells(final) - cells)]
    differences += compare_places(start, final, cells)
    before = spare_pins(start)
    after = spare_pins(final)
    moved = []
    changed = []
    for member in sorted(set(before) | set(after)):
        old_net, old_members = before.get(member, ("nothing", set()))
        new_net, new_members = after.get(member, ("nothing", set()))
        label = f"{member[0]} {member[1]}"
        if old_net != new_net:
            moved.append((member, f"{label} moved from {old_net} to {new_net}"))
        elif old_members != new_members and member[1] in OUTPUT_PINS:
            # A net that a spare drives must keep its loads; a tree or chain net that a spare
            # only loads may gain the loads of a placement ECO
            line = f"{label} on {old_net}"
            if old_members - new_members:
                line += f" lost {list_members(old_members - new_members)}"
            if new_members - old_members:
                line += f" gained {list_members(new_members - old_members)}"
            changed.append((member, line))
    if spares == "used":
        # Count the rewired spares of a metal-only revision without failing on them
        print(f"Frozen: spare connections: {len({member[0] for member, line in moved})} spares with "
              f"{len(moved)} pins moved to another net, {len({member[0] for member, line in changed})} more "
              f"on nets whose other members changed, not compared")
        report("spares in place", len(cells), f"spare cells, {len(before)} connected spare pins", differences)
    else:
        differences += [line for member, line in moved + changed]
        if cells and not before:
            differences.append("no net on a spare pin in the start")
        report("spares untouched", len(cells), f"spare cells, {len(before)} connected spare pins", differences)
    return failed


def run(start_path, final_path, start=None, spares="kept"):
    for path in (start_path, final_path):
        if not os.path.isfile(path):
            print(f"Frozen: {path} not found: FAIL")
            return ["input"]
    began = time.time()
    if start is None:
        print(f"Frozen: reading start {start_path}", flush=True)
        start = read_def(start_path)
    print(f"Frozen: reading final {final_path}", flush=True)
    final = read_def(final_path)
    print(f"Frozen: read in {time.time() - began:.1f} s, {len(start.components)} and "
          f"{len(final.components)} instances", flush=True)
    return check(start, final, spares)


def damaged_copy(source, target, edit, count=1):
    """Copy a DEF line by line, letting edit change or drop lines until it has hit count lines"""
    hits = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            changed = edit(line) if hits < count else line
            if changed is not line:
                hits += 1
            if changed is not None:
                writer.write(changed)
    return hits


def move_component(name, step):
    """Edit that moves the named instance east by one site"""
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s)")

    def edit(line):
        match = pattern.match(line)
        if match and plain_name(match.group(2)) == name:
            x = int(match.group(3)) + step
            return line[:match.start(3)] + str(x) + line[match.end(3):]
        return line
    return edit


def drop_grid_wire():
    """Edit that drops the first Metal5 wire continued with NEW in the special nets"""
    inside = False
    wire = re.compile(r"^\s*NEW Metal5 [1-9]\d* .*\)\s*\(.*\)\s*$")

    def edit(line):
        nonlocal inside
        if line.startswith(("SPECIALNETS", "END SPECIALNETS")):
            inside = line.startswith("SPECIALNETS")
        if inside and wire.match(line):
            return None
        return line
    return edit


def move_pin(instance, pin, net):
    """Edit that takes the pin off its net and puts it on the named net, in two lines"""
    member = f"( {instance} {pin} )"
    target = re.compile(rf"^(\s*-\s+{re.escape(net)}\s)")
    inside = False

    def edit(line):
        nonlocal inside
        if line.startswith(("NETS", "END NETS")):
            inside = line.startswith("NETS")
        if not inside:
            return line
        if f" {member}" in line:
            return line.replace(f" {member}", "", 1)
        match = target.match(line)
        if match:
            return line[:match.end()] + member + " " + line[match.end():]
        return line
    return edit


def self_test(start_path):
    if not os.path.isfile(start_path):
        print(f"Frozen self-test: {start_path} not found: FAIL")
        return 1
    began = time.time()
    print(f"Frozen self-test: reading {start_path}", flush=True)
    start = read_def(start_path)

    # Pick one instance of each group to damage
    site = None
    with open(start_path) as lines:
        for line in lines:
            match = re.match(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+)", line)
            if match:
                site = int(match.group(1))
                break
    macro = next((name for name, (master, _) in sorted(start.components.items()) if MACRO_MASTER.match(master)), None)
    buffer = next((name for name in sorted(start.clock_drivers) if name in start.components), None)
    flop = next((name for name, (master, _) in sorted(start.components.items())
                 if name.startswith(PASS_THROUGH) and FLOP_MASTER.match(master)), None)
    # Pick a tied spare input and a net away from the ties to move it to
    tied = next(((instance, pin) for net, members in sorted(start.spare_nets.items()) if "_tie_low_" in net
                 for instance, pin in members if instance.startswith(SPARE_PREFIX) and pin != "L_LO"), None)
    signal = next((net for net, members in sorted(start.spare_nets.items()) if "_tie_" not in net
                   and any(instance.startswith(SPARE_PREFIX) and pin == "Q" for instance, pin in members)), None)
    if None in (site, macro, buffer, flop, tied, signal):
        print("Frozen self-test: the start lacks rows, a macro, a clock buffer, a pass-through flop or "
              "spares on tie and signal nets: FAIL")
        return 1
    spare = tied[0]

    # Each case: label, damage, lines it changes, expected failures and spare mode
    cases = [
        ("unchanged copy", None, 0, [], "kept"),
        (f"macro {macro} moved by one site", move_component(macro, site), 1, ["macros"], "kept"),
        ("one Metal5 strap removed", drop_grid_wire(), 1, ["supply grid"], "kept"),
        (f"clock buffer {buffer} moved by one site", move_component(buffer, site), 1, ["clock tree"], "kept"),
        (f"pass-through flop {flop} moved by one site", move_component(flop, site), 1, ["pass-through flops"],
         "kept"),
        (f"spare input {spare} {tied[1]} moved to net {signal}", move_pin(*tied, signal), 2, ["spares untouched"],
         "kept"),
        ("the same with --spares used", move_pin(*tied, signal), 2, [], "used"),
        (f"spare {spare} moved by one site with --spares used", move_component(spare, site), 1,
         ["spares in place"], "used"),
    ]
    wrong = []
    with tempfile.TemporaryDirectory(prefix="check_frozen_") as work:
        for index, (label, edit, count, expected, spares) in enumerate(cases):
            print(f"Frozen self-test: {label}, expecting {'a pass' if not expected else 'FAIL of ' + expected[0]}",
                  flush=True)
            target = os.path.join(work, f"case{index}.def")
            if edit:
                hits = damaged_copy(start_path, target, edit, count)
                if hits != count:
                    print(f"Frozen self-test: the damage hit {hits} lines instead of {count}: FAIL")
                    wrong.append(label)
                    continue
            else:
                shutil.copyfile(start_path, target)
            failed = run(start_path, target, start, spares)
            os.remove(target)
            if failed != expected:
                print(f"Frozen self-test: {label} failed {failed or 'nothing'}, expected {expected or 'nothing'}")
                wrong.append(label)
    if wrong:
        print(f"Frozen self-test: FAIL, wrong outcome for {len(wrong)} cases: {'; '.join(wrong)}")
        return 1
    print(f"Frozen self-test: PASS, {len(cases)} cases in {time.time() - began:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF the ECO starts from")
    parser.add_argument("--final", help="final routed DEF of the ECO")
    parser.add_argument("--self-test", action="store_true", help="check damaged copies of the start")
    parser.add_argument("--spares", choices=["kept", "used"], default="kept",
                        help="used for a metal-only revision, whose spares may be rewired but not moved")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.start)
    if not args.final:
        parser.error("--final is needed unless --self-test is given")
    began = time.time()
    failed = run(args.start, args.final, spares=args.spares)
    if failed:
        print(f"Frozen: FAIL in {', '.join(failed)} ({time.time() - began:.0f} s)")
        return 1
    print(f"Frozen: PASS ({time.time() - began:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
