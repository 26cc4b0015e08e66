#!/usr/bin/env python3
"""Spoiled copies of a release GDS for the mask comparison."""

import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL2 = (10, 0)
METAL3_TEXT = (30, 25)
UNKNOWN = (255, 255)


def stop(message):
    print(f"spoil: {message}")
    sys.exit(1)


# A 1 um square inside the die that touches nothing on the layer
def free_square(layout, top, gds):
    index = layout.find_layer(*gds)
    die = top.dbbox()
    for step in range(1, 200):
        square = db.DBox(die.left + 10.0 * step, die.bottom + 10.0 * step, die.left + 10.0 * step + 1.0,
                         die.bottom + 10.0 * step + 1.0)
        if index is None or top.begin_shapes_rec_touching(index, square).at_end():
            return square
    stop(f"no free place on {gds[0]}/{gds[1]}")


# One Activ square in the top, and the first GatPoly shape of the least used standard cell moved by 50 nm
def spoil_base(layout, top):
    square = free_square(layout, top, ACTIV)
    top.shapes(layout.layer(*ACTIV)).insert(square)
    gatpoly = layout.find_layer(*GATPOLY)
    placed = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and gatpoly is not None and not cell.shapes(gatpoly).is_empty():
            placed[cell.name] = placed.get(cell.name, 0) + 1
    if not placed:
        stop("no standard cell with GatPoly in the top")
    name = min(sorted(placed), key=placed.get)
    cell = layout.cell(name)
    shape = next(iter(cell.shapes(gatpoly).each()))
    shape.transform(db.Trans(50, 0))
    return f"activ='{square}'\ncell={name}\n"


# One Metal2 square and one Metal3 label moved by 1 um, both in the top
def spoil_metal(layout, top):
    square = free_square(layout, top, METAL2)
    top.shapes(layout.layer(*METAL2)).insert(square)
    labels = layout.find_layer(*METAL3_TEXT)
    texts = [shape for shape in top.shapes(labels).each() if shape.is_text()] if labels is not None else []
    if not texts:
        stop("no Metal3 label in the top")
    texts[0].transform(db.Trans(1000, 0))
    return f"metal2='{square}'\nlabel={texts[0].text_string}\n"


def spoil_layer(layout, top):
    square = free_square(layout, top, UNKNOWN)
    top.shapes(layout.layer(*UNKNOWN)).insert(square)
    return f"unknown={UNKNOWN[0]}/{UNKNOWN[1]}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["base", "metal", "layer"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="what was spoiled, as shell variables")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        stop(f"no top cell {arguments.top} in {arguments.gds}")
    record = {"base": spoil_base, "metal": spoil_metal, "layer": spoil_layer}[arguments.kind](layout, top)
    layout.write(arguments.out)
    with open(arguments.record, "w") as output:
        output.write(record)


if __name__ == "__main__":
    main()
