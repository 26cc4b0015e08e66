#!/usr/bin/env python3
"""The ID register as a patch of spare cells over release 1.3's netlist.

select: the equivalence run names the registers whose next state changed. hreadyout's next state
depends on the AHB inputs alone, so its old and new functions are simulated over every input
pattern; their difference is the read of 0x008, a single product term. It is covered by existing
nets whose function is a product of its literals and which have room under the fanout limit, and
the patch is written as a module over those nets, the error net and the read data's D nets.

place: the module, mapped onto the islands' kinds by synthesis, is given the nearest free spare
of each kind, loads are counted on every net it taps, and the tie nets that lose a load or cross
a used spare are named. It writes the patch for the layout script, the patched netlist for the
proof, the island list with the used spares, and the targets.

    python3 eco/id_patch.py select --changed LIST --netlist OLD.v --new-netlist NEW.v --liberty SLOW.lib
        --def START.def --islands islands.json --id 0x46421301 --out DIR
    python3 eco/id_patch.py place --mapped MAPPED.v --netlist OLD.v --def START.def --islands islands.json
        --tech-lef TECH.lef --cell-lef CELLS.lef --out DIR
"""
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from cones import read_liberty, read_netlist  # noqa: E402
import spare_islands  # noqa: E402

MAX_FANOUT = 8
# The AHB inputs that the address phase decodes
AHB_INPUTS = ["hsel", "hready", "htrans[1]", "hwrite"] + [f"hsize[{bit}]" for bit in range(3)] + \
    [f"haddr[{bit}]" for bit in range(12)]
READY = "u_ahb_regs.hreadyout$_DFF_PN1_"
ERROR_FED = {"u_ahb_regs.hreadyout$_DFF_PN1_", "u_ahb_regs.hresp$_DFF_PN0_", "u_ahb_regs.bus_error$_DFF_PN0_"}
DATA = re.compile(r"^u_ahb_regs\.hrdata\[(\d+)\]\$_DFF_PN0_$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
SPLIT_MASTERS = ["sg13g2_buf_4", "sg13g2_buf_2"]


def fail(message):
    print(f"id_patch: FAIL {message}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Netlist views
class Netlist:
    def __init__(self, path):
        self.inputs, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        text = open(path).read()
        self.outputs = set()
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
            if match[1]:
                for bit in range(min(int(match[2]), int(match[3])), max(int(match[2]), int(match[3])) + 1):
                    self.outputs.add(f"{match[4]}[{bit}]")
            else:
                self.outputs.add(match[4])

    def fanout(self, net):
        return len(self.loads.get(net, ())) + (1 if net in self.outputs else 0)


def liberty_functions(path):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match[1], None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            expression = match[1].replace("!", "~").replace("*", "&").replace("+", "|")
            if re.fullmatch(r"[\w\s&|^~()]+", expression):
                functions[cell][pin] = expression
    return functions


def simulate(netlist, functions, cells, variables):
    """Every net whose fan-in ends at the given inputs, as a truth table over them."""
    mask = (1 << (1 << len(variables))) - 1
    values = dict(zip(variables, patterns(len(variables))))
    pending = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if master not in functions or cells.get(master, {}).get("sequential"):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                pending[net].append(name)
    queue = list(values)
    done = set()
    while queue:
        net = queue.pop()
        for name in pending.get(net, ()):
            if name in done:
                continue
            master, pins = netlist.instances[name]
            inputs = {pin: pins[pin] for pin in pins if pin not in OUTPUT_PINS}
            if not all(value in values for value in inputs.values()):
                continue
            done.add(name)
            scope = {pin: values[value] for pin, value in inputs.items()}
            for pin, expression in functions[master].items():
                if pin in pins and pins[pin] not in values:
                    values[pins[pin]] = eval(expression, {}, scope) & mask
                    queue.append(pins[pin])
    return values, mask


PATTERNS = {}


def patterns(count):
    """The truth table of each input, bit t of the table being bit index of t."""
    if count not in PATTERNS:
        size = 1 << count
        tables = []
        for index in range(count):
            block = 1 << index
            word = ((1 << block) - 1) << block
            table = word
            width = block * 2
            while width < size:
                table |= table << width
                width *= 2
            tables.append(table & ((1 << size) - 1))
        PATTERNS[count] = tables
    return PATTERNS[count]


def literals_of(table, variables, mask):
    """The literals that a function implies, and whether it is their product."""
    implied = {}
    product = mask
    for name, ones in zip(variables, patterns(len(variables))):
        if table & ~ones & mask == 0:
            implied[name] = 1
            product &= ones
        elif table & ones == 0:
            implied[name] = 0
            product &= ~ones & mask
    return implied, table != 0 and product == table


# Positions from the start DEF
def read_places(path, wanted):
    places = {}
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                break
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-" and "(" in words:
                name = re.sub(r"\\(.)", r"\1", words[1])
                if name in wanted:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]) / 1000.0, int(words[at + 2]) / 1000.0, words[2])
    return places


def select(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Registers that changed
    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    if not changed:
        fail(f"{arguments.changed} names no changed register")
    data_bits = sorted(int(DATA.match(name)[1]) for name in changed if DATA.match(name))
    others = sorted(set(changed) - {name for name in changed if DATA.match(name)})
    expected_bits = [bit for bit in range(32) if (arguments.id >> bit) & 1]
    if data_bits != expected_bits or set(others) != ERROR_FED:
        fail(f"the changed registers are not the read data's ID bits {expected_bits} and {sorted(ERROR_FED)}: "
             f"data bits {data_bits}, others {others}")
    print(f"select: {len(changed)} changed registers, read data bits {data_bits} and {', '.join(others)}")

    # The difference of hreadyout's next state over the AHB inputs
    cells = read_liberty(arguments.liberty)
    functions = liberty_functions(arguments.liberty)
    old = Netlist(arguments.netlist)
    new = Netlist(arguments.new_netlist)
    for netlist, label in ((old, "release 1.3"), (new, "patched")):
        missing = [name for name in AHB_INPUTS if name not in netlist.inputs]
        if missing:
            fail(f"the {label} netlist lacks inputs {missing}")
    old_values, mask = simulate(old, functions, cells, AHB_INPUTS)
    new_values, _ = simulate(new, functions, cells, AHB_INPUTS)
    error_net = old.instances[READY][1]["D"]
    new_ready = new.instances[READY][1]["D"]
    if error_net not in old_values or new_ready not in new_values:
        fail("hreadyout's next state does not depend on the AHB inputs alone")
    before, after = old_values[error_net], new_values[new_ready]
    difference = before ^ after
    # The flop may hold hreadyout inverted (its reset value is 1), so the net can rise or fall
    if difference == after & ~before & mask:
        error_form = "error || {select}"
    elif difference == before & ~after & mask:
        error_form = "error && !{select}"
    else:
        fail("hreadyout's next state both rises and falls with the change")
    select_literals, is_product = literals_of(difference, AHB_INPUTS, mask)
    if not is_product:
        fail("the difference of hreadyout's next state is not a single product term")
    term = " & ".join(name if value else f"!{name}" for name, value in select_literals.items())
    print(f"select: the read of the ID word is {term}")

    # The error net's loads take the patched value
    error_loads = old.loads[error_net]
    print(f"select: error net {error_net}, driven by {old.driver[error_net][0]}, {len(error_loads)} loads, "
          f"patched as {error_form.format(select='read_id')}")

    # Existing nets that give a part of the product, with room for a load
    candidates = []
    for net, table in old_values.items():
        if net in AHB_INPUTS or net not in old.driver or net.startswith("spare_"):
            continue
        if old.fanout(net) >= MAX_FANOUT:
            continue
        for inverted in (False, True):
            function = (~table & mask) if inverted else table
            implied, product = literals_of(function, AHB_INPUTS, mask)
            if product and all(select_literals.get(name) == value for name, value in implied.items()):
                candidates.append((net, inverted, implied))
    cover = []
    left = dict(select_literals)
    while left:
        best = max(candidates, key=lambda item: (sum(1 for name in item[2] if name in left),
                                                 -old.fanout(item[0]), item[0]), default=None)
        if best is None or not any(name in left for name in best[2]):
            fail(f"no net with room gives the literals {sorted(left)}")
        cover.append(best)
        for name in best[2]:
            left.pop(name, None)
    for net, inverted, implied in cover:
        print(f"select: tap {net}{' inverted' if inverted else ''} ({old.fanout(net)} loads): "
              + " & ".join(name if value else f"!{name}" for name, value in implied.items()))

    # Read data D nets, and the split of the select by place
    data_nets = {bit: old.instances[f"u_ahb_regs.hrdata[{bit}]$_DFF_PN0_"][1]["D"] for bit in data_bits}
    places = read_places(arguments.def_file, {f"u_ahb_regs.hrdata[{bit}]$_DFF_PN0_" for bit in data_bits}
                         | {old.driver[error_net][0]})
    targets = [("error", places[old.driver[error_net][0]])] + \
        [(bit, places[f"u_ahb_regs.hrdata[{bit}]$_DFF_PN0_"]) for bit in data_bits]
    groups = math.ceil(len(targets) / MAX_FANOUT)
    if groups > len(SPLIT_MASTERS):
        fail(f"{len(targets)} loads of the select need {groups} buffers")
    if len(targets) > MAX_FANOUT:
        targets.sort(key=lambda item: (item[1][0], item[1][1]))
        share = math.ceil(len(targets) / groups)
        split = [targets[start:start + share] for start in range(0, len(targets), share)]
    else:
        split = [targets]

    # The patch as a module over existing nets
    ports = [(f"tap_{index}", net) for index, (net, inverted, implied) in enumerate(cover)]
    lines = ["// ECO 3 patch over release 1.3's nets, written by eco/id_patch.py select", "module id_patch ("]
    declarations = [f"  input  logic tap_{index}" for index in range(len(cover))]
    declarations.append("  input  logic error")
    declarations += [f"  input  logic data_{bit}" for bit in data_bits]
    declarations.append("  output logic error_id")
    declarations += [f"  output logic data_{bit}_id" for bit in data_bits]
    lines.append(",\n".join(declarations))
    lines.append(");")
    terms = [f"!tap_{index}" if inverted else f"tap_{index}" for index, (net, inverted, implied) in enumerate(cover)]
    lines.append("  logic read_id;")
    lines.append(f"  assign read_id = {' && '.join(terms)};")
    for index, group in enumerate(split):
        name = f"read_id_{index}"
        if len(split) > 1:
            lines.append(f"  logic {name};")
            lines.append(f"  (* keep *) {SPLIT_MASTERS[index]} split_{index} (.A(read_id), .X({name}));")
        else:
            lines.append(f"  logic {name};")
            lines.append(f"  assign {name} = read_id;")
        for key, _ in group:
            if key == "error":
                lines.append(f"  assign error_id = {error_form.format(select=name)};")
            else:
                lines.append(f"  assign data_{key}_id = data_{key} || {name};")
    lines.append("endmodule")
    (out / "id_patch.v").write_text("\n".join(lines) + "\n")

    signals = {"ports": dict(ports), "error": error_net, "error_loads": [f"{inst}/{pin}" for inst, pin in error_loads],
               "data": {str(bit): net for bit, net in data_nets.items()},
               "data_flops": {str(bit): f"u_ahb_regs.hrdata[{bit}]$_DFF_PN0_" for bit in data_bits},
               "select": term, "id": f"0x{arguments.id:08X}",
               "split": [[str(key) for key, _ in group] for group in split],
               "changed": changed}
    (out / "signals.json").write_text(json.dumps(signals, indent=1) + "\n")
    print(f"select: wrote {out / 'id_patch.v'} and {out / 'signals.json'}")


# Place: spares for the mapped gates
def read_mapped(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    gates = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match[3])}
        gates.append({"name": match[2].lstrip("\\"), "master": match[1], "pins": pins})
    if not gates:
        fail(f"{path} holds no cells")
    return gates


def place(arguments):
    out = Path(arguments.out)
    signals = json.loads((out / "signals.json").read_text())
    gates = read_mapped(arguments.mapped)
    old = Netlist(arguments.netlist)
    islands = json.loads(Path(arguments.islands).read_text())

    # Module ports to nets of the layout; patch-internal wires get new names
    port_net = dict(signals["ports"])
    port_net["error"] = signals["error"]
    for bit, net in signals["data"].items():
        port_net[f"data_{bit}"] = net
    new_net = {}
    produced = {"error_id": ("error", signals["error_loads"])}
    for bit, flop in signals["data_flops"].items():
        produced[f"data_{bit}_id"] = ("data", [f"{flop}/D"])

    def net_of(wire):
        if wire in port_net:
            return port_net[wire]
        if wire in produced:
            return f"eco3_{wire}"
        if wire not in new_net:
            new_net[wire] = f"eco3_net_{len(new_net)}"
        return new_net[wire]

    # Spares by kind, nearest first, south-west islands first among equals
    free = defaultdict(list)
    island_of = {}
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["kind"] == "gate":
                free[cell["master"]].append(cell)
                island_of[cell["name"]] = island
    for master in free:
        free[master].sort(key=lambda cell: (island_of[cell["name"]]["centre"][0] + island_of[cell["name"]]["centre"][1], cell["name"]))
    wanted = set()
    for net in list(port_net.values()):
        if net in old.driver:
            wanted.add(old.driver[net][0])
        wanted.update(instance for instance, _ in old.loads.get(net, ()))
    for _, loads in produced.values():
        wanted.update(load.split("/")[0] for load in loads)
    places = read_places(arguments.def_file, wanted)

    def existing_points(gate):
        points = []
        for pin, wire in gate["pins"].items():
            if wire in port_net:
                net = port_net[wire]
                if net in old.driver and old.driver[net][0] in places:
                    points.append(places[old.driver[net][0]][:2])
            if wire in produced:
                points += [places[load.split("/")[0]][:2] for load in produced[wire][1] if load.split("/")[0] in places]
        return points

    # Gates that join existing pins are placed first, the closest gate and spare pair at a time;
    # the others then go to the middle of their placed neighbours
    chosen = {}
    spots = {}

    def take(gate, target):
        pool = free.get(gate["master"])
        if not pool:
            fail(f"no free spare {gate['master']} is left for {gate['name']}")
        best = min(pool, key=lambda cell: abs(cell["centre"][0] - target[0]) + abs(cell["centre"][1] - target[1]))
        pool.remove(best)
        chosen[gate["name"]] = best
        spots[gate["name"]] = tuple(best["centre"])
        gate["target"] = target

    def middle(points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    anchored = {gate["name"]: middle(existing_points(gate)) for gate in gates if existing_points(gate)}
    while len(chosen) < len(anchored):
        ranked = []
        for gate in gates:
            if gate["name"] in anchored and gate["name"] not in chosen:
                target = anchored[gate["name"]]
                pool = free.get(gate["master"]) or fail(f"no free spare {gate['master']} is left for {gate['name']}")
                distance = min(abs(cell["centre"][0] - target[0]) + abs(cell["centre"][1] - target[1]) for cell in pool)
                ranked.append((distance, gate["name"]))
        distance, name = min(ranked)
        take(next(gate for gate in gates if gate["name"] == name), anchored[name])
    while len(chosen) < len(gates):
        waiting = [gate for gate in gates if gate["name"] not in chosen]
        ready = [(gate, [spots[other["name"]] for other in gates if other["name"] in spots and
                         set(other["pins"].values()) & set(gate["pins"].values())]) for gate in waiting]
        ready = [(gate, points) for gate, points in ready if points] or [(waiting[0], list(spots.values()))]
        gate, points = max(ready, key=lambda item: (len(item[1]), item[0]["name"]))
        take(gate, middle(points))
    if len(chosen) != len(gates):
        fail("a patch gate got no spare")

    # Connections: spare pins to nets, and the loads that move to the patched nets
    connect = []
    for gate in gates:
        cell = chosen[gate["name"]]
        for pin, wire in gate["pins"].items():
            connect.append((cell["name"], pin, net_of(wire)))
    moves = []
    for wire, (kind, loads) in produced.items():
        for load in loads:
            instance, pin = load.rsplit("/", 1)
            moves.append((instance, pin, old.instances[instance][1][pin], f"eco3_{wire}"))

    # Loads before and after on every net the patch touches
    fanout = {}
    for net in set(net for _, _, net in connect) | {start for _, _, start, _ in moves} | {end for *_, end in moves}:
        before = old.fanout(net) if net in old.driver or net in old.loads else 0
        joined = sum(1 for _, pin, name in connect if name == net and pin not in OUTPUT_PINS)
        moved = sum(1 for *_, end in moves if end == net) - sum(1 for _, _, start, _ in moves if start == net)
        fanout[net] = {"before": before, "after": before + joined + moved}
    over = {net: counts for net, counts in fanout.items() if counts["after"] > MAX_FANOUT}
    if over:
        for net, counts in sorted(over.items()):
            print(f"place: FAIL {net} has {counts['after']} loads after the patch ({counts['before']} before), "
                  f"over the limit of {MAX_FANOUT}")
        sys.exit(1)

    # Tie nets: those that lose a load, and those whose shapes cross a used spare
    tie_of = {}
    for island in islands["islands"]:
        for tie in island["ties"]:
            for load in tie["loads"]:
                tie_of[load] = tie["net"]
    used = {cell["name"]: cell for cell in chosen.values()}
    losing = set()
    for instance, pin, net in connect:
        if f"{instance}/{pin}" in tie_of:
            losing.add(tie_of[f"{instance}/{pin}"])
    crossing = crossing_ties(arguments, used, set(tie_of.values()))
    rerouted = set(net for _, _, net in connect) | {end for *_, end in moves} | losing | set(crossing)
    tapped = sorted(set(port_net.values()))

    result = {
        "id": signals["id"],
        "select": signals["select"],
        "changed": signals["changed"],
        "gates": [{"gate": gate["name"], "spare": chosen[gate["name"]]["name"], "master": gate["master"],
                   "island": island_of[chosen[gate["name"]]["name"]]["name"],
                   "target_um": [round(value, 1) for value in gate["target"]],
                   "centre_um": chosen[gate["name"]]["centre"],
                   "pins": {pin: net_of(wire) for pin, wire in gate["pins"].items()}} for gate in gates],
        "moves": [{"pin": f"{instance}/{pin}", "from": start, "to": end} for instance, pin, start, end in moves],
        "tapped": {net: fanout.get(net, {"before": old.fanout(net), "after": old.fanout(net)}) for net in tapped},
        "new_nets": {net: fanout.get(net) for net in sorted(set(net for _, _, net in connect) - set(tapped))},
        "ties_losing_loads": sorted(losing),
        "ties_crossing_used_spares": crossing,
        "rerouted": sorted(rerouted),
        "targets": {"cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0,
                    "nets_rerouted": len(rerouted)},
    }
    (out / "patch.json").write_text(json.dumps(result, indent=1) + "\n")

    # For the layout script
    with open(out / "patch.tcl", "w") as tcl:
        tcl.write("# ECO 3 patch, written by eco/id_patch.py place\n")
        tcl.write("set patch_connect {\n" + "".join(f"    {{{instance} {pin} {net}}}\n" for instance, pin, net in connect) + "}\n")
        tcl.write("set patch_moves {\n" + "".join(f"    {{{{{instance}}} {pin} {start} {end}}}\n"
                                                  for instance, pin, start, end in moves) + "}\n")
        tcl.write("set patch_rerouted {\n" + "".join(f"    {{{net}}}\n" for net in sorted(rerouted)) + "}\n")

    # The island list with the used spares, and their pins off the tie nets
    joined = {(instance, pin) for instance, pin, net in connect}
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["name"] in used:
                cell["used"] = {pin: net for instance, pin, net in connect if instance == cell["name"]}
        for tie in island["ties"]:
            tie["loads"] = [load for load in tie["loads"] if tuple(load.rsplit("/", 1)) not in joined]
            if not tie["loads"]:
                fail(f"{tie['net']} loses every load")
    islands["eco3"] = {"used": sorted(used), "rerouted": sorted(rerouted)}
    (out / "rerouted.txt").write_text("".join(f"{net}\n" for net in sorted(rerouted)))
    (out / "islands.json").write_text(json.dumps(islands, indent=1) + "\n")

    # The patched netlist, for the proof before layout
    write_patched(arguments.netlist, out / "patched.v", connect, moves)

    # Report
    with open(out / "patch.txt", "w") as report:
        report.write(f"ID 0x{int(signals['id'], 16):08X}; select {signals['select']}\n\n")
        report.write(f"{'gate':10} {'kind':16} {'spare':26} {'target um':>16} {'spare um':>16}  pins\n")
        for entry in result["gates"]:
            report.write(f"{entry['gate']:10} {entry['master']:16} {entry['spare']:26} "
                         f"{'%.1f,%.1f' % tuple(entry['target_um']):>16} {'%.1f,%.1f' % tuple(entry['centre_um']):>16}  "
                         + " ".join(f"{pin}={net}" for pin, net in entry["pins"].items()) + "\n")
        report.write("\nloads moved\n" + "".join(f"  {move['pin']}: {move['from']} -> {move['to']}\n" for move in result["moves"]))
        report.write(f"\nnets and loads (limit {MAX_FANOUT})\n")
        for net, counts in sorted({**result["tapped"], **result["new_nets"]}.items()):
            report.write(f"  {net:40} {counts['before']:2} -> {counts['after']:2}\n")
        report.write("\ntie nets that lose a load: " + ", ".join(result["ties_losing_loads"]) + "\n")
        report.write("tie nets over a used spare: " + (", ".join(f"{net} ({', '.join(cells)})" for net, cells in crossing.items()) or "none") + "\n")
        report.write(f"\ntargets: {json.dumps(result['targets'])}\n")
    print((out / "patch.txt").read_text())
    print(f"place: {len(gates)} spare cells, {len(rerouted)} nets to route, targets {json.dumps(result['targets'])}")


def crossing_ties(arguments, used, tie_nets):
    """Tie nets with a shape over a used spare's footprint, on any routing or cut layer."""
    units = 1000
    widths, spacing, tech_vias = spare_islands.read_tech_lef(arguments.tech_lef, units)
    macros = {}
    spare_islands.read_cell_lef(arguments.cell_lef, units, macros)
    boxes = {}

    def placed(layout):
        for name in used:
            master, x, y, orient = layout.components[name]
            width, height = macros[master].size
            boxes[name] = (x, y, x + width, y + height)

    found = defaultdict(set)

    def shape(net, layer, rect, special):
        if net in tie_nets:
            for name, box in boxes.items():
                if spare_islands.overlaps(rect, box):
                    found[net].add(name)

    layers = [name for name in widths] + ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    spare_islands.read_def(arguments.def_file, shape, layers, widths, tech_vias,
                           lambda name, connections: name in tie_nets, placed)
    # A tie net crosses the spares that it ties anyway; only other used spares count
    ties = defaultdict(set)
    islands = json.loads(Path(arguments.islands).read_text())
    for island in islands["islands"]:
        for tie in island["ties"]:
            ties[tie["net"]] = {load.split("/")[0] for load in tie["loads"]}
    return {net: sorted(cells - ties[net]) for net, cells in sorted(found.items()) if cells - ties[net]}


def write_patched(path, output, connect, moves):
    text = open(path).read()
    pins_of = defaultdict(dict)
    for instance, pin, net in connect:
        pins_of[instance][pin] = net
    for instance, pin, start, end in moves:
        pins_of[instance][pin] = end
    new_nets = {net for _, _, net in connect} | {end for *_, end in moves}
    found = set()

    def rewrite(match):
        name = match[2].strip().lstrip("\\").strip()
        if name not in pins_of:
            return match[0]
        found.add(name)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[3]))
        pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in pins.items()}
        for pin, net in pins_of[name].items():
            pins[pin] = escaped(net).strip() + (" " if escaped(net).startswith("\\") else "")
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f"{match[1]} {escaped(name)} ({body});"

    text = re.sub(r"^(\s*sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", rewrite, text, flags=re.M | re.S)
    missing = set(pins_of) - found
    if missing:
        fail(f"instances not in {path}: {sorted(missing)[:5]}")
    declared = set(re.findall(r"^\s*wire\s+(\S+)\s*;", text, re.M))
    added = "".join(f" wire {escaped(net)};\n" for net in sorted(new_nets) if net not in declared)
    text = re.sub(r"(\);\n)", r"\1" + added.replace("\\", "\\\\"), text, count=1)
    Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("select")
    first.add_argument("--changed", required=True, help="the registers whose next state changed, one a line")
    first.add_argument("--netlist", required=True)
    first.add_argument("--new-netlist", required=True)
    first.add_argument("--liberty", required=True)
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--islands", required=True)
    first.add_argument("--id", type=lambda text: int(text, 0), required=True)
    first.add_argument("--out", required=True)
    second = steps.add_parser("place")
    second.add_argument("--mapped", required=True)
    second.add_argument("--netlist", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--islands", required=True)
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--cell-lef", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        select(arguments) if arguments.step == "select" else place(arguments)
    except spare_islands.Unreadable as error:
        fail(str(error))


if __name__ == "__main__":
    main()
