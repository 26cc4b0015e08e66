#!/usr/bin/env python3
"""Spare-cell islands for release 1.3, derived from the survey of release 1.2's layout.

Every functional flip-flop gets a whole island within the radius. Candidate centres on a grid are
taken greedily by the flops that they cover, each island is built on free sites near its centre,
and the coverage is judged again from the island's real centre. Islands that others make
redundant are dropped. Each spare flop then gets its clock, reset and scan_en taps.

    python3 eco/islands.py --survey DIR --lef CELLS.lef --netlist SYNTH.v --out DIR
"""
import argparse
import collections
import json
import math
import re
import sys

import numpy

RADIUS = 200.0
GRID = 20.0
# Candidates are taken for the flops within this distance of the grid point, so that the built
# island, whose centre lands near the point, still covers them within RADIUS.
SELECT_RADIUS = 180.0
CENTRE_TOLERANCE = 20.0
ROW_REACH = 10
X_REACH = 80.0


CONTENTS = [
    ("sg13g2_sdfrbpq_1", 2, "flop"),
    ("sg13g2_mux2_1", 1, "mux2"),
    ("sg13g2_xor2_1", 1, "xor2"),
    ("sg13g2_xnor2_1", 1, "xnor2"),
    ("sg13g2_buf_4", 1, "buf4"),
    ("sg13g2_a21oi_1", 1, "a21oi"),
    ("sg13g2_o21ai_1", 1, "o21ai"),
    ("sg13g2_and2_1", 1, "and2"),
    ("sg13g2_or2_1", 1, "or2"),
    ("sg13g2_nand2_1", 2, "nand2"),
    ("sg13g2_nor2_1", 2, "nor2"),
    ("sg13g2_inv_2", 2, "inv2"),
    # The clock tap buffer: where no clock net near the island has room late enough for a
    # direct tap, the spare flops take the clock through it from an earlier net.
    ("sg13g2_buf_2", 1, "clock_buffer"),
]
CLOSEST_REACH = 400.0
# Longer clock wires break the clock pin's transition limit
MAX_TAP_LENGTH = 400.0
HOLD_MARGIN = 0.015
RECOVERY_MARGIN = 0.5
MAX_RESET_TAP_LENGTH = 200.0
# The latest clk sink at slow, against which the flops below a reset net are timed
LATEST_CLK_SLOW = 1.871
SETUP_MARGIN = 0.05
TAP_BUFFER_DELAY = 0.12  # ns at slow for a sg13g2_buf_2 driving two flops over a short wire
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_LOADS = 8
MAX_FANOUT = 8

# Clock tap estimate: added delay = drive resistance x (wire + pin capacitance), the wire taken as
# the Manhattan distance to the tap net's nearest pin. The resistances at the slow corner are what
# a 40 fF load on clock nets of release 1.2 gave in the timer (0.8 ps/fF on a sg13g2_buf_4 leaf,
# 4.3 on a sg13g2_buf_1), rounded up; typical and fast follow the tree's own ratio of insertion.
MAX_SKEW = 0.6
SKEW_MARGIN = {"slow": 0.045, "typ": 0.03, "fast": 0.02}
CORNERS = ("slow", "typ", "fast")
CORNER_SCALE = {"slow": 1.0, "typ": 0.64, "fast": 0.45}
WIRE_CAP = 0.15e-3  # pF per um, the platform's clock wire
WIRE_RESISTANCE = 2.5e-3  # kohm per um
PIN_CAP = 3e-3  # pF
DRIVE_RESISTANCE = {1: 4.5, 2: 2.4, 4: 0.9, 8: 0.45, 16: 0.25}  # ns per pF at slow, by drive strength
# The first trial's sinks moved about twice as far as these resistances give, since the slower
# edge on a loaded net also slows every buffer below it
SLEW_FACTOR = 2.0
# Load that the taps may add to one clock net
MAX_ADDED_LOAD = 0.04  # pF


def fail(message):
    print(f"islands: FAIL {message}")
    sys.exit(1)


def read_lef(path):
    masters = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match[1], match[2]
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)
        masters[name] = {
            "width": float(size[1]),
            "height": float(size[2]),
            "inputs": [pin for pin, way in pins if way == "INPUT"],
            "outputs": [pin for pin, way in pins if way == "OUTPUT"],
        }
    return masters


def read_survey(folder):
    rows = []
    current = None
    for line in open(f"{folder}/rows.txt"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "row":
            current = {"name": words[1], "x0": int(words[2]), "y0": int(words[3]), "x1": int(words[4]),
                       "y1": int(words[5]), "site": int(words[6]), "orient": words[7], "blocked": []}
            rows.append(current)
        elif words[0] == "blocked":
            current["blocked"].append((int(words[1]), int(words[2])))
        else:
            fail(f"rows.txt: unparsed line '{line.strip()}'")
    flops = []
    for line in open(f"{folder}/flops.txt"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] != "flop" or len(words) != 7:
            fail(f"flops.txt: unparsed line '{line.strip()}'")
        flops.append({"name": words[1], "master": words[2], "x": int(words[3]), "y": int(words[4]),
                      "clock_net": words[5], "reset_net": words[6]})
    leaves, clock_nets, macros = {}, {}, {}
    for line in open(f"{folder}/leaves.txt"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "leaf":
            leaves[words[1]] = {"domain": words[2], "gated": words[3] == "1"}
        elif words[0] == "clocknet":
            arrivals = [tuple(map(float, word.split(","))) for word in words[4:7]]
            below = [tuple(map(float, word.split(","))) for word in words[7:10]]
            places = [tuple(map(int, word.split(","))) for word in words[19:]]
            clock_nets[words[1]] = {
                "domain": words[2], "fanout": int(words[3]),
                "arrival": dict(zip(CORNERS, arrivals)), "below": dict(zip(CORNERS, below)),
                "sinks_below": int(words[10]), "macros_below": int(words[11]),
                "hold_below": float(words[12]), "setup_below": float(words[13]), "parent": words[14],
                "driver": words[15], "master": words[16],
                "pins": places + [(int(words[17]), int(words[18]))] if words[16] != "port" else places,
            }
        elif words[0] == "macro":
            macros[words[1]] = dict(zip(CORNERS, map(float, words[2:5])))
        else:
            fail(f"leaves.txt: unparsed line '{line.strip()}'")
    taps = collections.defaultdict(dict)
    for line in open(f"{folder}/taps.txt"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) < 7:
            fail(f"taps.txt: unparsed line '{line.strip()}'")
        places = [tuple(map(int, word.split(","))) for word in words[7:]]
        driver = [(int(words[5]), int(words[6]))] if words[4] != "port" else []
        taps[words[0]][words[1]] = {"fanout": int(words[2]), "master": words[4], "pins": places + driver}
    for line in open(f"{folder}/recovery.txt"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] != "recovery" or len(words) != 3:
            fail(f"recovery.txt: unparsed line '{line.strip()}'")
        for kind in ("reset_clk", "reset_hclk"):
            if words[1] in taps[kind]:
                taps[kind][words[1]]["recovery"] = float(words[2])
    if any("recovery" not in net for kind in ("reset_clk", "reset_hclk") for net in taps[kind].values()):
        fail("recovery.txt misses reset nets of taps.txt")
    if not rows or not flops or not clock_nets or not taps:
        fail("the survey is incomplete")
    return rows, flops, leaves, clock_nets, macros, taps


class Sites:
    """Free sites by row. A site is free if no cell of the start stands on it and no held
    Metal1, Via1 or Metal2 shape, widened by spacing, crosses it."""

    def __init__(self, rows, dbu):
        self.rows = sorted(rows, key=lambda row: row["y0"])
        self.dbu = dbu
        self.free = []
        for row in self.rows:
            count = (row["x1"] - row["x0"]) // row["site"]
            free = numpy.ones(count, dtype=bool)
            for x0, x1 in row["blocked"]:
                first = max(0, (x0 - row["x0"]) // row["site"])
                last = min(count, -(-(x1 - row["x0"]) // row["site"]))
                if last > first:
                    free[first:last] = False
            self.free.append(free)
        self.taken = [numpy.zeros(len(free), dtype=bool) for free in self.free]
        self.row_y = numpy.array([row["y0"] for row in self.rows])
        self.height = self.rows[0]["y1"] - self.rows[0]["y0"]

    def nearest(self, x, y, width):
        """The place nearest to (x, y) for a cell of the given width in database units, with one
        free site each side, as (row index, first site, cost), or None."""
        centre_row = int(numpy.argmin(abs(self.row_y + self.height / 2 - y)))
        best = None
        for index in range(max(0, centre_row - ROW_REACH), min(len(self.rows), centre_row + ROW_REACH + 1)):
            row = self.rows[index]
            dy = abs(row["y0"] + self.height / 2 - y)
            if best is not None and dy >= best[2]:
                continue
            sites = -(-width // row["site"])
            usable = self.free[index] & ~self.taken[index]
            # A start s is good if sites s-1 .. s+sites are all usable
            span = sites + 2
            if len(usable) < span:
                continue
            window = numpy.lib.stride_tricks.sliding_window_view(usable, span).all(axis=1)
            starts = numpy.nonzero(window)[0] + 1
            if not len(starts):
                continue
            centres = row["x0"] + starts * row["site"] + width / 2
            reach = abs(centres - x) <= X_REACH * self.dbu
            if not reach.any():
                continue
            candidates = starts[reach]
            costs = abs(centres[reach] - x) + dy
            pick = int(numpy.argmin(costs))
            if best is None or costs[pick] < best[2]:
                best = (index, int(candidates[pick]), float(costs[pick]))
        return best

    def take(self, index, start, width):
        sites = -(-width // self.rows[index]["site"])
        self.taken[index][start:start + sites] = True

    def release(self, index, start, width):
        sites = -(-width // self.rows[index]["site"])
        self.taken[index][start:start + sites] = False


def build_island(sites, masters, name, x, y, dbu):
    """Places the spare cells, then the ties beside the inputs that they hold. Returns the
    island, or None where the cells do not fit near the point."""
    cells = []
    placed = []

    def place(cell_name, master, kind, target_x, target_y):
        width = round(masters[master]["width"] * dbu)
        spot = sites.nearest(target_x, target_y, width)
        if spot is None:
            return False
        index, start, cost = spot
        row = sites.rows[index]
        sites.take(index, start, width)
        placed.append((index, start, width))
        cell_x = row["x0"] + start * row["site"]
        cells.append({
            "name": cell_name, "master": master, "kind": kind,
            "x": cell_x / dbu, "y": row["y0"] / dbu, "orient": row["orient"],
            "width": masters[master]["width"], "height": masters[master]["height"],
            "centre": [(cell_x + width / 2) / dbu, (row["y0"] + sites.height / 2) / dbu],
        })
        return True

    def undo():
        for spot in placed:
            sites.release(*spot)
        return None

    for master, count, label in CONTENTS:
        for number in range(count):
            cell_name = f"{name}_{label}_{number}" if count > 1 else f"{name}_{label}"
            if not place(cell_name, master, "flop" if label == "flop" else "gate", x, y):
                return undo()

    # Ties: the inputs in order of place, eight to a tie, each tie beside its group
    inputs = []
    for cell in sorted(cells, key=lambda cell: (cell["centre"][1], cell["centre"][0])):
        for pin in masters[cell["master"]]["inputs"]:
            inputs.append((cell, pin))
    groups = [inputs[start:start + TIE_LOADS] for start in range(0, len(inputs), TIE_LOADS)]
    ties = []
    for number, group in enumerate(groups):
        group_x = sum(cell["centre"][0] for cell, pin in group) / len(group) * dbu
        group_y = sum(cell["centre"][1] for cell, pin in group) / len(group) * dbu
        tie_name = f"{name}_tie_{number}"
        if not place(tie_name, TIE_MASTER, "tie", group_x, group_y):
            return undo()
        ties.append({"net": f"{name}_lo_{number}", "driver": tie_name,
                     "loads": [f"{cell['name']}/{pin}" for cell, pin in group]})

    centre = [sum(cell["centre"][0] for cell in cells) / len(cells),
              sum(cell["centre"][1] for cell in cells) / len(cells)]
    if abs(centre[0] - x / dbu) + abs(centre[1] - y / dbu) > CENTRE_TOLERANCE:
        return undo()
    return {"name": name, "centre": centre, "cells": cells, "ties": ties, "spots": placed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout, for the macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    for master, count, label in CONTENTS + [(TIE_MASTER, 1, "tie")]:
        if master not in masters:
            fail(f"{master} is not in {args.lef}")
    rows, flops, leaves, clock_nets, macros, taps = read_survey(args.survey)
    dbu = 1000
    header = open(args.def_file).read(4000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    if not units:
        fail(f"{args.def_file}: no UNITS line")
    dbu = int(units[1])

    # Macro rows, for the region names
    macro_boxes = []
    pattern = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) .*?\( (\d+) (\d+) \) (\S+)")
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                macro_boxes.append((match[1], match[2], int(match[3]) / dbu, int(match[4]) / dbu))
    if len(macro_boxes) != 10:
        fail(f"{len(macro_boxes)} SRAMs found in {args.def_file}, not 10")
    banks = sorted({box[3] for box in macro_boxes if "2P_512x32" in box[1]})
    if len(banks) != 2:
        fail(f"bank rows at {banks}, not two")
    bank_height = 219.77
    north_channel = (banks[0] + bank_height, banks[1])
    south_top = max(box[3] for box in macro_boxes if "1P_512x64" in box[1] and "delay" in box[0]) + 191.34
    south_west_edge = min(box[2] for box in macro_boxes if "delay" in box[0])

    def region(x, y):
        if north_channel[0] <= y <= north_channel[1]:
            return "north channel"
        if y > north_channel[1]:
            return "north rows"
        if y >= banks[0]:
            return "N2 row gaps"
        if y >= south_top:
            return "middle band"
        if x < south_west_edge:
            return "south-west"
        return "delay channel"

    # Candidates and the flops that each covers
    sites = Sites(rows, dbu)
    flop_x = numpy.array([flop["x"] for flop in flops], dtype=float) / dbu
    flop_y = numpy.array([flop["y"] for flop in flops], dtype=float) / dbu
    x0 = min(row["x0"] for row in rows) / dbu
    x1 = max(row["x1"] for row in rows) / dbu
    y0 = min(row["y0"] for row in rows) / dbu
    y1 = max(row["y1"] for row in rows) / dbu
    grid = [(x, y) for x in numpy.arange(x0 + GRID / 2, x1, GRID) for y in numpy.arange(y0 + GRID / 2, y1, GRID)]
    grid_x = numpy.array([point[0] for point in grid])
    grid_y = numpy.array([point[1] for point in grid])
    cover = (abs(grid_x[:, None] - flop_x[None, :]) + abs(grid_y[:, None] - flop_y[None, :])) <= SELECT_RADIUS
    print(f"islands: {len(flops)} flip-flops, {len(grid)} candidate centres on a {GRID:.0f} um grid")

    covered = numpy.zeros(len(flops), dtype=bool)
    failed = numpy.zeros(len(grid), dtype=bool)
    islands = []

    def grow(select, radius):
        """Islands for the uncovered flops that the candidates reach at the select distance.
        A flop counts as covered once an island lies within radius of it."""
        nonlocal covered
        reach_of = cover if select == SELECT_RADIUS else \
            (abs(grid_x[:, None] - flop_x[None, :]) + abs(grid_y[:, None] - flop_y[None, :])) <= select
        while not covered.all():
            gain = (reach_of & ~covered[None, :]).sum(axis=1)
            gain[failed] = 0
            pick = int(numpy.argmax(gain))
            if gain[pick] == 0:
                return
            name = f"spare_i{len(islands):02d}"
            island = build_island(sites, masters, name, grid_x[pick] * dbu, grid_y[pick] * dbu, dbu)
            if island is None:
                failed[pick] = True
                continue
            cx, cy = island["centre"]
            reach = (abs(flop_x - cx) + abs(flop_y - cy)) <= radius
            if not (reach & ~covered).any():
                failed[pick] = True
                for spot in island["spots"]:
                    sites.release(*spot)
                continue
            covered |= reach
            island["reach"] = (abs(flop_x - cx) + abs(flop_y - cy)) <= RADIUS
            islands.append(island)

    grow(SELECT_RADIUS, RADIUS)
    short = [flops[index]["name"] for index in numpy.nonzero(~covered)[0]]
    print(f"islands: {len(islands)} islands, {len(short)} flip-flops with no island within {RADIUS:.0f} um that fits")

    # The flops left over get the nearest island that fits: the farthest flop first, an island at
    # the nearest candidate that can be built, until no new island brings any of them nearer.
    def distances():
        centres = numpy.array([island["centre"] for island in islands])
        return (abs(flop_x[:, None] - centres[None, :, 0]) + abs(flop_y[:, None] - centres[None, :, 1])).min(axis=1)

    tried = numpy.zeros(len(grid), dtype=bool)
    settled = numpy.zeros(len(flops), dtype=bool)
    while True:
        distance = distances()
        distance[settled] = 0
        worst = int(numpy.argmax(distance))
        if distance[worst] <= RADIUS:
            break
        order = numpy.argsort(abs(grid_x - flop_x[worst]) + abs(grid_y - flop_y[worst]))
        added = None
        for pick in order:
            gap = abs(grid_x[pick] - flop_x[worst]) + abs(grid_y[pick] - flop_y[worst])
            if gap >= distance[worst] - CENTRE_TOLERANCE:
                break
            if tried[pick] or failed[pick]:
                continue
            tried[pick] = True
            island = build_island(sites, masters, f"spare_i{len(islands):02d}",
                                  grid_x[pick] * dbu, grid_y[pick] * dbu, dbu)
            if island is None:
                continue
            cx, cy = island["centre"]
            if abs(flop_x[worst] - cx) + abs(flop_y[worst] - cy) >= distance[worst]:
                for spot in island["spots"]:
                    sites.release(*spot)
                continue
            island["reach"] = (abs(flop_x - cx) + abs(flop_y - cy)) <= RADIUS
            islands.append(island)
            added = island
            break
        if added is None:
            settled[worst] = True
    distance = distances()
    print(f"islands: {len(islands)} islands, {int((distance > RADIUS).sum())} flip-flops farther than "
          f"{RADIUS:.0f} um from the nearest, at most {distance.max():.1f} um")

    # Islands that others make redundant are dropped, the least needed first: an island is
    # redundant if every flop keeps, without it, an island as near as the radius or as its own
    # nearest island otherwise.
    def nearest(exclude=None):
        centres = numpy.array([island["centre"] for island in islands if island is not exclude])
        return (abs(flop_x[:, None] - centres[None, :, 0]) + abs(flop_y[:, None] - centres[None, :, 1])).min(axis=1)

    while True:
        best = numpy.maximum(nearest(), RADIUS)
        dropped = False
        for island in sorted(islands, key=lambda island: island["reach"].sum()):
            if (nearest(island) <= best + 1e-6).all():
                for spot in island["spots"]:
                    sites.release(*spot)
                islands.remove(island)
                dropped = True
                break
        if not dropped:
            break
    print(f"islands: {len(islands)} islands after the redundant ones are dropped")

    # Names in order of place, south to north and west to east
    islands.sort(key=lambda island: (round(island["centre"][1] / 50), island["centre"][0]))
    for number, island in enumerate(islands):
        old = island["name"]
        new = f"spare_i{number:02d}"
        island["name"] = new
        for cell in island["cells"]:
            cell["name"] = new + cell["name"][len(old):]
        for tie in island["ties"]:
            tie["net"] = new + tie["net"][len(old):]
            tie["driver"] = new + tie["driver"][len(old):]
            tie["loads"] = [new + load[len(old):] for load in tie["loads"]]
        island["region"] = region(*island["centre"])

    # Distances
    centres = numpy.array([island["centre"] for island in islands])
    distance = (abs(flop_x[:, None] - centres[None, :, 0]) + abs(flop_y[:, None] - centres[None, :, 1])).min(axis=1)
    worst = int(numpy.argmax(distance))
    in_channel = (flop_y >= north_channel[0]) & (flop_y <= north_channel[1])
    channel_worst = float(distance[in_channel].max()) if in_channel.any() else 0.0

    # Domains: each flop's clock from its leaf
    domain_of = {}
    for flop in flops:
        leaf = leaves.get(flop["clock_net"])
        if leaf is None:
            fail(f"{flop['name']}: clock net {flop['clock_net']} is no leaf of the survey")
        domain_of[flop["name"]] = leaf["domain"]
    hclk_x = numpy.array([flop["x"] / dbu for flop in flops if domain_of[flop["name"]] == "hclk"])
    hclk_y = numpy.array([flop["y"] / dbu for flop in flops if domain_of[flop["name"]] == "hclk"])

    # Skew window of each clock at each corner, registers and SRAM clock pins together
    window = {}
    for domain in ("clk", "hclk"):
        for corner in CORNERS:
            low = min(net["below"][corner][0] for net in clock_nets.values() if net["domain"] == domain)
            high = max(net["below"][corner][1] for net in clock_nets.values() if net["domain"] == domain)
            window[domain, corner] = (low, high)

    def resistance(master, corner):
        drive = re.search(r"_(\d+)$", master)
        strength = int(drive[1]) if drive else 1
        return DRIVE_RESISTANCE.get(strength, DRIVE_RESISTANCE[1]) * CORNER_SCALE[corner] * SLEW_FACTOR

    def nearest_pin(pins, x, y):
        return min(abs(px / dbu - x) + abs(py / dbu - y) for px, py in pins) if pins else math.inf

    load_added = collections.Counter()
    fanout_used = collections.Counter()
    # Delay that the taps add to each clock net's loads, by corner; a net's sinks move by the sum
    # over the net and the nets above it
    delay_added = collections.defaultdict(float)

    def ancestors(name):
        found = []
        while name in clock_nets:
            found.append(name)
            name = clock_nets[name]["parent"]
        return found

    lineage = {name: ancestors(name) for name in clock_nets}
    descendants = collections.defaultdict(list)
    for name, above in lineage.items():
        for net in above:
            descendants[net].append(name)
    moved_by = {}

    def update_moved():
        for name in clock_nets:
            for corner in CORNERS:
                moved_by[name, corner] = sum(delay_added[net, corner] for net in lineage[name])

    update_moved()

    def moved(name, corner):
        return moved_by[name, corner]

    def latest(domain, corner, extra_net, extra):
        """The latest sink of the domain once the net's loads move by extra."""
        base = max(net["below"][corner][1] + moved_by[name, corner]
                   for name, net in clock_nets.items() if net["domain"] == domain)
        below = max(clock_nets[name]["below"][corner][1] + moved_by[name, corner] for name in descendants[extra_net])
        return max(base, below + extra)

    def clock_tap(domain, x, y, buffered=False, closest=False, shared=None):
        """The nearest clock net with room whose estimate keeps the skew window, or with
        closest set, the one whose estimate comes nearest to it."""
        best = None
        for name, net in clock_nets.items():
            # The SRAMs' clock branches keep their timing: the grade's 0.3 ns lead rests on them.
            # Only leaves, whose loads are flip-flops, are tapped: on a net above them the slower
            # edge passed through the buffers below, and the fourth trial's sinks under one
            # tapped net driving sg13g2_buf_1 stages moved 114 ps.
            if net["domain"] != domain or net["master"] == "port" or net["macros_below"]:
                continue
            if net["sinks_below"] > net["fanout"]:
                continue
            if net["fanout"] + fanout_used[name] >= MAX_FANOUT:
                continue
            length = nearest_pin(net["pins"], x, y)
            if length > MAX_TAP_LENGTH and not closest:
                continue
            # The island's other spare flop on the same net is the nearest point of it
            if shared and shared[0] == name:
                length = min(length, abs(shared[1] - x) + abs(shared[2] - y))
            load = load_added[name] + WIRE_CAP * length + PIN_CAP
            if load > MAX_ADDED_LOAD and not closest:
                continue
            fits = True
            estimate = {}
            for corner in CORNERS:
                added = resistance(net["master"], corner) * load - delay_added[name, corner]
                # The tap's own wire, as a distributed line to the flop's pin
                wire = WIRE_RESISTANCE * length * (WIRE_CAP * length / 2 + PIN_CAP)
                arrival = net["arrival"][corner][1] + moved(name, corner) + added + wire
                if buffered:
                    arrival += TAP_BUFFER_DELAY * CORNER_SCALE[corner]
                low, high = window[domain, corner]
                last = max(latest(domain, corner, name, added), arrival, highest_spare[domain, corner])
                earliest = min(low, arrival, lowest_spare[domain, corner])
                over = last - earliest - (MAX_SKEW - SKEW_MARGIN[corner])
                if over > 0:
                    fits = False
                # The flops below take the delay on their capture edge, against their hold slack,
                # which binds at the fast corner, and on their launch edge, against the setup of
                # what they launch, which binds at the slow one
                shift = moved(name, corner) + added
                if corner == "fast" and shift > net["hold_below"] - HOLD_MARGIN:
                    fits = False
                if corner == "slow" and shift > net["setup_below"] - SETUP_MARGIN:
                    fits = False
                estimate[corner] = {"arrival": round(arrival, 3), "added": round(added, 4),
                                    "skew": round(last - earliest, 3), "latest": round(last, 4)}
            if not fits and not closest:
                continue
            if closest and length > closest:
                continue
            # Close taps first, unless they make the latest sink later: every picosecond taken from the
            # skew room counts as 10 um of wire
            growth = max(max(0.0, value["latest"] - current_latest[domain, corner]) for corner, value in estimate.items())
            cost = length + 0.05 * net["sinks_below"] + 1e4 * growth
            if closest:
                cost = max(value["skew"] for value in estimate.values())
            if best is None or cost < best[0]:
                best = (cost, name, length, load, estimate)
        return best

    current_latest = {(domain, corner): window[domain, corner][1] for domain, corner in window}
    lowest_spare = collections.defaultdict(lambda: math.inf)
    highest_spare = collections.defaultdict(lambda: -math.inf)

    def commit(domain, found, over=False):
        cost, name, length, load, estimate = found
        load_added[name] = load
        fanout_used[name] += 1
        for corner in CORNERS:
            delay_added[name, corner] = resistance(clock_nets[name]["master"], corner) * load
        update_moved()
        if over:
            return
        for corner in CORNERS:
            current_latest[domain, corner] = max(current_latest[domain, corner], estimate[corner]["latest"])
            lowest_spare[domain, corner] = min(lowest_spare[domain, corner], estimate[corner]["arrival"])
            highest_spare[domain, corner] = max(highest_spare[domain, corner], estimate[corner]["arrival"])

    def plain_tap(kind, x, y, clock_arrival=None):
        """The nearest net of the tree with room, not the port's own net; a net that a
        sg13g2_buf_1 drives counts 100 um farther. A reset tap must keep the recovery of the
        flops below it and of the spare flop, whose clock may come earlier than theirs."""
        best = None
        for name, net in taps[kind].items():
            if net["fanout"] + fanout_used[name] >= MAX_FANOUT or net["master"] == "port":
                continue
            length = nearest_pin(net["pins"], x, y)
            if length > MAX_TAP_LENGTH:
                continue
            if "recovery" in net:
                # One spare flop a reset net (two on a sg13g2_buf_8 or stronger), driven by a
                # sg13g2_buf_4 or stronger, over a short
                # wire: the core's reset tree is about 30 buffers deep, many of them
                # sg13g2_buf_1 at fanout 8, and taps on it add up along its paths. Six spare
                # flops on one weak net missed recovery by 0.71 ns, and one tap a net on weak
                # nets along one path by 1.40 ns.
                drive = re.search(r"_(\d+)$", net["master"])
                strength = int(drive[1]) if drive else 0
                if strength < 4 or fanout_used[name] >= (2 if strength >= 8 else 1) or length > MAX_RESET_TAP_LENGTH:
                    continue
                load = WIRE_CAP * length + PIN_CAP
                delay = DRIVE_RESISTANCE[1] * SLEW_FACTOR * load + WIRE_RESISTANCE * length * (WIRE_CAP * length / 2 + PIN_CAP)
                early = max(0.0, LATEST_CLK_SLOW - clock_arrival) if clock_arrival else 0.0
                if net["recovery"] - delay - early < RECOVERY_MARGIN:
                    continue
            cost = length + (100.0 if net["master"].endswith("_1") else 0.0)
            if best is None or cost < best[2]:
                best = (name, length, cost)
        return best

    # Islands with the fewest clock nets in reach choose first
    def choices(island):
        x, y = island["centre"]
        return sum(1 for net in clock_nets.values() if net["domain"] == "clk" and net["fanout"] < MAX_FANOUT
                   and not net["macros_below"] and net["master"] != "port" and nearest_pin(net["pins"], x, y) < 300)

    tap_lines = []
    for island in sorted(islands, key=choices):
        cx, cy = island["centre"]
        near_hclk = len(hclk_x) and ((abs(hclk_x - cx) + abs(hclk_y - cy)) <= RADIUS).any()
        island["flops"] = []
        flop_cells = [cell for cell in island["cells"] if cell["kind"] == "flop"]
        buffer_cell = next(cell for cell in island["cells"] if cell["name"].endswith("_clock_buffer"))
        buffer_tap = None
        shared = None
        for number, cell in enumerate(flop_cells):
            domain = "hclk" if near_hclk and number == 1 else "clk"
            x, y = cell["centre"]
            found = clock_tap(domain, x, y, shared=shared if shared and shared[3] == domain else None)
            through = None
            if found is None and buffer_tap is not None and buffer_tap[0] == domain:
                found = buffer_tap[1]
                through = buffer_cell["name"]
            elif found is None:
                found = clock_tap(domain, *buffer_cell["centre"], buffered=True)
                if found is not None:
                    through = buffer_cell["name"]
                    buffer_tap = (domain, found)
                    commit(domain, found)
            # Without a tap that keeps the estimates, the flop gets none: a net that breaks them
            # would be no use to a metal-only change, and would spoil the taps of the others
            estimate = {}
            clock_net, length = "", 0.0
            if found is None:
                print(f"islands: {cell['name']}: no {domain} clock net with room within {MAX_TAP_LENGTH:.0f} um "
                      f"keeps the skew, hold and setup estimates")
                through = None
            else:
                cost, clock_net, length, load, estimate = found
                if through is None:
                    commit(domain, found)
                    shared = (clock_net, x, y, domain)
            reset_kind = "reset_clk" if domain == "clk" else "reset_hclk"
            reset = plain_tap(reset_kind, x, y, estimate["slow"]["arrival"] if estimate else None)
            scan_enable = plain_tap("scan_en", x, y)
            if scan_enable is None:
                fail(f"{cell['name']}: no scan_en net with room within {MAX_TAP_LENGTH:.0f} um")
            if reset is None:
                print(f"islands: {cell['name']}: no {reset_kind} net with room within {MAX_TAP_LENGTH:.0f} um "
                      f"keeps the recovery estimate")
                reset = ("", 0.0, 0.0)
            else:
                fanout_used[reset[0]] += 1
            fanout_used[scan_enable[0]] += 1
            island["flops"].append({
                "name": cell["name"], "domain": domain,
                "clock_tap": clock_net, "clock_tap_um": round(length, 1),
                "clock_through": through or "",
                "clock_tap_fanout": clock_nets[clock_net]["fanout"] if clock_net else 0,
                "reset_tap": reset[0], "reset_tap_um": round(reset[1], 1),
                "reset_source": "core synchronized reset" if domain == "clk" else "hresetn",
                "scan_en_tap": scan_enable[0], "scan_en_tap_um": round(scan_enable[1], 1),
                "estimate": estimate,
            })
            tap_lines.append(f"tap {cell['name']} {domain} {clock_net or '-'} {reset[0] or '-'} {scan_enable[0]} {through or '-'}")

    # The netlist's own mix, for the record
    counts = collections.Counter(re.findall(r"^\s*(sg13g2_\w+)\s", open(args.netlist).read(), re.M))

    spare_cells = sum(1 for island in islands for cell in island["cells"] if cell["kind"] != "tie")
    tie_cells = sum(1 for island in islands for cell in island["cells"] if cell["kind"] == "tie")
    tie_nets = sum(len(island["ties"]) for island in islands)
    area = sum(cell["width"] * cell["height"] for island in islands for cell in island["cells"])
    summary = {
        "islands": len(islands), "spare_cells": spare_cells, "tie_cells": tie_cells, "tie_nets": tie_nets,
        "cell_area_um2": round(area, 1),
        "max_distance_um": round(float(distance[worst]), 1), "max_distance_flop": flops[worst]["name"],
        "north_channel": [round(north_channel[0], 2), round(north_channel[1], 2)],
        "north_channel_max_distance_um": round(channel_worst, 1),
        "hclk_spare_flops": sum(1 for island in islands for flop in island["flops"] if flop["domain"] == "hclk"),
        "clock_taps": len(set(line.split()[3] for line in tap_lines) - {"-"}),
        "buffered_clock_taps": sum(1 for line in tap_lines if line.split()[6] != "-"),
        "spare_flops_without_clock_tap": [flop["name"] for island in islands for flop in island["flops"]
                                          if not flop["clock_tap"]],
        "largest_clock_tap_um": max(flop["clock_tap_um"] for island in islands for flop in island["flops"] if flop["clock_tap"]),
        "largest_reset_tap_um": max(flop["reset_tap_um"] for island in islands for flop in island["flops"]),
        "spare_flops_without_reset_tap": [flop["name"] for island in islands for flop in island["flops"]
                                          if not flop["reset_tap"]],
        "largest_scan_en_tap_um": max(flop["scan_en_tap_um"] for island in islands for flop in island["flops"]),
        "skew_window_ns": {f"{domain} {corner}": [round(value, 3) for value in window[domain, corner]]
                           for domain, corner in window},
        "targets": {"cells_added": spare_cells + tie_cells, "cells_removed": 0, "cells_moved": 0,
                    "cells_resized": 0, "nets_rerouted": tie_nets},
        "netlist_mix": {master: counts[master] for master, count, label in CONTENTS},
    }
    for island in islands:
        del island["spots"]
        del island["reach"]
    result = {
        "design": "fusion_blender", "radius_um": RADIUS,
        "contents": {master: count for master, count, label in CONTENTS},
        "tie_master": TIE_MASTER, "tie_pin": TIE_PIN, "tie_max_loads": TIE_LOADS,
        "islands": islands, "summary": summary,
    }
    with open(f"{args.out}/islands.json", "w") as file:
        json.dump(result, file, indent=1)
    with open(f"{args.out}/taps.txt", "w") as file:
        file.write("# spare flop, domain, clock tap, reset tap, scan_en tap, clock buffer or -\n")
        file.write("\n".join(sorted(tap_lines)) + "\n")

    # Cells and ties for the layout script, as Tcl data
    with open(f"{args.out}/islands.tcl", "w") as file:
        file.write("# Spare cells and tie nets of ECO 2, written by eco/islands.py\n")
        file.write("set spare_cells {\n")
        for island in islands:
            for cell in island["cells"]:
                file.write(f"    {{{cell['name']} {cell['master']} {round(cell['x'] * dbu)} {round(cell['y'] * dbu)} {cell['orient']}}}\n")
        file.write("}\nset spare_ties {\n")
        for island in islands:
            for tie in island["ties"]:
                file.write(f"    {{{tie['net']} {tie['driver']} {{{' '.join(tie['loads'])}}}}}\n")
        file.write("}\n")

    for key, value in summary.items():
        print(f"islands: {key} {value}")


if __name__ == "__main__":
    main()
