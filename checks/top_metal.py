#!/usr/bin/env python3
"""No TopMetal2 in the block's GDS, and the rule TM2.bR on whatever is there."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Rule TM2.bR. A TopMetal2 line wider than 5 um that runs beside another line for more than
# 50 um must keep 5 um from it. One wide line is enough, as in the kit's own deck.
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
WIDE_SPACE = 5.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Layer and datatype of every TopMetal2 purpose in the kit's layer properties
def kit_layers(path, prefix="TopMetal2."):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name.startswith(prefix) and match:
            layers[name[len(prefix):]] = (int(match[1]), int(match[2]))
    if "drawing" not in layers:
        fail(f"{path}: no {prefix}drawing layer")
    return layers


def shapes_on(layout, cell, layer_indexes, skip=()):
    found = []
    for index in layer_indexes:
        shapes = cell.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells([macro.cell_index() for macro in skip])
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found.append((layout.get_info(index), box.to_dtype(layout.dbu)))
            shapes.next()
    return found


def verdict(name, found, detail=""):
    if found:
        print(f"FAIL {name}: {len(found)} shape{'s' if len(found) > 1 else ''}{detail}")
        for info, box in found[:10]:
            print(f"    {info} at {box}")
        return 1
    print(f"PASS {name}{detail}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--macro", nargs="*", default=[], help="macro cells, black boxes of the kit")
    arguments = parser.parse_args()

    layers = kit_layers(arguments.layers)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds}: no top cell {arguments.top}, only {[c.name for c in layout.top_cells()]}")
    print(f"{arguments.gds}: top cell {top.name}, {top.dbbox()}")
    print("TopMetal2 purposes: " + ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in layers.items()))

    # Every datatype of the layer counts, named in the kit or not
    number = layers["drawing"][0]
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]

    # Macros
    macros = []
    failures = 0
    for name in arguments.macro:
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        if cell is None or placed == 0 or cell.is_empty():
            print(f"FAIL macro {name} is missing or empty in the GDS, so its TopMetal2 is not checked")
            failures += 1
        else:
            print(f"macro {name}: {placed} placements")
            macros.append(cell)

    # No TopMetal2 at all
    # The chip routes TopMetal2 over the block, so a macro's shapes would clash as much as our own.
    failures += verdict("no TopMetal2 in the design", shapes_on(layout, top, indexes, skip=macros))
    inside = []
    for cell in macros:
        inside += shapes_on(layout, cell, indexes)
    failures += verdict("no TopMetal2 in the macros", inside, f" ({len(macros)} macro cells)")

    # TM2.bR
    drawing = layout.find_layer(*layers["drawing"])
    metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
    metal.merge()
    half = round(WIDE_LINE / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    # Gaps under the space along a long enough run, kept where one side is a wide line. The
    # markers are grown by one unit so that they touch the lines on both sides.
    close = metal.space_check(round(WIDE_SPACE / layout.dbu), False, db.Region.Projection,
                              None, round(PARALLEL_RUN / layout.dbu) + 1, None)
    places = close.polygons(1).interacting(wide).merged()
    rule = f"TM2.bR, {WIDE_SPACE} um beside lines over {WIDE_LINE} um wide along more than {PARALLEL_RUN} um"
    count = places.count()
    if count:
        print(f"FAIL {rule}: {count} place{'s' if count > 1 else ''}")
        for polygon in list(places.each())[:10]:
            print(f"    at {polygon.bbox().to_dtype(layout.dbu)}")
        failures += 1
    else:
        print(f"PASS {rule} ({metal.count()} TopMetal2 polygons, {wide.count()} of them wide)")

    if failures:
        print(f"top metal: FAIL, {failures} checks")
        sys.exit(1)
    print("top metal: pass")


if __name__ == "__main__":
    main()
