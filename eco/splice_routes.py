#!/usr/bin/env python3
"""Put the named nets' new routes beside the held nets' own wiring.

The scratch DEF comes from the routing step, in which every net but the named ones was held as
special wiring and was then written without wires. Its named nets keep their new routes; every
other net takes its entry, wiring and all, from the placed DEF, which still has the start's
wiring. Power nets come from the placed DEF too.

    python3 eco/splice_routes.py --placed P.def --scratch S.def --names LIST --out OUT.def
"""
import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}")
    sys.exit(1)


def sections(path):
    """The file's lines, and for NETS and SPECIALNETS the entries by net name."""
    lines = open(path).read().split("\n")
    found = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(NETS|SPECIALNETS) (\d+) ;", line)
        if match:
            name, count = match[1], int(match[2])
            start = index
            entries = {}
            order = []
            current = None
            index += 1
            while not lines[index].startswith(f"END {name}"):
                text = lines[index]
                head = re.match(r"^\s*- (\S+)", text)
                if head:
                    current = head[1]
                    if current in entries:
                        fail(f"{path}: net {current} twice in {name}")
                    entries[current] = []
                    order.append(current)
                elif current is None:
                    fail(f"{path}: line {index + 1} lies outside any net")
                entries[current].append(text)
                index += 1
            if len(order) != count:
                fail(f"{path}: {name} announces {count} nets and holds {len(order)}")
            found[name] = (start, index, entries, order)
        index += 1
    for name in ("NETS", "SPECIALNETS"):
        if name not in found:
            fail(f"{path}: no {name} section")
    return lines, found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--placed", required=True)
    ap.add_argument("--scratch", required=True)
    ap.add_argument("--names", required=True, help="the netlist step's list; its 'net' lines name the nets")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    named = set()
    for line in open(args.names):
        kind, _, name = line.rstrip("\n").partition(" ")
        if kind == "net":
            named.add(name)
    if not named:
        fail(f"{args.names} names no nets")

    placed_lines, placed = sections(args.placed)
    scratch_lines, scratch = sections(args.scratch)
    _, _, placed_nets, placed_order = placed["NETS"]
    start, end, scratch_nets, scratch_order = scratch["NETS"]

    if set(placed_order) != set(scratch_order):
        only = sorted(set(placed_order) ^ set(scratch_order))
        fail(f"the two files hold different nets, for example {only[:5]}")

    routed = 0
    body = []
    for net in scratch_order:
        if net in named:
            entry = scratch_nets[net]
            if not any("ROUTED" in text for text in entry):
                fail(f"named net {net} has no route in {args.scratch}")
            routed += 1
        else:
            entry = placed_nets[net]
        body.extend(entry)
    lines = scratch_lines[:start + 1] + body + scratch_lines[end:]

    # Power from the placed file
    power_start, power_end, _, _ = sections_in(lines)["SPECIALNETS"]
    placed_start, placed_end, _, _ = placed["SPECIALNETS"]
    lines = lines[:power_start] + placed_lines[placed_start:placed_end] + lines[power_end:]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"splice: {routed} named nets with new routes, {len(scratch_order) - routed} nets with the start's wiring")
    return 0


def sections_in(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(SPECIALNETS) \d+ ;", line)
        if match:
            end = index
            while not lines[end].startswith("END SPECIALNETS"):
                end += 1
            found["SPECIALNETS"] = (index, end, None, None)
    if "SPECIALNETS" not in found:
        fail("the spliced file lost its SPECIALNETS section")
    return found


if __name__ == "__main__":
    sys.exit(main())
