#!/usr/bin/env python3
"""Draws a GDS that the TopMetal2 check must fail in three ways."""

import argparse

import klayout.db as db

TOP_METAL2 = (134, 0)
TOP_METAL2_TEXT = (134, 25)
METAL4 = (50, 0)

# Pairs of TopMetal2 lines as (width, gap, run) in um. Only the first breaks TM2.bR. The
# others are 6 um apart, run only 40 um, or are 4 um wide.
PAIRS = [(6.0, 3.0, 60.0), (6.0, 6.0, 60.0), (6.0, 3.0, 40.0), (4.0, 3.0, 60.0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", nargs="+", required=True, help="macro cells to stand in for")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)
    metal = layout.layer(*TOP_METAL2)

    # Line pairs 100 um apart
    for number, (width, gap, run) in enumerate(PAIRS):
        left = 100.0 * number
        for x in (left, left + width + gap):
            top.shapes(metal).insert(db.DBox(x, 0.0, x + width, run))
    top.shapes(layout.layer(*TOP_METAL2_TEXT)).insert(db.DText("VDD", 3.0, 30.0))

    # Macros beyond the lines, the first with one TopMetal2 shape
    for number, name in enumerate(arguments.macro):
        macro = layout.create_cell(name)
        macro.shapes(layout.layer(*METAL4)).insert(db.DBox(0.0, 0.0, 100.0, 50.0))
        if number == 0:
            macro.shapes(metal).insert(db.DBox(10.0, 10.0, 20.0, 20.0))
        top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(1000.0 + 200.0 * number, 0.0)))

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
