#!/usr/bin/env python3
"""Signal pin shapes of a DEF, one a line, for a floorplan that must keep them.

    python3 rev2/pins.py build/eco3/flow/fill.def > rev2/pins.tsv
"""
import re
import sys

ORIENTS = {"N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
           "E": (1, 1, True), "W": (-1, -1, True), "FE": (1, -1, True), "FW": (-1, 1, True)}


def main():
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"pins: FAIL {sys.argv[1]} has no units or pins")
    scale = float(units.group(1))
    rows = []
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit(f"pins: FAIL {len(statements)} pins read, the section gives {section.group(1)}")
    for statement in statements:
        if "+ SPECIAL" in statement:
            continue
        name = re.search(r"^\s*- (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name or len(layers) != 1 or not place:
            sys.exit(f"pins: FAIL a pin with no name, more or less than one shape, or no place: {statement.split()[:3]}")
        layer, *corners = layers[0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        status, x, y, orient = place.groups()
        if orient not in ORIENTS or ORIENTS[orient][2]:
            sys.exit(f"pins: FAIL {name.group(1)} has orientation {orient}")
        sx, sy, _ = ORIENTS[orient]
        xs = sorted((int(x) + sx * x1, int(x) + sx * x2))
        ys = sorted((int(y) + sy * y1, int(y) + sy * y2))
        rows.append((name.group(1), layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale, status))
    print("# Signal pins of releases 1.1 to 1.4, written by rev2/pins.py from release 1.4's fill.def")
    print("name\tlayer\tx1\ty1\tx2\ty2\tstatus")
    for row in sorted(rows):
        print("\t".join(str(value) for value in row))


if __name__ == "__main__":
    main()
