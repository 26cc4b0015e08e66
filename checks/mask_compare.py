#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files: the masks that a metal-only change makes again."""

import argparse
import collections
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch, with every purpose (drawing, pin, text, filler and
# the rest). Every other layer in the kit's list counts as a base layer, below Metal1, and must
# not change. Markers such as prBoundary and the passivation are held with them.
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Purposes that carry names for LVS and the views, never a mask. A change on any other purpose,
# markers such as Metal1.res included, is counted as a mask to be made again.
LABEL_PURPOSES = {"pin", "text", "label"}

THREADS = 4
SHOWN = 5

problems = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    problems.append(message)


def give_up(message=None):
    if message:
        fail(message)
    print(f"FAIL {plural(len(problems), 'problem')}, the comparison is not complete")
    sys.exit(1)


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


# Kit layer list: (layer, datatype) to (name, purpose), in the kit's order
def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        give_up(f"layer properties: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if "." in name and match:
            layers.setdefault((int(match[1]), int(match[2])), tuple(name.split(".", 1)))
    missing = [name for name in METAL_LAYERS if (name, "drawing") not in layers.values()]
    if missing or ("Activ", "drawing") not in layers.values():
        give_up(f"{path}: the layer list lacks {', '.join(missing) or 'Activ'}")
    return layers


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        give_up(f"{path}: no top cell {top_name}, only {', '.join(c.name for c in layout.top_cells()) or 'none'}")
    return layout, top


def used_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if not all(cell.shapes(index).is_empty() for cell in layout.each_cell())}


# Cell contents: own shapes by layer, and child instances by name and placement
def instance_key(instance):
    key = (instance.cell.name, instance.dcplx_trans.to_s())
    if instance.is_regular_array():
        key += (instance.da.to_s(), instance.db.to_s(), instance.na, instance.nb)
    return key


def contents(cell, layers):
    shapes = {gds: sorted(shape.to_s() for shape in cell.shapes(index).each())
              for gds, index in layers.items() if not cell.shapes(index).is_empty()}
    return shapes, sorted(instance_key(instance) for instance in cell.each_inst())


def compare_cells(before, after, top_name, layers_before, layers_after, wiring):
    names_before = {cell.name for cell in before.each_cell()} - {top_name}
    names_after = {cell.name for cell in after.each_cell()} - {top_name}
    differing = []
    for name in sorted(names_before & names_after):
        shapes_before, children_before = contents(before.cell(name), layers_before)
        shapes_after, children_after = contents(after.cell(name), layers_after)
        what = [f"{layer}/{datatype}" for layer, datatype in sorted(set(shapes_before) | set(shapes_after))
                if shapes_before.get((layer, datatype)) != shapes_after.get((layer, datatype))]
        if children_before != children_after:
            what.append("child instances")
        if what:
            differing.append(name)
            fail(f"cell {name}: contents differ on {', '.join(what)}")
    for side, names in (("before", names_before - names_after), ("after", names_after - names_before)):
        new_wiring = sorted(name for name in names if name in wiring)
        if new_wiring:
            print(f"via and wiring cells only {side}: {', '.join(new_wiring)}")
        for name in sorted(names - set(new_wiring)):
            fail(f"cell {name} is only {side}")
    print(f"cells: {len(names_before & names_after)} in both, {len(differing)} differ, "
          f"{len(names_before - names_after)} only before, {len(names_after - names_before)} only after")


# Cells that hold nothing below Metal1 are vias and wiring, which a metal-only change may redo
def wiring_cells(layout, base_indexes):
    return {cell.name for cell in layout.each_cell()
            if all(cell.bbox(index).empty() for index in base_indexes)}


def placed(top, wiring):
    return collections.Counter(instance_key(instance) for instance in top.each_inst()
                               if instance.cell.name not in wiring)


def compare_instances(top_before, top_after, wiring):
    before, after = placed(top_before, wiring), placed(top_after, wiring)
    only_before, only_after = before - after, after - before
    print(f"cells placed in the top, vias and wiring aside: {sum(before.values())} before, {sum(after.values())} after")
    if only_before or only_after:
        fail(f"instances in the top differ: {sum(only_before.values())} only before, {sum(only_after.values())} only after")
        for side, keys in (("before", only_before), ("after", only_after)):
            for key in sorted(keys)[:SHOWN]:
                print(f"    only {side}: {key[0]} at {key[1]}")


# Flattened shapes of the top, merged, as XOR; texts as small boxes named by their string
def compare_layer(top_before, top_after, gds, store, text_store):
    def shapes(top, flags, where):
        iterator = top.begin_shapes_rec(top.layout().layer(*gds))
        iterator.shape_flags = flags
        return db.Region(iterator, where)

    polygons = db.Shapes.SAll - db.Shapes.STexts
    difference = (shapes(top_before, polygons, store) ^ shapes(top_after, polygons, store)).merged()

    texts_before = shapes(top_before, db.Shapes.STexts, text_store)
    texts_after = shapes(top_after, db.Shapes.STexts, text_store)
    same = db.PropertyConstraint.SamePropertiesConstraint
    moved_texts = texts_before.not_(texts_after, same).count() + texts_after.not_(texts_before, same).count()
    return difference, moved_texts


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="report with the table of layers")
    parser.add_argument("--layers", default=pdk and f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
                        help="the kit's KLayout layer properties (.lyp)")
    arguments = parser.parse_args()
    start = time.time()

    if not arguments.layers:
        give_up("no layer properties: set PDK_ROOT or give --layers")
    kit = kit_layers(arguments.layers)
    order = {gds: number for number, gds in enumerate(kit)}
    before, top_before = read(arguments.before, arguments.top)
    after, top_after = read(arguments.after, arguments.top)
    if before.dbu != after.dbu:
        give_up(f"database units differ: {before.dbu} before, {after.dbu} after")
    print(f"before {arguments.before}\nafter  {arguments.after}\ntop cell {arguments.top}, read in {time.time() - start:.0f} s")

    # Layers of both files against the kit
    layers_before, layers_after = used_layers(before), used_layers(after)
    for path, layers in ((arguments.before, layers_before), (arguments.after, layers_after)):
        for layer, datatype in sorted(set(layers) - set(kit)):
            fail(f"{path}: layer {layer}/{datatype} is not in the kit's layer list")
    if problems:
        give_up()
    base = lambda gds: kit[gds][0] not in METAL_LAYERS

    # Cells other than the top, and what is placed in the top
    wiring = (wiring_cells(before, [index for gds, index in layers_before.items() if base(gds)])
              | wiring_cells(after, [index for gds, index in layers_after.items() if base(gds)]))
    compare_cells(before, after, arguments.top, layers_before, layers_after, wiring)
    compare_instances(top_before, top_after, wiring)
    print(f"cells compared at {time.time() - start:.0f} s", flush=True)

    # Layers, flattened from the top
    store = db.DeepShapeStore()
    store.threads = THREADS
    text_store = db.DeepShapeStore()
    text_store.threads = THREADS
    text_store.text_enlargement = 1
    text_store.text_property_name = "text"
    rows, masks, labels = [], [], []
    for gds in sorted(set(layers_before) | set(layers_after), key=order.get):
        name, purpose = kit[gds]
        layer_start = time.time()
        difference, moved_texts = compare_layer(top_before, top_after, gds, store, text_store)
        area = difference.area() * before.dbu ** 2
        shapes = difference.count()
        if shapes and purpose not in LABEL_PURPOSES:
            result = "mask again"
            if name not in masks:
                masks.append(name)
        elif shapes or moved_texts:
            result = "labels only"
            labels.append(f"{name}.{purpose}")
        else:
            result = "same"
        group = "base" if base(gds) else "metal"
        rows.append((f"{name}.{purpose}", f"{gds[0]}/{gds[1]}", group, f"{area:.3f}", shapes, moved_texts, result))
        print(f"{name}.{purpose} {gds[0]}/{gds[1]}: {result}, {area:.3f} um2 in {shapes} shapes, "
              f"{moved_texts} texts, {time.time() - layer_start:.0f} s", flush=True)
        if group == "base" and result != "same":
            fail(f"{name}.{purpose} ({gds[0]}/{gds[1]}) is below Metal1 and differs: "
                 f"{area:.3f} um2 in {shapes} shapes, {moved_texts} texts")
            for polygon in itertools.islice(difference.each(), SHOWN):
                print(f"    at {polygon.bbox().to_dtype(before.dbu)}")
    masks = sorted(masks, key=lambda name: min(order[gds] for gds in kit if kit[gds][0] == name))

    # Report
    header = ("Layer", "GDS", "Group", "Area um2", "Shapes", "Texts", "Result")
    summary = f"masks: {len(masks)} to be made again: {', '.join(masks) or 'none'}"
    verdict = (f"FAIL {plural(len(problems), 'problem')}" if problems
               else "PASS no layer below Metal1, no cell and no placement differs")
    with open(arguments.out, "w") as report:
        report.write(f"Mask comparison of {arguments.top}\n{'=' * (19 + len(arguments.top))}\n\n"
                     f"Before: {arguments.before}\n\nAfter: {arguments.after}\n\n"
                     f"{table(rows, header)}\n\n{summary}\n\n"
                     f"Labels only: {', '.join(labels) or 'none'}\n\n"
                     + "".join(f"FAIL {problem}\n\n" for problem in problems) + f"{verdict}\n")
    print(table(rows, header))
    print(summary)
    print(f"labels only: {', '.join(labels) or 'none'}")
    print(f"report {arguments.out}, {time.time() - start:.0f} s in all")
    print(verdict)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
