#!/usr/bin/env python3
"""Spare islands of release 2.0, planned on a trial placement before global placement.

Every functional flop must have, within the radius, an island that holds a spare flop of the
flop's own clock. Islands are built from a fixed list of cells, packed into a block of rows, and
placed on free rows between the supply straps. Candidates are taken greedily by the flops that
they cover, and islands that others make redundant are dropped. `measure` judges a placement
against the plan, and `plan --keep` adds islands for the flops that it lists.

    python3 rev2/islands.py plan --flops F.tsv --rows R.tsv --straps S.tsv --cell-lef L --out plan.json
    python3 rev2/islands.py measure --flops F.tsv --plan plan.json --radius 200 --misses M.tsv
"""
import argparse
import csv
import json
import math
import sys

import numpy

FLOP_MASTER = "sg13g2_sdfrbpq_1"
TIE_MASTER = "sg13g2_tielo"
TIE_LOADS = 8

# Contents of every island, from release 1.3's island less the clock tap buffer, which a flop
# on the tree no longer needs
BASE_CONTENTS = [
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("buf4", "sg13g2_buf_4", 1),
    ("buf2", "sg13g2_buf_2", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("inv2", "sg13g2_inv_2", 2),
]
# A change across one of the AHB side's 32-bit buses takes one gate a bit near the bus's flops,
# so the islands of the hclk domain share 32 of each of these between them
BUS_KINDS = ("and2", "or2", "a21oi")
BUS_WIDTH = 32
# Tied inputs of each master
TIED_INPUTS = {
    "sg13g2_sdfrbpq_1": ["D"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_xnor2_1": ["A", "B"],
    "sg13g2_buf_4": ["A"],
    "sg13g2_buf_2": ["A"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_and2_1": ["A", "B"],
    "sg13g2_or2_1": ["A", "B"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_inv_2": ["A"],
}

CANDIDATE_X_STEP = 4.32
STRAP_CLEARANCE = 1.0
ISLAND_SEPARATION = 4.0


def read_tsv(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"islands: FAIL {path} holds no rows")
    return rows


def cell_widths(path):
    widths = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                widths[name] = float(words[1])
                name = None
    return widths


def contents(kind, extra):
    """Cells of one island: (role, master) in order of width, widest first."""
    cells = [("flop_0", FLOP_MASTER), ("flop_1", FLOP_MASTER)]
    for role, master, count in BASE_CONTENTS:
        total = count + (extra if kind == "hclk" and role in BUS_KINDS else 0)
        cells += [(role if total == 1 else f"{role}_{index}", master) for index in range(total)]
    tied = sum(len(TIED_INPUTS[master]) for _, master in cells)
    cells += [(f"tie_{index}", TIE_MASTER) for index in range(math.ceil(tied / TIE_LOADS))]
    return cells


def pack(cells, widths, site, row_sites):
    """First fit by width into rows of row_sites sites; returns (role, master, row, site) and rows."""
    order = sorted(cells, key=lambda cell: -widths[cell[1]])
    free = []
    placed = []
    for role, master in order:
        need = round(widths[master] / site)
        if need > row_sites:
            sys.exit(f"islands: FAIL {master} is wider than an island row")
        for row, used in enumerate(free):
            if used + need <= row_sites:
                break
        else:
            free.append(0)
            row = len(free) - 1
        placed.append((role, master, row, free[row]))
        free[row] += need
    return placed, len(free)


class Floor:
    """Rows, straps and the places where an island of a given size fits."""

    def __init__(self, rows, straps):
        self.site = float(rows[0]["site_width"])
        self.height = float(rows[0]["height"])
        self.segments = {}
        self.orients = {}
        for row in rows:
            y = round(float(row["y"]), 3)
            x = float(row["x"])
            self.segments.setdefault(y, []).append((x, x + int(row["sites"]) * self.site))
            self.orients[y] = row["orient"]
        self.levels = sorted(self.segments)
        self.rail_straps = sorted({round((float(s["y1"]) + float(s["y2"])) / 2, 3) for s in straps
                                   if s["layer"] == "Metal5" and float(s["y2"]) - float(s["y1"]) < 1.5
                                   and float(s["x2"]) - float(s["x1"]) > 100})
        self.upright_straps = sorted({(float(s["x1"]), float(s["x2"])) for s in straps if s["layer"] == "TopMetal1"})

    def fits(self, x, bottom, width, count, margin):
        index = self.levels.index(bottom)
        if index + count > len(self.levels):
            return False
        for level in self.levels[index:index + count]:
            if not any(left <= x - margin + 1e-6 and x + width + margin <= right + 1e-6 for left, right in self.segments[level]):
                return False
        top = bottom + count * self.height
        if round(self.levels[index + count - 1] - bottom, 3) != round((count - 1) * self.height, 3):
            return False
        if any(bottom - 0.1 <= strap <= top + 0.1 for strap in self.rail_straps):
            return False
        if any(x1 - STRAP_CLEARANCE < x + width and x2 + STRAP_CLEARANCE > x for x1, x2 in self.upright_straps):
            return False
        return True

    def candidates(self, width, count, margin):
        places = []
        lows = [segment[0] for segments in self.segments.values() for segment in segments]
        highs = [segment[1] for segments in self.segments.values() for segment in segments]
        start, end = min(lows), max(highs)
        for bottom in self.levels:
            x = start
            while x + width <= end:
                snapped = start + round((x - start) / self.site) * self.site
                if self.fits(snapped, bottom, width, count, margin):
                    places.append((snapped, bottom))
                x += CANDIDATE_X_STEP
        return places


def coverage(centres, points, radius):
    """For each centre, the indices of the points within radius, Manhattan."""
    result = []
    if not len(points):
        return [numpy.zeros(0, dtype=numpy.int64) for _ in centres]
    for first in range(0, len(centres), 1000):
        chunk = centres[first:first + 1000]
        distance = numpy.abs(chunk[:, None, 0] - points[None, :, 0]) + numpy.abs(chunk[:, None, 1] - points[None, :, 1])
        reach = radius if numpy.isscalar(radius) else numpy.asarray(radius)[None, :]
        for row in (distance <= reach):
            result.append(numpy.nonzero(row)[0])
    return result


def load_flops(path, radius=None):
    flops = read_tsv(path)
    by_clock = {}
    for flop in flops:
        by_clock.setdefault(flop["clock"], []).append((flop["name"], float(flop["x"]), float(flop["y"]), radius))
    return by_clock


def footprints(widths, site, row_sites, extra):
    shapes = {}
    for kind in ("clk", "hclk"):
        cells = contents(kind, extra)
        placed, rows = pack(cells, widths, site, row_sites)
        shapes[kind] = {"cells": placed, "rows": rows}
    return shapes


def gains_of(covers, mask):
    """Uncovered points that each option covers, from its index list."""
    lengths = numpy.array([len(cover) for cover in covers])
    if not lengths.sum():
        return numpy.zeros(len(covers), dtype=numpy.int64)
    flat = numpy.concatenate(covers)
    sums = numpy.concatenate([[0], numpy.cumsum(mask[flat].astype(numpy.int64))])
    ends = numpy.cumsum(lengths)
    return sums[ends] - sums[ends - lengths]


def greedy(floor, shapes, targets, radius, row_sites, taken, margin):
    """Islands chosen one at a time by the uncovered flops that they cover."""
    width = row_sites * floor.site
    options = []
    for kind, shape in shapes.items():
        for x, y in floor.candidates(width, shape["rows"], margin):
            options.append((kind, x, y, shape["rows"]))
    kinds = numpy.array([kind for kind, _, _, _ in options])
    left = numpy.array([x for _, x, _, _ in options])
    bottom = numpy.array([y for _, _, y, _ in options])
    top = bottom + numpy.array([rows for _, _, _, rows in options]) * floor.height
    centres = numpy.stack([left + width / 2, (bottom + top) / 2], axis=1)
    points = {clock: numpy.array([(p[1], p[2]) for p in flops]) for clock, flops in targets.items()}
    radii = {clock: numpy.array([p[3] or radius for p in flops]) for clock, flops in targets.items()}
    covers = {clock: coverage(centres, points[clock], radii[clock]) for clock in targets}
    uncovered = {clock: numpy.ones(len(points[clock]), dtype=bool) for clock in targets}
    blocked = numpy.zeros(len(options), dtype=bool)

    def block_around(x, y, rows):
        clear = ((left + width + ISLAND_SEPARATION <= x) | (x + width + ISLAND_SEPARATION <= left) |
                 (top + ISLAND_SEPARATION <= y) | (y + rows * floor.height + ISLAND_SEPARATION <= bottom))
        blocked[~clear] = True

    for island in taken:
        block_around(island["x"], island["y"], island["rows"])
        for clock in island["clocks"]:
            if clock in targets:
                centre = numpy.array([island["centre"]])
                uncovered[clock][coverage(centre, points[clock], radii[clock])[0]] = False

    chosen = []
    while any(mask.any() for mask in uncovered.values()):
        clk_gain = gains_of(covers["clk"], uncovered["clk"]) if "clk" in targets else numpy.zeros(len(options), numpy.int64)
        hclk_gain = gains_of(covers["hclk"], uncovered["hclk"]) if "hclk" in targets else numpy.zeros(len(options), numpy.int64)
        # An island near uncovered hclk flops takes an hclk spare flop, and only then
        gain = numpy.where(kinds == "hclk", clk_gain + hclk_gain, clk_gain)
        gain[(kinds == "hclk") & (hclk_gain == 0)] = 0
        gain[(kinds == "clk") & (hclk_gain > 0)] = 0
        gain[blocked] = 0
        index = int(numpy.argmax(gain))
        if gain[index] == 0:
            remaining = {clock: int(mask.sum()) for clock, mask in uncovered.items() if mask.any()}
            sys.exit(f"islands: FAIL no free place covers the flops left: {remaining}")
        kind, x, y, rows = options[index]
        clocks = ("clk", "hclk") if kind == "hclk" else ("clk",)
        for clock in clocks:
            if clock in covers:
                uncovered[clock][covers[clock][index]] = False
        block_around(x, y, rows)
        chosen.append({"kind": kind, "x": x, "y": y, "rows": rows, "clocks": list(clocks),
                       "centre": [x + width / 2, y + rows * floor.height / 2]})
    return chosen


def redundant(islands, targets, radius, fixed):
    """Drop islands, fewest sole flops first, while every flop stays covered."""
    def covered_by(island, clock):
        points = numpy.array([(p[1], p[2]) for p in targets[clock]])
        radii = numpy.array([p[3] or radius for p in targets[clock]])
        centre = numpy.array([island["centre"]])
        return set(coverage(centre, points, radii)[0].tolist()) if len(points) else set()

    sets = [{clock: covered_by(island, clock) for clock in island["clocks"] if clock in targets} for island in islands]
    keep = list(range(len(islands)))
    changed = True
    while changed:
        changed = False
        order = sorted((index for index in keep if index >= fixed), key=lambda index: sum(len(s) for s in sets[index].values()))
        for index in order:
            others = [other for other in keep if other != index]
            whole = all(all(any(flop in sets[other].get(clock, set()) for other in others) for flop in sets[index][clock])
                        for clock in sets[index])
            if whole:
                keep.remove(index)
                changed = True
                break
    return [islands[index] for index in keep]


def build_plan(arguments):
    floor = Floor(read_tsv(arguments.rows), read_tsv(arguments.straps))
    widths = cell_widths(arguments.cell_lef)
    targets = load_flops(arguments.flops)
    unknown = set(targets) - {"clk", "hclk"}
    if unknown:
        sys.exit(f"islands: FAIL flops on clocks that no island serves: {sorted(unknown)}")
    row_sites = arguments.row_sites
    margin = arguments.margin
    kept = []
    if arguments.keep:
        previous = json.load(open(arguments.keep))
        kept = previous["islands"]
        extra = previous["bus_extra"]
    for path in arguments.extra or []:
        for clock, points in load_flops(path, arguments.extra_radius).items():
            targets.setdefault(clock, []).extend(points)

    # The hclk islands' share of the bus gates depends on how many there are, so the share only
    # grows until they hold the bus width between them
    extra = 0 if not arguments.keep else extra
    for _ in range(8):
        shapes = footprints(widths, floor.site, row_sites, extra)
        if arguments.keep:
            islands = kept + greedy(floor, shapes, targets, arguments.radius, row_sites, kept, margin)
            islands = redundant(islands, targets, arguments.radius, len(kept))
            break
        islands = greedy(floor, shapes, targets, arguments.radius, row_sites, [], margin)
        islands = redundant(islands, targets, arguments.radius, 0)
        bus_islands = sum(1 for island in islands if island["kind"] == "hclk")
        if bus_islands * (1 + extra) >= BUS_WIDTH:
            break
        extra = math.ceil(BUS_WIDTH / max(bus_islands, 1)) - 1
    else:
        sys.exit("islands: FAIL the bus gates' share did not settle")

    islands.sort(key=lambda island: (round(island["y"] / 100), island["x"]))
    width = row_sites * floor.site
    for number, island in enumerate(islands):
        island["name"] = f"spare_i{number:02d}"
        shape = footprints(widths, floor.site, row_sites, extra)[island["kind"]]
        cells = []
        for role, master, row, site in shape["cells"]:
            y = round(island["y"] + row * floor.height, 3)
            cell = {"name": f"{island['name']}_{role}", "master": master, "x": round(island["x"] + site * floor.site, 3),
                    "y": y, "orient": floor.orients[y], "width": widths[master], "height": floor.height}
            if role.startswith("flop"):
                cell["kind"] = "flop"
                cell["clock"] = island["clocks"][int(role[-1])] if island["kind"] == "hclk" else "clk"
            elif master == TIE_MASTER:
                cell["kind"] = "tie"
            else:
                cell["kind"] = "gate"
            cell["centre"] = [cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2]
            cells.append(cell)
        island["cells"] = cells
        island["box"] = [island["x"], island["y"], island["x"] + width, island["y"] + island["rows"] * floor.height]
    plan = {"radius_um": arguments.radius, "row_sites": row_sites, "bus_extra": extra,
            "tied_inputs": TIED_INPUTS, "tie_master": TIE_MASTER, "tie_loads": TIE_LOADS, "islands": islands}
    with open(arguments.out, "w") as file:
        json.dump(plan, file, indent=1)
    write_cells(plan, arguments.out.rsplit(".", 1)[0] + "_cells.tsv")
    kinds = {kind: sum(1 for island in islands if island["kind"] == kind) for kind in ("clk", "hclk")}
    cells = sum(len(island["cells"]) for island in islands)
    print(f"islands: {len(islands)} islands ({kinds['clk']} with two clk spare flops, {kinds['hclk']} with a clk and an hclk one), "
          f"{cells} cells, {extra} more of {', '.join(BUS_KINDS)} in each hclk island, in {arguments.out}")


def write_cells(plan, path):
    """The plan's cells, one a line, for the layout script."""
    with open(path, "w") as file:
        file.write("island\tx1\ty1\tx2\ty2\tcell\tmaster\tkind\tclock\tx\ty\torient\ttied\n")
        for island in plan["islands"]:
            for cell in island["cells"]:
                fields = [island["name"], *island["box"], cell["name"], cell["master"], cell["kind"], cell.get("clock", "-"),
                          cell["x"], cell["y"], cell["orient"], ",".join(TIED_INPUTS.get(cell["master"], [])) or "-"]
                file.write("\t".join(str(field) for field in fields) + "\n")


def measure(arguments):
    plan = json.load(open(arguments.plan))
    targets = load_flops(arguments.flops)
    misses = []
    failed = False
    for clock in sorted(targets):
        centres = [island["centre"] for island in plan["islands"] if clock in island["clocks"]]
        if not centres:
            print(f"islands: FAIL no island holds a {clock} spare flop")
            failed = True
            continue
        centres = numpy.array(centres)
        worst = (0.0, "")
        for name, x, y, _ in targets[clock]:
            distance = float(numpy.min(numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y)))
            if distance > worst[0]:
                worst = (distance, name)
            if distance > arguments.radius:
                misses.append((name, clock, x, y, distance))
        print(f"islands: {clock}: {len(targets[clock])} flops, farthest {worst[0]:.1f} um from a {clock} spare flop ({worst[1]})")
    with open(arguments.misses, "w") as file:
        file.write("name\tclock\tx\ty\tdistance\n")
        for miss in misses:
            file.write("\t".join(str(value) for value in miss) + "\n")
    if failed:
        return 1
    if misses:
        print(f"islands: {len(misses)} flops over {arguments.radius:.0f} um, listed in {arguments.misses}")
        return 3
    print(f"islands: every flop within {arguments.radius:.0f} um of a spare flop of its clock")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--flops", required=True)
    plan.add_argument("--rows", required=True)
    plan.add_argument("--straps", required=True)
    plan.add_argument("--cell-lef", required=True)
    plan.add_argument("--radius", type=float, default=180.0)
    plan.add_argument("--row-sites", type=int, default=52)
    plan.add_argument("--margin", type=float, default=0.7)
    plan.add_argument("--keep", help="an earlier plan whose islands stay")
    plan.add_argument("--extra", nargs="*", help="the flops' places in earlier check placements, to cover as well")
    plan.add_argument("--extra-radius", type=float, help="radius for the places of --extra, by default that of the plan")
    plan.add_argument("--out", required=True)
    listing = commands.add_parser("cells")
    listing.add_argument("--plan", required=True)
    listing.add_argument("--out", required=True)
    judge = commands.add_parser("measure")
    judge.add_argument("--flops", required=True)
    judge.add_argument("--plan", required=True)
    judge.add_argument("--radius", type=float, default=200.0)
    judge.add_argument("--misses", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        write_cells(json.load(open(arguments.plan)), arguments.out)
        return 0
    if arguments.command == "plan":
        build_plan(arguments)
        return 0
    return measure(arguments)


if __name__ == "__main__":
    sys.exit(main())
