#!/usr/bin/env python3
"""Power by corner, feed-point currents and electromigration of the final layout"""

import argparse
import bisect
import collections
import csv
import json
import math
import os
import sys
import tomllib

BOLTZMANN_EV = 8.617333e-5
GROUPS = [("Clock", "clock network"), ("Sequential", "registers"),
          ("Combinational", "combinational"), ("Macro", "SRAMs")]
ACTIVITIES = ["workload", "bound"]
CORNERS = ["slow", "typ", "fast"]
SNAP = 0.011


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


def read_csv(path, columns):
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{where}: '{text}' is not a number")


# Limits

def derating(limits, activation_ev):
    reference, target, black = limits["reference"], limits["target"], limits["black"]
    exponent = black["current_exponent"]
    t_ref = reference["celsius"] + 273.15
    t_target = target["celsius"] + 273.15
    life = (reference["years"] / target["years"]) ** (1.0 / exponent)
    heat = math.exp(activation_ev / (exponent * BOLTZMANN_EV) * (1.0 / t_target - 1.0 / t_ref))
    return life * heat


def wire_limit_ma(limits, layer, width):
    rules = limits["wires"].get(layer)
    if rules is None:
        raise CheckError(f"no current limit for a wire on {layer}")
    if "narrow_width_um" in rules and width <= rules["narrow_width_um"] + 1e-6:
        return rules["narrow_ma"]
    return rules["ma_per_um"] * width


def via_limit_ma(limits, cut_layer):
    if cut_layer not in limits["vias"]:
        raise CheckError(f"no current limit for the cut layer {cut_layer}")
    return limits["vias"][cut_layer]


CUT_LAYERS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
              ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
              ("TopMetal1", "TopMetal2"): "TopVia2"}


# Power

def read_power(folder):
    table = {}
    for corner in CORNERS:
        volts = number(open(need(os.path.join(folder, f"supply_{corner}.txt"))).read().strip(), corner)
        for activity in ACTIVITIES:
            path = need(os.path.join(folder, f"power_{corner}_{activity}.json"))
            try:
                data = json.load(open(path))
            except json.JSONDecodeError as error:
                raise CheckError(f"{path}: {error}")
            row = {"volts": volts}
            for group, _ in GROUPS + [("Total", "total")]:
                if group not in data or "total" not in data[group]:
                    raise CheckError(f"{path}: no {group} group")
                row[group] = number(data[group]["total"], path)
            parts = sum(row[group] for group, _ in GROUPS) + number(data["Pad"]["total"], path)
            if abs(parts - row["Total"]) > 0.01 * row["Total"]:
                raise CheckError(f"{path}: groups add up to {parts:.4g} W, the total is {row['Total']:.4g} W")
            if row["Total"] <= 0:
                raise CheckError(f"{path}: no power")
            table[corner, activity] = row
    return table


def highest_current_corner(power, activity):
    return max(CORNERS, key=lambda corner: power[corner, activity]["Total"] / power[corner, activity]["volts"])


# Supply grid

class Index:
    """Boxes in buckets of a fixed pitch, for point queries"""

    def __init__(self, pitch=20.0):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        x_low, y_low, x_high, y_high = box
        for i in range(int(x_low // self.pitch), int(x_high // self.pitch) + 1):
            for j in range(int(y_low // self.pitch), int(y_high // self.pitch) + 1):
                self.buckets[i, j].append((box, item))

    def at(self, x, y):
        found = []
        for box, item in self.buckets.get((int(x // self.pitch), int(y // self.pitch)), []):
            if box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP:
                found.append((box, item))
        return found


def read_shapes(folder, net):
    wires = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    macro_pins = Index()
    macros = set()
    vias_seen = []
    for row in read_csv(os.path.join(folder, "shapes.csv"),
                        ["net", "kind", "layer", "top_layer", "x_low", "y_low", "x_high", "y_high", "cuts"]):
        if row["net"] != net:
            continue
        box = tuple(number(row[key], "shapes.csv") for key in ("x_low", "y_low", "x_high", "y_high"))
        if row["kind"] == "via":
            vias[row["layer"], row["top_layer"]].add(box, (len(vias_seen), box, int(row["cuts"])))
            vias_seen.append(box)
            # The array's own metal joins the pieces between its nodes
            wires[row["layer"]].add(box, "via")
            wires[row["top_layer"]].add(box, "via")
        elif row["kind"] == "wire":
            wires[row["layer"]].add(box, "grid")
        elif row["kind"] == "pin":
            wires[row["layer"]].add(box, "SRAM pin")
            macro_pins.add(box, row["top_layer"])
            macros.add(row["top_layer"])
        else:
            raise CheckError(f"shapes.csv: unknown kind {row['kind']}")
    if not macros:
        raise CheckError(f"shapes.csv: no SRAM supply pins on {net}")
    return wires, vias, macro_pins, macros


def read_pieces(folder, net):
    path = os.path.join(folder, f"{net}.current.csv")
    rows = read_csv(path, ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                           "Node1 X location", "Node1 Y location", "Current"])
    pieces = []
    for row in rows:
        pieces.append((row["Node0 Layer"], number(row["Node0 X location"], path), number(row["Node0 Y location"], path),
                       row["Node1 Layer"], number(row["Node1 X location"], path), number(row["Node1 Y location"], path),
                       abs(number(row["Current"], path))))
    return pieces


def judge_grid(folder, net, limits, factor, volts, total_power):
    """Every wire piece and via array of the grid analysis, and the rails between their nodes"""
    wires, vias, macro_pins, macros = read_shapes(folder, net)
    pieces = read_pieces(folder, net)
    classes = {}
    unmatched = []

    def record(key, current_ma, limit_ma, where):
        ratio = current_ma / (limit_ma * factor)
        entry = classes.setdefault(key, {"count": 0, "ratio": -1.0})
        entry["count"] += 1
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, current_ma=current_ma, limit_ma=limit_ma, where=where)

    # The analysis may split one array into several vias. Each then takes an equal share of the
    # array's cuts, and the cuts of an array share its current equally.
    arrays = []
    shares = collections.Counter()
    for layer0, x0, y0, layer1, x1, y1, current in pieces:
        if layer0 == layer1:
            continue
        pair = (layer0, layer1) if (layer0, layer1) in CUT_LAYERS else (layer1, layer0)
        if pair not in CUT_LAYERS:
            raise CheckError(f"{net}: a via from {layer0} to {layer1}")
        key = tuple(sorted(item[0] for _, item in vias[pair].at(x0, y0)))
        cuts = sum(item[2] for _, item in vias[pair].at(x0, y0))
        arrays.append((pair, key, cuts))
        shares[key] += 1

    vias_seen = iter(arrays)
    for layer0, x0, y0, layer1, x1, y1, current in pieces:
        current_ma = current * 1e3
        where = f"({x0:.2f}, {y0:.2f})"
        if layer0 != layer1:
            pair, key, cuts = next(vias_seen)
            if not key:
                unmatched.append(f"via {layer0}-{layer1} at {where}")
                continue
            cuts = cuts / shares[key]
            cut_layer = CUT_LAYERS[pair]
            if cut_layer == "Via4" and macro_pins.at(x0, y0):
                kind = "arrays at SRAM pins"
            else:
                kind = "arrays" if cuts > 1 else "single cuts"
            record(("via", cut_layer, kind), current_ma / cuts, via_limit_ma(limits, cut_layer),
                   f"{where}, {cuts:g} cut{'' if cuts == 1 else 's'}")
        else:
            horizontal = abs(y0 - y1) < SNAP
            candidates = [(box, item) for box, item in wires[layer0].at(x0, y0)
                          if box[0] - SNAP <= x1 <= box[2] + SNAP and box[1] - SNAP <= y1 <= box[3] + SNAP]
            if not candidates:
                unmatched.append(f"wire on {layer0} from {where} to ({x1:.2f}, {y1:.2f})")
                continue
            # The current spreads over every shape that holds the piece, so the widest counts.
            box, item = max(candidates, key=lambda found: (found[0][3] - found[0][1]) if horizontal
                            else (found[0][2] - found[0][0]))
            width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
            if item == "SRAM pin":
                name = f"{width:.2f} um SRAM pins"
            elif item == "via":
                name = "via array metal"
            elif layer0 == "Metal1":
                name = f"{width:.2f} um rails, grid analysis"
            else:
                name = f"{width:.2f} um"
            record(("wire", layer0, name), current_ma, wire_limit_ma(limits, layer0, width), where)

    if unmatched:
        raise CheckError(f"{net}: {len(unmatched)} pieces of the grid analysis lie on no shape, such as "
                         + "; ".join(unmatched[:3]))
    rails = judge_rails(folder, net, pieces, wires, macros, limits, factor, volts)
    feeds = feed_currents(folder, net, pieces, volts, total_power)
    return classes, rails, feeds, len(pieces)


def judge_rails(folder, net, pieces, wires, macros, limits, factor, volts):
    """Rail currents from each cell's supply current, shared between the rail's nodes"""
    nodes = collections.defaultdict(set)
    for layer0, x0, y0, layer1, x1, y1, _ in pieces:
        if layer0 == "Metal1":
            nodes[round(y0, 3)].add(x0)
        if layer1 == "Metal1":
            nodes[round(y1, 3)].add(x1)
    if not nodes:
        raise CheckError(f"{net}: no Metal1 nodes in the grid analysis")
    rail_ys = sorted(nodes)
    xs = {y: sorted(nodes[y]) for y in rail_ys}

    cell_power = {}
    for row in read_csv(os.path.join(folder, "cells.csv"), ["cell", "master", "power_w"]):
        cell_power[row["cell"]] = number(row["power_w"], "cells.csv")

    path = os.path.join(folder, f"{net}.voltage.csv")
    ends = collections.defaultdict(float)
    cells = 0
    for row in read_csv(path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]):
        if row["Layer"] != "Metal1" or row["Instance"] in macros:
            continue
        if row["Instance"] not in cell_power:
            raise CheckError(f"{path}: no power for {row['Instance']}")
        current = cell_power[row["Instance"]] / volts * 1e3
        x = number(row["X location"], path)
        y = number(row["Y location"], path)
        index = bisect.bisect_left(rail_ys, y)
        near = min((rail_ys[i] for i in (index - 1, index) if 0 <= i < len(rail_ys)), key=lambda rail: abs(rail - y))
        if abs(near - y) > 1.89:
            raise CheckError(f"{net}: {row['Instance']} at ({x:.2f}, {y:.2f}) is on no rail")
        row_xs = xs[near]
        position = bisect.bisect_left(row_xs, x)
        cells += 1
        if position == 0:
            ends[near, row_xs[0], "right"] += current
        elif position == len(row_xs):
            ends[near, row_xs[-1], "left"] += current
        else:
            left, right = row_xs[position - 1], row_xs[position]
            share = (x - left) / (right - left)
            ends[near, left, "right"] += current * (1.0 - share)
            ends[near, right, "left"] += current * share

    worst = {"ratio": -1.0}
    for (y, x, side), current_ma in ends.items():
        holding = [box for box, item in wires["Metal1"].at(x + (0.5 if side == "right" else -0.5), y) if item == "grid"]
        if not holding:
            raise CheckError(f"{net}: no Metal1 rail beside the node at ({x:.2f}, {y:.2f})")
        width = max(box[3] - box[1] for box in holding)
        limit = wire_limit_ma(limits, "Metal1", width)
        ratio = current_ma / (limit * factor)
        if ratio > worst["ratio"]:
            worst = {"ratio": ratio, "current_ma": current_ma, "limit_ma": limit, "width": width,
                     "where": f"({x:.2f}, {y:.2f}) {side}"}
    worst["cells"] = cells
    worst["segments"] = len(ends)
    return worst


def feed_currents(folder, net, pieces, volts, total_power):
    """Current through each feed point: the pieces that leave its square on TopMetal1"""
    path = os.path.join(folder, f"{net}.vsrc")
    feeds = []
    for line in open(need(path)):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
        x, y, size, _ = (number(field, path) for field in fields)
        feeds.append([x, y, size / 2.0, 0.0])
    index = Index(10.0)
    for number_, (x, y, half, _) in enumerate(feeds):
        index.add((x - half, y - half, x + half, y + half), number_)

    def feed_of(layer, x, y):
        if layer != "TopMetal1":
            return None
        found = index.at(x, y)
        return found[0][1] if found else None

    for layer0, x0, y0, layer1, x1, y1, current in pieces:
        first, second = feed_of(layer0, x0, y0), feed_of(layer1, x1, y1)
        if first is not None and second is None:
            feeds[first][3] += current
        elif second is not None and first is None:
            feeds[second][3] += current
    total = sum(feed[3] for feed in feeds)
    expected = total_power / volts
    if abs(total - expected) > 0.02 * expected:
        raise CheckError(f"{net}: the feed points carry {total * 1e3:.2f} mA, the cells draw {expected * 1e3:.2f} mA")
    return [(x, y, current) for x, y, _, current in feeds]


def regions(feeds, die):
    x_low, y_low, x_high, y_high = die
    names = [["south-west", "south", "south-east"], ["west", "centre", "east"], ["north-west", "north", "north-east"]]
    summary = collections.OrderedDict()
    for row in reversed(names):
        for name in row:
            summary[name] = [0, 0.0, 0.0]
    for x, y, current in feeds:
        column = min(2, int(3 * (x - x_low) / (x_high - x_low)))
        row = min(2, int(3 * (y - y_low) / (y_high - y_low)))
        entry = summary[names[row][column]]
        entry[0] += 1
        entry[1] += current
        entry[2] = max(entry[2], current)
    return summary


# Clock nets

def judge_clocks(path, limits, factor, volts):
    nets = []
    for row in read_csv(path, ["net", "clock", "kind", "period_ns", "driver", "driver_cell", "loads", "capacitance_f",
                               "slew_ns", "wires", "vias"]):
        capacitance = number(row["capacitance_f"], path)
        period = number(row["period_ns"], path) * 1e-9
        slew = number(row["slew_ns"], path) * 1e-9
        if capacitance <= 0 or period <= 0 or slew <= 0:
            raise CheckError(f"{path}: {row['net']} has no capacitance, period or slew")
        # Charge drawn from the supply each period, and two edges of about the slew's length
        average_ma = capacitance * volts / period * 1e3
        rms_ma = capacitance * volts * math.sqrt(2.0 / (period * slew)) * 1e3
        wires = []
        for item in row["wires"].split():
            layer, width = item.split(":")
            width = number(width, path)
            wires.append((wire_limit_ma(limits, layer, width), layer, width))
        if not wires:
            raise CheckError(f"{path}: {row['net']} has no wires")
        wire_limit, wire_layer, wire_width = min(wires)
        vias = []
        for item in row["vias"].split():
            layer, cuts = item.split(":")
            vias.append((via_limit_ma(limits, layer) * int(cuts), layer, int(cuts)))
        via = min(vias) if vias else None
        nets.append({
            "net": row["net"], "clock": row["clock"], "kind": row["kind"], "driver": row["driver"], "cell": row["driver_cell"],
            "period_ns": period * 1e9, "loads": int(row["loads"]), "capacitance_pf": capacitance * 1e12, "slew_ps": slew * 1e12,
            "average_ma": average_ma, "rms_ma": rms_ma,
            "wire": f"{wire_layer} {wire_width:.2f} um", "wire_limit_ma": wire_limit,
            "wire_ratio": average_ma / (wire_limit * factor),
            "via": f"{via[1]} {via[2]} cut{'s' if via[2] > 1 else ''}" if via else "none",
            "via_limit_ma": via[0] if via else float("inf"),
            "via_ratio": average_ma / (via[0] * factor) if via else 0.0,
        })
    return nets


# Tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def check_period(folder, names, period):
    """Each session writes the core clock period that it read from the constraints"""
    for name in names:
        path = os.path.join(folder, f"period_{name}.txt")
        found = number(open(need(path)).read().strip(), path)
        if abs(found - period) > 1e-6 * period:
            raise CheckError(f"{path}: the session ran with clk at {found:g} ns, not {period:g} ns")


def rate_label(period):
    return f"{1e3 / period:.0f} MHz"


def judge_rate(folder, period, limits, factor):
    """Every result of one clock rate"""
    power_folder = os.path.join(folder, "power")
    power = read_power(power_folder)
    check_period(power_folder, [f"{corner}_{activity}" for corner in CORNERS for activity in ACTIVITIES], period)
    corner = highest_current_corner(power, "bound")
    if highest_current_corner(power, "workload") != corner:
        raise CheckError("the workload and the bound draw the most current at different corners")
    volts = power[corner, "bound"]["volts"]

    grid = {}
    for activity in ACTIVITIES:
        grid_folder = os.path.join(folder, f"grid_{activity}")
        grid_volts = number(open(need(os.path.join(grid_folder, f"supply_{corner}.txt"))).read().strip(), grid_folder)
        if grid_volts != volts:
            raise CheckError(f"{grid_folder} was not run at the {corner} corner")
        check_period(grid_folder, [f"{corner}_{activity}"], period)
        for net in ("VDD", "VSS"):
            grid[activity, net] = judge_grid(grid_folder, net, limits, factor, volts, power[corner, activity]["Total"])
    die_row = read_csv(os.path.join(folder, "grid_bound", "die.csv"), ["x_low", "y_low", "x_high", "y_high"])[0]
    die = tuple(number(die_row[key], "die.csv") for key in ("x_low", "y_low", "x_high", "y_high"))

    clock_folder = os.path.join(folder, "clock")
    check_period(clock_folder, ["fast_bound"], period)
    clock_volts = max(row["volts"] for row in power.values())
    clocks = judge_clocks(os.path.join(clock_folder, "clock_nets.csv"), limits, factor, clock_volts)
    for net in clocks:
        if net["clock"] == "clk" and abs(net["period_ns"] - period) > 1e-6 * period:
            raise CheckError(f"clock net {net['net']} was judged at {net['period_ns']:g} ns")
    if not any(net["kind"] == "trunk" for net in clocks):
        raise CheckError("no trunk among the clock nets")
    clocks.sort(key=lambda net: -max(net["wire_ratio"], net["via_ratio"]))
    return {"power": power, "corner": corner, "volts": volts, "grid": grid, "die": die,
            "clocks": clocks, "clock_volts": clock_volts}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits")
    parser.add_argument("--rate", nargs=2, action="append", metavar=("FOLDER", "PERIOD_NS"), default=[],
                        help="results of one core clock rate: power, grid_bound, grid_workload and clock")
    parser.add_argument("--pick-corner", action="store_true", help="print the corner of highest current and stop")
    parser.add_argument("--power", help="folder of the power results by corner, for --pick-corner")
    parser.add_argument("--bound-rate", type=float)
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scales every limit, for the check's own test")
    parser.add_argument("--report")
    parser.add_argument("--tables")
    arguments = parser.parse_args()

    if arguments.pick_corner:
        try:
            if arguments.power is None:
                raise CheckError("--power is needed")
            print(highest_current_corner(read_power(arguments.power), "bound"))
        except CheckError as error:
            print(f"FAIL {error}")
            return 1
        return 0

    try:
        for option in ("limits", "bound_rate", "report", "tables"):
            if getattr(arguments, option) is None:
                raise CheckError(f"--{option.replace('_', '-')} is needed")
        if not arguments.rate:
            raise CheckError("no --rate given")
        with open(need(arguments.limits), "rb") as handle:
            limits = tomllib.load(handle)
        rates = []
        for folder, period_text in arguments.rate:
            period = number(period_text, "--rate")
            if period <= 0:
                raise CheckError(f"--rate {folder}: the period must be positive")
            rates.append((f"{rate_label(period)} ({period_text} ns)", rate_label(period), folder, period))
        if len({short for _, short, _, _ in rates}) != len(rates):
            raise CheckError("two --rate options name the same rate")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    if arguments.limit_scale != 1.0:
        for rules in limits["wires"].values():
            for key in ("narrow_ma", "ma_per_um"):
                if key in rules:
                    rules[key] *= arguments.limit_scale
        for key in limits["vias"]:
            limits["vias"][key] *= arguments.limit_scale
    span = limits["black"]["activation_ev"]
    factors = [derating(limits, energy) for energy in span]
    factor = min(factors)
    judged_ev = span[factors.index(factor)]

    # Every rate is read before any is judged, and a rate without full results fails the check
    results = {}
    errors = []
    for label, short, folder, period in rates:
        try:
            results[short] = judge_rate(folder, period, limits, factor)
        except CheckError as error:
            errors.append(f"FAIL {label}: {error}")
    if errors:
        print("\n".join(errors))
        return 1

    failures = []
    report = []
    say = report.append
    say(f"Derating: {limits['reference']['years']:g} years at {limits['reference']['celsius']:g} C to "
        f"{limits['target']['years']:g} years at {limits['target']['celsius']:g} C, current exponent "
        f"{limits['black']['current_exponent']:g}: factor {factors[0]:.3f} at {span[0]} eV to {factors[-1]:.3f} at "
        f"{span[-1]} eV; judged at {judged_ev} eV ({factor:.3f})")
    if arguments.limit_scale != 1.0:
        say(f"LIMITS SCALED BY {arguments.limit_scale}")
    say("")

    tables = {key: [] for key in ("least", "power", "feed", "region", "grid", "part", "clock")}
    for label, short, folder, period in rates:
        result = results[short]
        power, corner, grid, clocks = result["power"], result["corner"], result["grid"], result["clocks"]
        rate_failures = []
        say(f"{label}, results in {folder}")
        say("")

        # Power
        rows = []
        for activity in ACTIVITIES:
            for name in CORNERS:
                row = power[name, activity]
                rows.append([short, activity, name, f"{row['volts']:.2f}"]
                            + [f"{row[group] * 1e3:.1f}" for group, _ in GROUPS]
                            + [f"{row['Total'] * 1e3:.1f}", f"{row['Total'] / row['volts'] * 1e3:.1f}"])
        tables["power"] += rows
        say(f"Power of the final layout at {label}")
        say(table(POWER_HEADER, rows))
        say(f"Most current at the {corner} corner; the bound gives data nets {arguments.bound_rate} transitions "
            "a core clock period.")
        say("")

        # Feed points
        rows = []
        for activity in ACTIVITIES:
            for net in ("VDD", "VSS"):
                feeds = grid[activity, net][2]
                currents = [current for _, _, current in feeds]
                top = max(feeds, key=lambda feed: feed[2])
                rows.append([short, activity, net, len(feeds), f"{sum(currents) * 1e3:.1f}", f"{top[2] * 1e3:.3f}",
                             f"({top[0]:.0f}, {top[1]:.0f})", f"{sum(currents) / len(currents) * 1e3:.3f}"])
        tables["feed"] += rows
        region_rows = []
        for net in ("VDD", "VSS"):
            for name, (count, total, largest) in regions(grid["bound", net][2], result["die"]).items():
                region_rows.append([net, name, count, f"{total * 1e3:.2f}", f"{largest * 1e3:.3f}"])
        tables["region"].append((short, region_rows))
        say(f"Feed points at the {corner} corner at {label}")
        say(table(FEED_HEADER, rows))
        say("By region, with the bound activity")
        say(table(["net", "region", "points", "total (mA)", "largest (mA)"], region_rows))
        say("")

        # Grid
        summary = []
        rows = []
        for activity in ACTIVITIES:
            merged = {}
            rails = []
            for net in ("VDD", "VSS"):
                classes, rail, _, _ = grid[activity, net]
                rails.append((net, rail))
                for key, entry in classes.items():
                    if key not in merged or entry["ratio"] > merged[key]["ratio"]:
                        merged[key] = dict(entry, net=net, count=entry["count"] + merged.get(key, {}).get("count", 0))
                    else:
                        merged[key]["count"] += entry["count"]
            net, rail = max(rails, key=lambda item: item[1]["ratio"])
            merged[("wire", "Metal1", f"{rail['width']:.2f} um rails, cell currents")] = {
                "count": sum(item[1]["segments"] for item in rails), "ratio": rail["ratio"],
                "current_ma": rail["current_ma"], "limit_ma": rail["limit_ma"], "where": rail["where"], "net": net}
            order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Via1", "Via2", "Via3", "Via4",
                     "TopVia1"]
            for key in sorted(merged, key=lambda item: (item[0] == "via", order.index(item[1]), item[2])):
                entry = merged[key]
                kind, layer, name = key
                limit_text = f"{entry['limit_ma']:.3f}" + (" per cut" if kind == "via" else "")
                if activity == "bound":
                    rows.append([short, layer, name, entry["count"], f"{entry['current_ma']:.4f}", limit_text,
                                 f"{entry['limit_ma'] * factor:.3f}",
                                 f"{1.0 / entry['ratio']:.2f}" if entry["ratio"] > 0 else "-",
                                 f"{entry['net']} {entry['where']}"])
                if entry["ratio"] > 1.0:
                    rate_failures.append(f"{activity}: {layer} {name} carries {entry['current_ma']:.4f} mA at "
                                         f"{entry['net']} {entry['where']}, over the derated "
                                         f"{entry['limit_ma'] * factor:.4f} mA")
            worst = max(merged.items(), key=lambda item: item[1]["ratio"])
            summary.append((f"supply grid, {activity} activity", worst[0][1] + " " + worst[0][2],
                            f"{worst[1]['net']} {worst[1]['where']}", worst[1]["ratio"]))
        tables["grid"] += rows
        say(f"Supply grid at the {corner} corner with the bound activity at {label} "
            "(margin = derated limit / largest current)")
        say(table(GRID_HEADER, rows))
        for activity in ACTIVITIES:
            for net in ("VDD", "VSS"):
                rail = grid[activity, net][1]
                say(f"{activity} {net}: {rail['cells']} cells on {rail['segments']} rail ends, "
                    f"{grid[activity, net][3]} pieces in the grid analysis")
        say("")

        # Clocks
        rows = []
        for net in clocks[:8]:
            rows.append([short, net["net"], net["clock"], net["cell"], f"{net['capacitance_pf']:.3f}",
                         f"{net['average_ma']:.4f}", net["wire"], f"{net['wire_limit_ma'] * factor:.3f}",
                         f"{1.0 / net['wire_ratio']:.2f}", f"{1.0 / net['via_ratio']:.2f}" if net["via_ratio"] > 0 else "-",
                         f"{net['rms_ma']:.3f}"])
        tables["clock"] += rows
        for net in clocks:
            if net["wire_ratio"] > 1.0:
                rate_failures.append(f"clock net {net['net']} carries {net['average_ma']:.4f} mA on {net['wire']}, "
                                     f"over the derated {net['wire_limit_ma'] * factor:.4f} mA")
            if net["via_ratio"] > 1.0:
                rate_failures.append(f"clock net {net['net']} carries {net['average_ma']:.4f} mA through {net['via']}, "
                                     f"over the derated {net['via_limit_ma'] * factor:.4f} mA")
        worst = clocks[0]
        summary.append(("clock nets", f"{worst['net']} ({worst['cell']}), {worst['wire']}", worst["driver"],
                        max(worst["wire_ratio"], worst["via_ratio"])))
        say(f"Clock nets at {result['clock_volts']:.2f} V at {label}: {len(clocks)} nets, the least margin first")
        say(table(CLOCK_HEADER, rows))
        rows = []
        for clock in ("clk", "hclk"):
            for kind in ("trunk", "tree", "gated"):
                group = [net for net in clocks if net["clock"] == clock and net["kind"] == kind]
                if not group:
                    continue
                least = group[0]
                rows.append([short, clock, kind, len(group), f"{max(net['capacitance_pf'] for net in group):.3f}",
                             f"{max(net['average_ma'] for net in group):.4f}", least["net"], least["wire"],
                             f"{1.0 / least['wire_ratio']:.2f}",
                             f"{1.0 / least['via_ratio']:.2f}" if least["via_ratio"] > 0 else "-",
                             f"{max(net['rms_ma'] for net in group):.3f}"])
        tables["part"] += rows
        say("By part of the tree")
        say(table(PART_HEADER, rows))
        say("")

        rows = []
        for item, place, where, ratio in summary:
            rows.append([short, item, place, where] + [f"{factor_at / (ratio * factor):.2f}" for factor_at in factors])
        tables["least"] += rows
        least_header = ["rate", "figure", "least margin", "where", *[f"margin at {energy} eV" for energy in span]]
        say(f"Least margins at {label} over the span of activation energy "
            f"(exponent {limits['black']['current_exponent']:g})")
        say(table(least_header, rows))
        say("")
        say(f"{label}: {'FAIL, ' + str(len(rate_failures)) + ' figures over their limits' if rate_failures else 'PASS'}")
        say("")
        failures += [f"{label} {failure}" for failure in rate_failures]

    for failure in failures:
        say(f"FAIL {failure}")
    verdict = "em: FAIL" if failures else "em: PASS"
    say(verdict)
    text = "\n".join(report) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)

    # Tables of the integration notes, one a quantity with the rates in turn. The region table
    # gives the rates side by side.
    shorts = [short for _, short, _, _ in rates]
    region_rows = []
    for index, row in enumerate(tables["region"][0][1]):
        merged_row = row[:3]
        for short, rows in tables["region"]:
            if rows[index][:3] != row[:3]:
                print(f"FAIL the feed points differ between {shorts[0]} and {short}")
                return 1
            merged_row += rows[index][3:]
        region_rows.append(merged_row)
    region_header = ["net", "region", "points"] + [f"{name} at {short}" for short in shorts
                                                   for name in ("total (mA)", "largest (mA)")]
    groups = [
        ("least", [("Least margins", table(least_header, tables["least"]))]),
        ("power", [("Power by corner", table(POWER_HEADER, tables["power"]))]),
        ("feed", [("Feed points", table(FEED_HEADER, tables["feed"])),
                  ("Feed points by region", table(region_header, region_rows))]),
        ("grid", [("Supply grid", table(GRID_HEADER, tables["grid"]))]),
        ("clock", [("Clock nets by part", table(PART_HEADER, tables["part"])),
                   ("Clock nets", table(CLOCK_HEADER, tables["clock"]))]),
    ]
    with open(arguments.tables, "w") as handle:
        handle.write(".. Written by checks/em_check.py (make em) from the final layout, at "
                     + " and ".join(shorts) + ".\n\n")
        # Markers let the integration notes include the tables one group at a time
        for group, items in groups:
            handle.write(f".. table-{group}-start\n\n")
            for title, body in items:
                indented = "\n".join("   " + line for line in body.splitlines())
                handle.write(f".. table:: {title}\n\n{indented}\n\n")
            handle.write(f".. table-{group}-end\n\n")
    print(text, end="")
    return 1 if failures else 0


POWER_HEADER = (["rate", "activity", "corner", "V"] + [label + " (mW)" for _, label in GROUPS]
                + ["total (mW)", "current (mA)"])
FEED_HEADER = ["rate", "activity", "net", "points", "total (mA)", "largest (mA)", "at (um)", "mean (mA)"]
GRID_HEADER = ["rate", "layer", "kind", "pieces", "largest (mA)", "limit (mA)", "derated (mA)", "margin", "where (um)"]
CLOCK_HEADER = ["rate", "net", "clock", "driver", "C (pF)", "average (mA)", "narrowest wire", "derated (mA)",
                "wire margin", "via margin", "RMS (mA)"]
PART_HEADER = ["rate", "clock", "part", "nets", "largest C (pF)", "largest average (mA)", "least margin",
               "its narrowest wire", "wire margin", "via margin", "largest RMS (mA)"]


if __name__ == "__main__":
    sys.exit(main())
