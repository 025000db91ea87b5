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
    """Record the driver of every clock net, reading only each net's head"""
    head = []
    clock = False

    def finish():
        if not head:
            return
        if clock:
            layout.clock_nets += 1
            text = " ".join(head)
            name = plain_name(text.split()[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]):
                if instance != "PIN" and pin in OUTPUT_PINS:
                    layout.clock_drivers[plain_name(instance)] = name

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


def read_def(path, with_nets=True):
    layout = Layout()
    sections = {"VIAS": read_vias, "COMPONENTS": read_components, "SPECIALNETS": read_special_nets}
    if with_nets:
        sections["NETS"] = read_nets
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


def check(start, final):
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
    return failed


def run(start_path, final_path, start=None):
    for path in (start_path, final_path):
        if not os.path.isfile(path):
            print(f"Frozen: {path} not found: FAIL")
            return ["input"]
    began = time.time()
    if start is None:
        print(f"Frozen: reading start {start_path}", flush=True)
        start = read_def(start_path)
    print(f"Frozen: reading final {final_path}", flush=True)
    final = read_def(final_path, with_nets=False)
    print(f"Frozen: read in {time.time() - began:.1f} s, {len(start.components)} and "
          f"{len(final.components)} instances", flush=True)
    return check(start, final)


def damaged_copy(source, target, edit):
    """Copy a DEF line by line, letting edit change or drop lines; edit must hit exactly once"""
    hits = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            changed = edit(line) if hits == 0 else line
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
    if None in (site, macro, buffer, flop):
        print("Frozen self-test: the start lacks rows, a macro, a clock buffer or a pass-through flop: FAIL")
        return 1

    cases = [
        ("unchanged copy", None, []),
        (f"macro {macro} moved by one site", move_component(macro, site), ["macros"]),
        ("one Metal5 strap removed", drop_grid_wire(), ["supply grid"]),
        (f"clock buffer {buffer} moved by one site", move_component(buffer, site), ["clock tree"]),
        (f"pass-through flop {flop} moved by one site", move_component(flop, site), ["pass-through flops"]),
    ]
    wrong = []
    with tempfile.TemporaryDirectory(prefix="check_frozen_") as work:
        for index, (label, edit, expected) in enumerate(cases):
            print(f"Frozen self-test: {label}, expecting {'a pass' if not expected else 'FAIL of ' + expected[0]}",
                  flush=True)
            target = os.path.join(work, f"case{index}.def")
            if edit:
                hits = damaged_copy(start_path, target, edit)
                if hits != 1:
                    print(f"Frozen self-test: the damage hit {hits} lines instead of one: FAIL")
                    wrong.append(label)
                    continue
            else:
                shutil.copyfile(start_path, target)
            failed = run(start_path, target, start)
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
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.start)
    if not args.final:
        parser.error("--final is needed unless --self-test is given")
    began = time.time()
    failed = run(args.start, args.final)
    if failed:
        print(f"Frozen: FAIL in {', '.join(failed)} ({time.time() - began:.0f} s)")
        return 1
    print(f"Frozen: PASS ({time.time() - began:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
