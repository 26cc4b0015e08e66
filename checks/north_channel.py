#!/usr/bin/env python3
"""Global-route congestion in the north channel, the band between the two north macro rows.

The router's congestion report lists every gcell whose use exceeded its capacity. The check
fails on any entry that touches the channel, and lists the islands that lie in it."""

import argparse
import json
import re
import sys

ENTRY = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: ")
COMMENT = re.compile(r"^\s+comment: ")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


def read_macros(path, sizes):
    """Macro outlines from the DEF's components, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    core = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not core or not section:
        fail(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    die = [int(value) / scale for value in core.groups()]
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if len(macros) < 2:
        fail(f"{path}: {len(macros)} macros found")
    return die, macros


def channel_of(macros):
    """The band between the highest row of macros and the one below it; a row is a set of macros
    whose heights overlap."""
    rows = []
    for macro in sorted(macros, key=lambda macro: -macro[4]):
        if rows and macro[4] > min(other[2] for other in rows[-1]):
            rows[-1].append(macro)
        else:
            rows.append([macro])
    if len(rows) < 2:
        fail("fewer than two macro rows")
    bottom = max(macro[4] for macro in rows[1])
    top = min(macro[2] for macro in rows[0])
    return bottom, top


def read_report(path):
    entries = []
    entry = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = ENTRY.match(line)
            if match:
                entry = {"type": match.group(1), "line": number}
                entries.append(entry)
                continue
            if entry is None:
                fail(f"{path}:{number}: a line outside an entry: {line.rstrip()}")
            match = BOX.match(line)
            if match:
                entry["box"] = [float(value) for value in match.groups()[:4]]
            elif SOURCES.match(line):
                entry["sources"] = line.split("srcs:", 1)[1].split()
            elif COMMENT.match(line):
                entry["comment"] = line.split("comment:", 1)[1].strip()
            else:
                fail(f"{path}:{number}: an unread line: {line.rstrip()}")
    for entry in entries:
        if "box" not in entry:
            fail(f"{path}:{entry['line']}: an entry without a box")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the macros placed")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--islands", required=True)
    arguments = parser.parse_args()

    die, macros = read_macros(arguments.def_file, macro_sizes(arguments.macro_lef))
    bottom, top = channel_of(macros)
    entries = read_report(arguments.congestion)
    islands = json.load(open(arguments.islands))["islands"]
    inside = [island["name"] for island in islands if island["box"][1] < top and island["box"][3] > bottom]
    print(f"north channel: y {bottom:.2f} to {top:.2f} um, {len(inside)} islands in it")
    print(f"congestion report: {len(entries)} gcells over capacity in the whole block")
    hits = [entry for entry in entries if entry["box"][1] < top and entry["box"][3] > bottom]
    if hits:
        print(f"FAIL congestion in the north channel: {len(hits)} gcells")
        for entry in hits[:15]:
            x1, y1, x2, y2 = entry["box"]
            print(f"    {entry['type']} at ({x1:.1f}, {y1:.1f}) - ({x2:.1f}, {y2:.1f}), {entry.get('comment', '')}")
        return 1
    print("PASS no gcell over capacity in the north channel")
    return 0


if __name__ == "__main__":
    sys.exit(main())
