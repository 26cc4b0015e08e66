#!/usr/bin/env python3
"""Fan-in cones of the registers whose function the change alters.

The points come from the equivalence run between the released and the patched synthesized
netlists: registers whose next state differs, and registers of the patched netlist without a
partner. Each cone is taken from the patched netlist back to register outputs and input ports,
and written as Tcl data for the layout script, which copies it into the routed database.

    python3 eco/cones.py --netlist PATCHED.v --liberty CELLS.lib --diff RUN.log --out cones.tcl
"""
import argparse
import re
import sys

POINTS = re.compile(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$")
UNPAIRED = re.compile(r"diagnosis: registers without partner \(([^)]*)\): (.*)$")
VERDICT = re.compile(r"Verdict: (\S+)")


def fail(message):
    print(f"cones: {message}")
    sys.exit(1)


def read_liberty(path):
    """Pin directions of every cell, and which cells store state or gate a clock."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as f:
        for line in f:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[match[1]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match[1]
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["sequential"] = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin is not None:
                    cell["pins"][pin] = match[1]
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        fail(f"{path}: no cells")
    return cells


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        if match[1]:
            high, low = int(match[2]), int(match[3])
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match[4]}[{bit}]")
        else:
            inputs.add(match[4])
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[3]):
            pins[pin] = plain(net)
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        fail(f"{path}: no instances")
    return inputs, instances


def read_points(path):
    points = unpaired = None
    verdict = None
    for line in open(path):
        match = POINTS.search(line)
        if match:
            points = [item.strip() for item in match[2].split(",")]
            if len(points) != int(match[1]):
                fail(f"{path}: {match[1]} points announced, {len(points)} listed")
        match = UNPAIRED.search(line)
        if match:
            unpaired = [item.strip() for item in match[2].split(",")]
        match = VERDICT.search(line)
        if match:
            verdict = match[1]
    if verdict != "NOT-EQUIVALENT":
        fail(f"{path}: verdict {verdict}, not a difference that lists its points")
    if points is None:
        fail(f"{path}: no list of points that differ")
    registers = []
    for point in points:
        name, _, kind = point.rpartition(":")
        if kind != "data":
            fail(f"{path}: point {point} is not a register's next state")
        registers.append(name)
    new = []
    for item in unpaired or []:
        if item.startswith("candidate "):
            new.append(item[len("candidate "):])
        elif item.startswith("golden "):
            fail(f"{path}: the released netlist has a register without partner: {item}")
        else:
            fail(f"{path}: unparsed register without partner: {item}")
    return registers, new


def tcl_word(text):
    return "{" + text + "}"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    ap.add_argument("--liberty", required=True)
    ap.add_argument("--diff", required=True, help="log of the equivalence run between the two netlists")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    cells = read_liberty(args.liberty)
    inputs, instances = read_netlist(args.netlist)
    changed, new = read_points(args.diff)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            if master.startswith("RM_"):
                continue
            fail(f"{name}: cell {master} is not in the library")
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                drivers[net] = (name, pin)

    for register in changed + new:
        if register not in instances or not cells[instances[register][0]]["sequential"]:
            fail(f"{register} is not a register of the patched netlist")

    # Cones back to register outputs, ports and ties
    cone = {}
    leaves = {}

    def walk(net):
        if net in leaves or net in cone_nets:
            return
        if net in inputs:
            leaves[net] = ("port", net, "")
            return
        if net not in drivers:
            fail(f"net {net} has no driver in the patched netlist")
        name, pin = drivers[net]
        master, pins = instances[name]
        if cells[master]["sequential"] or master.startswith("RM_"):
            leaves[net] = ("register", name, pin)
            return
        if cells[master]["clock_gate"]:
            fail(f"net {net} of a data cone is driven by the clock gate {name}")
        cone_nets.add(net)
        cone[name] = (master, pins)
        for other_pin, other_net in pins.items():
            if cells[master]["pins"].get(other_pin) == "input":
                walk(other_net)

    cone_nets = set()
    targets = []
    for register in changed:
        master, pins = instances[register]
        walk(pins["D"])
        targets.append((register, "D", pins["D"]))
    new_flops = []
    for register in new:
        master, pins = instances[register]
        for pin, net in pins.items():
            if pin == "CLK" or cells[master]["pins"].get(pin) != "input":
                continue
            walk(net)
        new_flops.append((register, master, pins))

    # Clock branch of each new flop in the patched netlist: the clock gate or port behind its
    # clock pin, found through buffers and inverters
    def clock_source(net):
        inverted = 0
        for _ in range(64):
            if net in inputs:
                return ("port", net, inverted)
            if net not in drivers:
                fail(f"clock net {net} has no driver")
            name, pin = drivers[net]
            master, pins = instances[name]
            if cells[master]["clock_gate"]:
                return ("gate", name, inverted)
            data = [p for p, d in cells[master]["pins"].items() if d == "input"]
            if len(data) != 1:
                fail(f"clock of a new flop passes {name} ({master}), neither buffer nor gate")
            if "inv" in master:
                inverted ^= 1
            net = pins[data[0]]
        fail(f"clock trace from {net} does not end")

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/cones.py from {args.netlist} and {args.diff}\n")
        out.write(f"# {len(changed)} registers change, {len(new)} are new, {len(cone)} cells in their cones\n")
        out.write("set cone_targets {\n")
        for register, pin, net in targets:
            out.write(f"    {{{tcl_word(register)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set cone_new_flops {\n")
        for register, master, pins in new_flops:
            kind, source, inverted = clock_source(pins["CLK"])
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(register)} {master} {{{connections}}} {{{kind} {tcl_word(source)} {inverted}}}}}\n")
        out.write("}\n")
        out.write("set cone_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set cone_leaves {\n")
        for net in sorted(leaves):
            kind, source, pin = leaves[net]
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(source)} {pin}}}\n")
        out.write("}\n")
    print(f"cones: {len(changed)} changed registers, {len(new)} new, {len(cone)} cells, {len(leaves)} leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
