#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys


def net_entries(lines):
    """Return the NETS section's bounds and its entries by name, as (first, last) line indices."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError("no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        text = lines[index].strip()
        if not text:
            index += 1
            continue
        if not text.startswith("- "):
            raise ValueError(f"line {index + 1}: unexpected text in NETS: {text[:60]}")
        name = text.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net {name}: entry not closed")
        entries[name] = (first, index)
        index += 1
    return start, end, entries


# Longest piece of wire that joins a branch to its kept wiring, in DEF units (1 um)
BRIDGE_LIMIT = 1000


def via_layers(name):
    """Lower and upper layer of a via of the kit's stack, or None"""
    match = re.match(r"(Top)?Via(\d)", name)
    if match is None:
        return None
    if match.group(1):
        return ("Metal5", "TopMetal1") if match.group(2) == "1" else ("TopMetal1", "TopMetal2")
    return (f"Metal{match.group(2)}", f"Metal{int(match.group(2)) + 1}")


def parse_paths(routing):
    """Paths of a ROUTED text: each a start layer and a list of items, a point (x, y) or a via name"""
    paths = []
    for chunk in routing.split("NEW"):
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer, items, index, last = tokens[0], [], 1, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if items and items[-1] == "RECT":
                    items[-1] = ("RECT", " ".join(values))
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    items.append(last)
                index = close + 1
            else:
                items.append(token)
                index += 1
        paths.append([layer, items])
    return paths


def path_points(layer, items):
    """(layer, x, y) of every point of a path, on each layer that a via joins there"""
    points = []
    current = layer
    position = None
    for item in items:
        if isinstance(item, tuple) and item[0] != "RECT":
            position = item
            points.append((current, *position))
        elif isinstance(item, str) and position is not None and via_layers(item) is not None:
            lower, upper = via_layers(item)
            current = upper if current == lower else lower
            points.append((current, *position))
    return points


def path_text(layer, items):
    words = [layer]
    for item in items:
        if isinstance(item, tuple) and item[0] == "RECT":
            words.append(f"RECT ( {item[1]} )")
        elif isinstance(item, tuple):
            words.append(f"( {item[0]} {item[1]} )")
        else:
            words.append(item)
    return " ".join(words)


def reversed_path(layer, items):
    """The path drawn from its other end, for a wire of two points or a single via"""
    points = [item for item in items if isinstance(item, tuple)]
    if len(items) == 2 and len(points) == 2 and points[0][0] != "RECT":
        return [layer, [items[1], items[0]]]
    if len(items) == 2 and isinstance(items[1], str) and via_layers(items[1]) is not None:
        lower, upper = via_layers(items[1])
        return [upper if layer == lower else lower, items]
    return None


def joined_branch(wiring, branch):
    """Order a branch's paths so that each starts on a point already drawn, beginning at the
    kept wiring. The extraction follows the wire's paths from their start points, so a
    branch that starts at a new pin stays apart from the wiring that it touches."""
    reached = set()
    for layer, items in parse_paths(wiring):
        reached.update(path_points(layer, items))
    left = parse_paths(branch)
    ordered = []
    bridges = 0
    while left:
        progress = False
        for path in list(left):
            candidate = path
            start = path_points(*path)[:1]
            if not start or start[0] not in reached:
                candidate = reversed_path(*path)
                start = path_points(*candidate)[:1] if candidate else []
                if not start or start[0] not in reached:
                    continue
            ordered.append(candidate)
            reached.update(path_points(*candidate))
            left.remove(path)
            progress = True
        if progress:
            continue

        # The router may land inside the tap's pin, off the vertex that the tap stood on: join
        # the nearest such start to a vertex in line with it by a straight piece of wire
        best = None
        for path in left:
            for candidate in (path, reversed_path(*path)):
                start = path_points(*candidate)[:1] if candidate else []
                if not start:
                    continue
                layer, x, y = start[0]
                for vertex_layer, vertex_x, vertex_y in reached:
                    distance = abs(vertex_x - x) + abs(vertex_y - y)
                    if vertex_layer == layer and (vertex_x == x or vertex_y == y) and distance <= BRIDGE_LIMIT \
                            and (best is None or distance < best[0]):
                        best = (distance, [layer, [(vertex_x, vertex_y), (x, y)]], start[0])
        if best is None:
            break
        ordered.append(best[1])
        reached.add(best[2])
        bridges += 1
    return [path_text(*path) for path in ordered], len(left), bridges


def connections(lines, bounds):
    """The entry's text up to its routing"""
    text = " ".join(lines[bounds[0]:bounds[1] + 1])
    return " ".join(text.split("+ ROUTED")[0].replace(";", " ").split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True,
                        help="stage folder: patched.def with the changed nets unrouted, rerouted.def with them "
                             "routed, and their names in rerouted_nets.txt and moved_nets.txt; writes spliced.def")
    args = parser.parse_args()
    out_file = f"{args.folder}/spliced.def"

    patched = open(f"{args.folder}/patched.def").read().split("\n")
    routed = open(f"{args.folder}/rerouted.def").read().split("\n")
    expected = [line.strip() for name in ("rerouted_nets.txt", "moved_nets.txt")
                for line in open(f"{args.folder}/{name}") if line.strip()]
    _, _, patched_entries = net_entries(patched)
    _, _, routed_entries = net_entries(routed)
    print(f"ECO: splice of {len(expected)} routed nets")

    extended = {line.split()[0] for line in open(f"{args.folder}/extended_nets.txt") if line.strip()}
    errors = [f"{name}: not in the routed DEF" for name in expected if name not in routed_entries]
    replacement = {}
    for name in expected:
        if name not in routed_entries:
            continue
        bounds = routed_entries[name]
        if name not in patched_entries:
            errors.append(f"{name}: not in the patched DEF")
            continue
        if name in extended:
            # A kept net keeps its wiring, and the branches to its new pins are added to it
            entry = patched[patched_entries[name][0]:patched_entries[name][1] + 1]
            branch = " ".join(routed[bounds[0]:bounds[1] + 1])
            if "+ ROUTED" not in branch or "+ ROUTED" not in " ".join(entry):
                errors.append(f"{name}: a kept net without its wiring or its branches")
                continue
            branch = branch.split("+ ROUTED", 1)[1].strip().rstrip(";").rstrip()
            wiring = " ".join(entry).split("+ ROUTED", 1)[1].strip().rstrip(";")
            paths, apart, bridges = joined_branch(wiring, branch)
            if bridges:
                print(f"ECO: {name}: branch joined to its kept wiring by {bridges} piece(s) of wire inside the tap")
            if apart:
                errors.append(f"{name}: {apart} paths of the branch do not join the kept wiring")
                continue
            if entry[-1].strip() == ";":
                entry = entry[:-1]
            else:
                entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
            entry += ["      NEW " + path for path in paths] + ["    ;"]
            replacement[patched_entries[name][0]] = (patched_entries[name][1], entry)
            continue
        if connections(routed, bounds) != connections(patched, patched_entries[name]):
            errors.append(f"{name}: connections differ between the two DEFs")
            continue
        text = "\n".join(routed[bounds[0]:bounds[1] + 1])
        pins = text.split("+ ROUTED")[0].count("(")
        if "+ ROUTED" not in text and pins > 1:
            errors.append(f"{name}: {pins} pins and no routing")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], routed[bounds[0]:bounds[1] + 1])
    if errors:
        for error in errors:
            print(f"ECO: splice: {error}")
        sys.exit(1)

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, entry = replacement[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(out_file, "w") as handle:
        handle.write("\n".join(out))
    print(f"ECO: {len(replacement)} routed nets spliced into {out_file}")


if __name__ == "__main__":
    main()
