#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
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
            if entry[-1].strip() == ";":
                entry = entry[:-1]
            else:
                entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
            entry += ["      NEW " + branch, "    ;"]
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
