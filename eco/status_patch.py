#!/usr/bin/env python3
"""Derives release 2.2's metal-only patch from release 2.1's routed netlist, before any layout run.

    python3 eco/status_patch.py --changed changed.txt --netlist fill.v --def fill.def \
        --islands islands.json --out DIR

The equivalence run between release 2.1's and release 2.2's synthesized netlists must name exactly
these points, or the script stops:
  - the six flops of the synchronizers u_core_reset_sync, u_busy_sync and u_weights_valid_sync at
    their clear: their RESET_B pins leave the hresetn tree and join a net of the constant-one tree;
  - hrdata[0] and hrdata[1] at their data: ID's metal revision goes from 1 to 2, so the read select
    of ID that release 2.1 ORs into hrdata[0]'s next state moves to hrdata[1]'s. The or2 spare that
    does it stays where it is: its output goes to hrdata[1]'s D pin on a new net, its other input
    takes hrdata[1]'s old D net, and hrdata[0]'s D pin goes back to its own next-state net.

No cell is added, removed, moved or resized, and no new spare is used. The constant-one net of each
synchronizer is the one nearest its two flops that keeps within the fanout limit of 8 once it takes
them, found by its function (a tree of buffers and inverters below a tiehi cell), not by name.

Writes DIR/patch.json, patch.tcl (for the layout scripts), patch.txt (the report), rerouted.txt
and islands.json (release 2.1's list with the or2's pins on their new nets).
"""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

FANOUT_LIMIT = 8
SYNCHRONIZERS = ("u_core_reset_sync", "u_busy_sync", "u_weights_valid_sync")
STAGES = ("first_stage", "second_stage")
FLOP = "u_ahb_regs.{}.{}$_DFF_PN0_"
READ_DATA = "u_ahb_regs.hrdata[{}]$_DFF_PN0_"
READ_ID = "eco4_read_id"
NEW_NET = "eco5_hrdata_1_d"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
# Cells that pass a constant on: buffers and delay cells keep it, inverters turn it
PASS = re.compile(r"sg13g2_(buf|dlygate)")
TURN = re.compile(r"sg13g2_inv")
CANDIDATES = 12

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)


class Stop(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = {plain(name) for name in INPUT.findall(text)}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise Stop(f"{path}: no instances read")

    def fanout(self, net):
        return len(self.loads.get(net, []))


def read_places(path):
    text = Path(path).read_text()
    units = UNITS.search(text)
    if not units:
        raise Stop(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    return {plain(name.replace("\\", "")): (int(x) / scale, int(y) / scale) for name, _, x, y in COMPONENT.findall(text)}


def read_changed(path):
    points = set()
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            raise Stop(f"{path}: unreadable line {line!r}")
        points.add((parts[0], parts[1]))
    return points


def reset_root(netlist, net):
    """The input port that drives a net through buffers and inverters, and the inversions on the way."""
    inversions = 0
    seen = set()
    while net not in netlist.inputs:
        if net in seen or net not in netlist.drivers:
            return None, inversions
        seen.add(net)
        inst, _ = netlist.drivers[net]
        cell = netlist.cells[inst]
        if TURN.match(cell):
            inversions += 1
        elif not PASS.match(cell):
            return None, inversions
        net = netlist.pins[inst].get("A")
        if net is None:
            return None, inversions
    return net, inversions


def constant_one_nets(netlist):
    """Nets that carry a constant 1 from a tiehi cell outside the islands, through buffers and inverters."""
    ones = {}
    queue = []
    for inst, cell in netlist.cells.items():
        if cell == "sg13g2_tiehi" and not inst.startswith("spare_"):
            queue.append((netlist.pins[inst]["L_HI"], 1, inst))
    while queue:
        net, value, root = queue.pop()
        if value == 1:
            ones[net] = root
        for inst, pin in netlist.loads.get(net, []):
            if pin != "A":
                continue
            cell = netlist.cells[inst]
            if PASS.match(cell):
                queue.append((netlist.pins[inst]["X"], value, root))
            elif TURN.match(cell):
                queue.append((netlist.pins[inst]["Y"], 1 - value, root))
    return ones


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--changed", required=True, help="points that differ, one 'register kind' a line")
    parser.add_argument("--netlist", required=True, help="release 2.1's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 2.1's routed DEF")
    parser.add_argument("--islands", required=True, help="release 2.1's island list")
    parser.add_argument("--out", required=True, help="folder for the patch")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    flops = {name: [FLOP.format(name, stage) for stage in STAGES] for name in SYNCHRONIZERS}
    expected = {(READ_DATA.format(0), "data"), (READ_DATA.format(1), "data")}
    expected |= {(flop, "clear") for pair in flops.values() for flop in pair}
    changed = read_changed(arguments.changed)
    if changed != expected:
        raise Stop("the equivalence run names other points than the patch covers: "
                   f"only there {sorted(changed - expected)}, missing {sorted(expected - changed)}")
    print(f"derive: {len(changed)} points differ, as expected: " + ", ".join(sorted(f"{n}:{k}" for n, k in changed)))

    netlist = Netlist(arguments.netlist)
    places = read_places(arguments.def_file)
    for pair in flops.values():
        for flop in pair:
            if flop not in netlist.cells:
                raise Stop(f"no {flop} in {arguments.netlist}")

    def place(inst):
        if inst not in places:
            raise Stop(f"no place for {inst} in {arguments.def_file}")
        return places[inst]

    # Synchronizer flops: each on a net of the hresetn tree, no inversion on the way
    moves = []
    touched = {}
    resets = {}
    for name, pair in flops.items():
        for flop in pair:
            net = netlist.pins[flop].get("RESET_B")
            root, inversions = reset_root(netlist, net) if net else (None, 0)
            if root != "hresetn" or inversions % 2:
                raise Stop(f"{flop}/RESET_B is on {net}, which hresetn does not drive through buffers "
                           f"(root {root}, {inversions} inversions)")
            resets[flop] = net

    # Constant-one nets with room, nearest the pair first. Each pair joins one net.
    ones = constant_one_nets(netlist)
    if not ones:
        raise Stop("no constant-one net found below a tiehi cell")
    choices = {}
    for name, pair in flops.items():
        spots = [place(flop) for flop in pair]
        scored = []
        for net, root in ones.items():
            room = FANOUT_LIMIT - netlist.fanout(net)
            if room < len(pair) or net not in netlist.drivers:
                continue
            points = [place(netlist.drivers[net][0])] + [place(inst) for inst, _ in netlist.loads.get(net, []) if inst in places]
            cost = sum(min(distance(spot, point) for point in points) for spot in spots)
            scored.append((cost, net, root))
        scored.sort()
        choices[name] = scored[:CANDIDATES]
        if not scored:
            raise Stop(f"no constant-one net with room for {name}")
    best = None
    for combination in itertools.product(*(choices[name] for name in SYNCHRONIZERS)):
        taken = {}
        for (_, net, _), name in zip(combination, SYNCHRONIZERS):
            taken[net] = taken.get(net, 0) + len(flops[name])
        if any(netlist.fanout(net) + count > FANOUT_LIMIT for net, count in taken.items()):
            continue
        cost = sum(entry[0] for entry in combination)
        if best is None or cost < best[0]:
            best = (cost, combination)
    if best is None:
        raise Stop("no choice of constant-one nets keeps every net within the fanout limit")
    ties = {}
    for (cost, net, root), name in zip(best[1], SYNCHRONIZERS):
        ties[name] = {"net": net, "driver": netlist.drivers[net][0], "root": root, "estimate_um": round(cost, 1)}
        for flop in flops[name]:
            moves.append((flop, "RESET_B", resets[flop], net))

    # ID: the read select moves from hrdata[0]'s next state to hrdata[1]'s
    bit0, bit1 = READ_DATA.format(0), READ_DATA.format(1)
    for flop in (bit0, bit1):
        if flop not in netlist.cells:
            raise Stop(f"no {flop} in {arguments.netlist}")
    old_output = netlist.pins[bit0]["D"]
    gate, gate_pin = netlist.drivers.get(old_output, (None, None))
    if gate is None or not gate.startswith("spare_") or not netlist.cells[gate].startswith("sg13g2_or2"):
        raise Stop(f"{bit0}/D is on {old_output}, which no spare or2 drives")
    inputs = {pin: net for pin, net in netlist.pins[gate].items() if pin in ("A", "B")}
    select = [pin for pin, net in inputs.items() if net == READ_ID]
    if len(select) != 1:
        raise Stop(f"{gate} does not take {READ_ID} on exactly one input: {inputs}")
    own_pin = "A" if select[0] == "B" else "B"
    bit0_next = inputs[own_pin]
    bit1_next = netlist.pins[bit1]["D"]
    if netlist.drivers.get(bit1_next, ("",))[0].startswith("spare_"):
        raise Stop(f"{bit1}/D is on {bit1_next}, which a spare drives already")
    if NEW_NET in netlist.drivers or NEW_NET in netlist.loads:
        raise Stop(f"{NEW_NET} exists already")
    if [load for load in netlist.loads.get(old_output, [])] != [(bit0, "D")]:
        raise Stop(f"{old_output} has loads other than {bit0}/D: {netlist.loads.get(old_output)}")
    moves += [
        (bit0, "D", old_output, bit0_next),
        (gate, own_pin, bit0_next, bit1_next),
        (gate, gate_pin, old_output, NEW_NET),
        (bit1, "D", bit1_next, NEW_NET),
    ]
    removed = [old_output]

    # Loads before and after on every touched net
    before = {}
    after = {}
    for inst, pin, start, end in moves:
        for net in (start, end):
            before.setdefault(net, netlist.fanout(net))
    after = dict(before)
    for inst, pin, start, end in moves:
        if pin in OUTPUT_PINS:
            continue
        after[start] -= 1
        after[end] += 1
    over = {net: count for net, count in after.items() if count > FANOUT_LIMIT}
    if over:
        raise Stop(f"nets over {FANOUT_LIMIT} loads after the patch: {over}")
    for net in removed:
        if after[net] != 0:
            raise Stop(f"{net} keeps {after[net]} loads and cannot go")
    rerouted = sorted(net for net in after if net not in removed)
    clock_like = [net for net in rerouted if "clk" in net]
    if clock_like:
        raise Stop(f"clock nets touched: {clock_like}")

    # The island list: the or2 keeps its place and pins, on the new nets
    islands = json.loads(Path(arguments.islands).read_text())
    found = False
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["name"] == gate:
                if cell.get("used", {}).get(gate_pin) != old_output:
                    raise Stop(f"the island list has {gate}/{gate_pin} on {cell.get('used', {}).get(gate_pin)}")
                cell["used"][own_pin] = bit1_next
                cell["used"][gate_pin] = NEW_NET
                found = True
    if not found:
        raise Stop(f"{gate} is not in the island list")
    islands["eco5"] = {"used": [], "rewired": [gate], "rerouted": rerouted, "removed": removed}
    (out / "islands.json").write_text(json.dumps(islands, indent=1) + "\n")

    targets = {"spare_cells_used": 0, "cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0,
               "nets_rerouted": len(rerouted), "nets_removed": len(removed), "new_nets": 1,
               "largest_load": max(after[net] for net in rerouted)}
    # "rerouted" names every net whose wiring the ECO changes, the removed one too, as the wiring
    # check reads it; patch.tcl's patch_rerouted names the nets that the layout stages route
    result = {"moves": [list(move) for move in moves], "ties": ties, "resets": resets, "removed": removed,
              "new_nets": [NEW_NET], "read_id": {"gate": gate, "select": READ_ID, "from": bit0, "to": bit1},
              "fanout": {net: [before[net], after[net]] for net in sorted(after)}, "routed": rerouted,
              "rerouted": sorted(rerouted + removed), "targets": targets}
    (out / "patch.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "rerouted.txt").write_text("".join(f"{net}\n" for net in rerouted))
    with open(out / "patch.tcl", "w") as tcl:
        tcl.write("# Release 2.2's patch, written by eco/status_patch.py\n")
        tcl.write("set patch_moves {\n" + "".join(f"    {{{{{i}}} {p} {{{s}}} {{{e}}}}}\n" for i, p, s, e in moves) + "}\n")
        tcl.write("set patch_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in [NEW_NET]) + "}\n")
        tcl.write("set patch_removed {\n" + "".join(f"    {{{net}}}\n" for net in removed) + "}\n")
        tcl.write("set patch_rerouted {\n" + "".join(f"    {{{net}}}\n" for net in rerouted) + "}\n")
        tcl.write("set patch_connect {}\n")
    with open(out / "patch.txt", "w") as report:
        report.write("# Release 2.2's metal-only patch on release 2.1's routed netlist, written by eco/status_patch.py\n\n")
        report.write("Synchronizer resets to the constant-one tree:\n")
        for name in SYNCHRONIZERS:
            tie = ties[name]
            report.write(f"  {name}: {', '.join(flops[name])}\n")
            report.write(f"    from {resets[flops[name][0]]} / {resets[flops[name][1]]} to {tie['net']} "
                         f"(driven by {tie['driver']}, below {tie['root']}), {tie['estimate_um']} um from the "
                         f"net's nearest pins to the two flops\n")
        report.write(f"\nID metal revision 2: {gate} ({netlist.cells[gate]}) moves {READ_ID} from {bit0} to {bit1}\n")
        report.write("\nPins that move (instance pin: from -> to):\n")
        for inst, pin, start, end in moves:
            report.write(f"  {inst}/{pin}: {start} -> {end}\n")
        report.write("\nLoads on every touched net, before -> after:\n")
        for net in sorted(after):
            report.write(f"  {net:40s} {before[net]:2d} -> {after[net]:2d}{'  (removed)' if net in removed else ''}\n")
        report.write(f"\ntargets: {json.dumps(targets)}\n")
    for name in SYNCHRONIZERS:
        print(f"derive: {name} resets to {ties[name]['net']} ({ties[name]['estimate_um']} um)")
    print(f"derive: {gate} moves {READ_ID} from {bit0} to {bit1}")
    print(f"derive: {len(moves)} pins move, {len(rerouted)} nets to route, {len(removed)} removed, targets {json.dumps(targets)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"derive: FAIL {error}")
        sys.exit(1)
