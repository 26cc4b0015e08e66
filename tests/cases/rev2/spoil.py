#!/usr/bin/env python3
"""Spoiled copies of release 2.0's final DEF for the island and reset-tree checks."""

import argparse
import importlib.util
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "checks"))
import islands_rev2  # noqa: E402
import reset_tree  # noqa: E402
import spare_islands  # noqa: E402

# Release 1.3's DEF edits, loaded by path because both generators are named spoil.py
_spec = importlib.util.spec_from_file_location("spares_spoil", os.path.join(HERE, "..", "spares", "spoil.py"))
spares_spoil = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(spares_spoil)
net_statements, remove_pin, add_pin = spares_spoil.net_statements, spares_spoil.remove_pin, spares_spoil.add_pin

UNITS = islands_rev2.UNITS


def stop(message):
    print(f"spoil: {message}")
    sys.exit(1)


def load(arguments):
    """The final layout's netlist, read as the checks read it."""
    widths, spacing, tech_vias = spare_islands.read_tech_lef(arguments.tech_lef, UNITS)
    macros = {}
    for path in [arguments.cell_lef] + arguments.macro_lef:
        spare_islands.read_cell_lef(path, UNITS, macros)
    _, ports = islands_rev2.read_header(arguments.final)
    layout = spare_islands.read_def(arguments.final, lambda *shape: None, (), widths, tech_vias, lambda name, pins: True)
    return islands_rev2.Netlist(layout, macros, ports), spacing, layout


def first_flop(islands):
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["kind"] == "flop":
                return island, cell
    stop("the list has no spare flop")


def statement_of(lines, net):
    for first, last in net_statements(lines):
        if lines[first].split()[1] == net:
            return first, last
    stop(f"no net {net} in the DEF")


def add_net(lines, name, instance, pin):
    count = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    lines[count] = f"NETS {int(lines[count].split()[1]) + 1} ;"
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    lines.insert(end, f"    - {name} ( {instance} {pin} ) + USE SIGNAL ;")


def write(arguments, lines):
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


# Islands
# A vertical Metal2 segment of an unrelated routed net across the first spare flop, in a
# column that leaves every pin of the flop a free point, so that only the keep-out is broken
def cross_footprint(arguments, islands, lines):
    netlist, spacing, _ = load(arguments)
    _, cell = first_flop(islands)
    name = cell["name"]
    master, x, y, orient = netlist.components[name]
    macro = netlist.macros[master]
    width, height = macro.size
    pins = [[spare_islands.place_rect(rect, (x, y), orient, macro.size) for layer, rect in pin.rects if layer == "Metal1"]
            for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")]
    reach = 100 + spacing["Metal2"]
    column = None
    for position in range(x + 1000, x + width - 1000, 10):
        blocked = (position - reach, y - reach, position + reach, y + height + reach)
        if all(any(spare_islands.subtract(shape, blocked) for shape in shapes) for shapes in pins):
            column = position
            break
    if column is None:
        stop(f"every column of {name} covers one of its pins")
    own = {net for (instance, pin), net in netlist.net_of.items() if instance.startswith("spare_")}
    for first, last in net_statements(lines):
        net = lines[first].split()[1]
        if net in own or net.startswith("spare_") or "( PIN " in " ".join(lines[first:last + 1]):
            continue
        for index in range(first, last):
            if "+ ROUTED Metal" in lines[index] and not lines[index].rstrip().endswith(";"):
                lines.insert(index + 1, f"      NEW Metal2 ( {column} {y + 200} ) ( * {y + height - 200} )")
                write(arguments, lines)
                return f"{name} {net}"
    stop("no routed net away from the islands")


def clock_on_tie(arguments, islands, lines):
    netlist, _, _ = load(arguments)
    _, cell = first_flop(islands)
    name = cell["name"]
    tie = netlist.net_of.get((name, "D"))
    if tie is None:
        stop(f"{name}/D is on no net")
    clock = remove_pin(lines, name, "CLK")
    first, _ = statement_of(lines, tie)
    add_pin(lines, first, name, "CLK")
    write(arguments, lines)
    return f"{name} {tie} {clock}"


# The first hclk flop goes to the core corner farthest from the hclk islands, north-east first
def far_flop(arguments, islands, lines):
    netlist, _, layout = load(arguments)
    domains = islands_rev2.scan_flops(netlist)
    flops = sorted(name for name, domain in domains.items() if domain == "hclk" and not name.startswith("spare_"))
    if not flops:
        stop("no functional hclk flop")
    name = flops[0]
    master, *_ = netlist.components[name]
    width, height = netlist.macros[master].size
    left = min(row[1] for row in layout.rows)
    bottom = min(row[2] for row in layout.rows)
    right = max(row[1] + row[4] * row[5] for row in layout.rows) - width
    top = max(row[2] for row in layout.rows)
    right -= (right - left) % layout.rows[0][5]
    centres = [island["centre"] for island in islands["islands"] if "hclk" in island["clocks"]]

    def distance(x, y):
        return min(abs((x + width / 2) / UNITS - centre[0]) + abs((y + height / 2) / UNITS - centre[1]) for centre in centres)

    corners = [(right, top), (left, top), (right, bottom), (left, bottom)]
    x, y = next((corner for corner in corners if distance(*corner) > arguments.radius),
                max(corners, key=lambda corner: distance(*corner)))
    if distance(x, y) <= arguments.radius:
        stop(f"every core corner is within {arguments.radius:g} um of an hclk island")
    orient = next(row[3] for row in layout.rows if row[2] == y)
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:2] == ["-", name]:
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            lines[index:end + 1] = [f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;"]
            write(arguments, lines)
            return f"{name} {x / UNITS:.3f} {y / UNITS:.3f} {distance(x, y):.1f}"
        if lines[index].startswith("END COMPONENTS"):
            break
    stop(f"{name} is not among the components")


# Scan paths
def functional_flop(netlist):
    """The first functional scan flop by name whose D is on a net."""
    flops = sorted(name for name, (master, *_) in netlist.components.items()
                   if master in islands_rev2.SCAN_MASTERS and not name.startswith("spare_")
                   and (name, "D") in netlist.net_of)
    if not flops:
        stop("no functional scan flop with its D on a net")
    return flops[0]


def move_input(lines, flop, pin, net):
    old = remove_pin(lines, flop, pin)
    first, _ = statement_of(lines, net)
    add_pin(lines, first, flop, pin)
    return old


# The D of a functional flop joins the first spare flop's Q net
def q_second_load(arguments, islands, lines):
    netlist, _, _ = load(arguments)
    _, cell = first_flop(islands)
    name = cell["name"]
    net = netlist.net_of.get((name, "Q"))
    if net is None:
        stop(f"{name}/Q is on no net")
    flop = functional_flop(netlist)
    old = move_input(lines, flop, "D", net)
    write(arguments, lines)
    return f"{name} {flop} {net} {old}"


# The D of a functional flop joins the net between a buffer or delay cell and the SCD of the first
# spare flop that has one
def scd_shared_net(arguments, islands, lines):
    netlist, _, _ = load(arguments)
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["kind"] != "flop":
                continue
            name = cell["name"]
            if (name, "SCD") not in netlist.net_of:
                continue
            passed, _, problem = islands_rev2.scan_in_path(netlist, name)
            if problem or not passed:
                continue
            net = netlist.net_of[(name, "SCD")]
            flop = functional_flop(netlist)
            old = move_input(lines, flop, "D", net)
            write(arguments, lines)
            return f"{name} {net} {flop} {passed[0]} {old}"
    stop("no spare flop has a cell between its SCD and the scan flop or port ahead")


# Around a spare whose chain neighbours are functional flops wired straight to it, the neighbour
# ahead takes its SCD from the neighbour behind. The three close into a loop off the chain and
# every link of the spare itself still holds.
def chain_loop(arguments, islands, lines):
    netlist, _, _ = load(arguments)
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["kind"] != "flop":
                continue
            name = cell["name"]
            if (name, "SCD") not in netlist.net_of or (name, "Q") not in netlist.net_of:
                continue
            cells_in, ahead, problem_in = islands_rev2.scan_in_path(netlist, name)
            cells_out, behind, problem_out = islands_rev2.scan_out_path(netlist, name)
            flops = (ahead, behind)
            if (problem_in or problem_out or cells_in or cells_out
                    or not all(isinstance(flop, str) and not flop.startswith("spare_") for flop in flops)):
                continue
            source, _ = islands_rev2.chain_source(netlist, netlist.net_of[(ahead, "SCD")])
            if source is None or source[1].startswith("spare_"):
                continue
            old = move_input(lines, ahead, "SCD", netlist.net_of[(behind, "Q")])
            write(arguments, lines)
            return f"{name} {ahead} {behind} {source[1]} {old}"
    stop("no spare flop sits straight between two functional flops on its chain")


# Reset trees
def clk_tree(arguments):
    netlist, _, _ = load(arguments)
    flops = islands_rev2.scan_flops(netlist)
    roots, _ = islands_rev2.reset_roots(netlist, flops)
    levels, _ = reset_tree.walk_tree(netlist, roots["clk"])
    leaves = {}
    for net in levels:
        loads = netlist.loads(net)
        resets = [instance for instance, pin in loads if pin == "RESET_B" and flops.get(instance) == "clk"]
        if resets:
            leaves[net] = (len(loads), resets)
    return netlist, leaves


# A leaf of eight loads takes the RESET_B of a flop from another leaf, which keeps it in the tree
def ninth_load(arguments, islands, lines):
    netlist, leaves = clk_tree(arguments)
    full = sorted(net for net, (count, _) in leaves.items() if count == arguments.fanout)
    donors = sorted(net for net, (count, resets) in leaves.items() if count > 1 and net not in full)
    if not full or not donors:
        stop(f"no leaf of the clk reset tree with {arguments.fanout} loads, or no other leaf to take a flop from")
    leaf, donor = full[0], donors[0]
    flop = leaves[donor][1][0]
    remove_pin(lines, flop, "RESET_B")
    first, _ = statement_of(lines, leaf)
    add_pin(lines, first, flop, "RESET_B")
    write(arguments, lines)
    return f"{leaf} {arguments.fanout + 1} {flop} {donor}"


def off_tree(arguments, islands, lines):
    netlist, leaves = clk_tree(arguments)
    flop = min(instance for _, resets in leaves.values() for instance in resets if not instance.startswith("spare_"))
    old = remove_pin(lines, flop, "RESET_B")
    add_net(lines, "spoil_reset_0", flop, "RESET_B")
    write(arguments, lines)
    return f"{flop} spoil_reset_0 {old}"


SPOILS = {"cross-footprint": cross_footprint, "clock-on-tie": clock_on_tie, "far-flop": far_flop,
          "q-second-load": q_second_load, "scd-shared-net": scd_shared_net, "chain-loop": chain_loop,
          "ninth-load": ninth_load, "off-tree": off_tree}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=sorted(SPOILS))
    parser.add_argument("--islands", required=True)
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--radius", type=float, default=200.0)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="file that names what was spoiled")
    arguments = parser.parse_args()
    try:
        islands = json.load(open(arguments.islands))
        lines = open(arguments.final).read().split("\n")
        record = SPOILS[arguments.spoil](arguments, islands, lines)
    except (OSError, ValueError, spare_islands.Unreadable) as error:
        stop(f"{arguments.spoil}: {error}")
    with open(arguments.record, "w") as out:
        out.write(record + "\n")
    print(f"{arguments.spoil}: {record}")


if __name__ == "__main__":
    main()
