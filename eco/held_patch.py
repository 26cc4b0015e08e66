#!/usr/bin/env python3
"""The OUTPUT_HELD flag and ID bit 0 as a patch of spare cells over release 2.0's netlist.

The existing nets that the patch taps are found by their function, the spares by place: the
core's held flag in a clk spare flop near out_valid's flop, the clear and the crossing through
chains of spare buffers, the synchronizer in two neighbouring hclk spare flops with chain 7
stitched again between them, and OUTPUT_HELD with its gates near the hrdata flops. Writes the
patch for the layout scripts, the island list with the used spares, the report and the targets.

    python3 eco/held_patch.py --changed changed.txt --netlist fill.v --def fill.def --islands islands.json --liberty SLOW.lib
        --tech-lef TECH.lef --cell-lef CELLS.lef --out DIR
"""
import argparse
import heapq
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from cones import read_liberty  # noqa: E402
import id_patch  # noqa: E402
import spare_islands  # noqa: E402

MAX_FANOUT = 8
# A repeater every 500 um at most; the first one near a weak driver
MAX_HOP_UM = 500.0
FIRST_HOP_UM = 200.0
HOP_COST_UM = 150.0

AHB_INPUTS = id_patch.AHB_INPUTS
OUT_VALID = "u_blend.out_valid$_DFFE_PP0P_"
SHADOW_GATE = "u_config_sync.u_shadow_gate.u_gate_cell"
TAKE_FLOPS = {"request": "u_config_sync.u_request_sync.second_stage$_DFF_PP0_",
              "ack": "u_config_sync.config_ack$_DFFE_PP0P_",
              "running": "u_config_sync.frame_running$_DFF_PP0_"}
WRITE_PENDING = "u_ahb_regs.write_pending$_DFF_PN0_"
WRITE_INDEX = "u_ahb_regs.write_index[{}]$_DFF_PN0_"
HRDATA = "u_ahb_regs.hrdata[{}]$_DFF_PN0_"
INDEX_STATUS = 1
INDEX_ID = 2
# What the equivalence run must name: the read data bits whose next state changed, and the
# registers that only the patched netlist has
CHANGED = {HRDATA.format(0), HRDATA.format(7), "u_config_sync.output_held$_DFFE_PP0P_",
           "u_ahb_regs.u_output_held_sync.first_stage$_DFF_PN0_",
           "u_ahb_regs.u_output_held_sync.second_stage$_DFF_PN0_", "u_ahb_regs.output_held$_DFF_PN0_"}


def fail(message):
    print(f"held_patch: FAIL {message}")
    sys.exit(1)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Nets found by function
def table_of(values, mask, net, inverted=False):
    table = values.get(net)
    if table is None:
        return None
    return (~table & mask) if inverted else table


def product(variables, mask, literals):
    tables = dict(zip(variables, id_patch.patterns(len(variables))))
    result = mask
    for name, value in literals.items():
        result &= tables[name] if value else (~tables[name] & mask)
    return result


def find_net(netlist, values, mask, wanted, label, inverted=False):
    """The existing net with room whose function (or its complement) is wanted, fewest loads first."""
    hits = [net for net, table in values.items()
            if net in netlist.driver and not net.startswith("spare_")
            and ((~table & mask) if inverted else table) == wanted]
    hits = [net for net in hits if netlist.fanout(net) < MAX_FANOUT]
    if not hits:
        fail(f"no net with room gives {label}")
    return min(hits, key=lambda net: (netlist.fanout(net), net))


def select_nets(netlist, cells, functions):
    nets = {}

    # Read selects over the AHB inputs
    values, mask = id_patch.simulate(netlist, functions, cells, AHB_INPUTS)
    read = {"hsel": 1, "hready": 1, "htrans[1]": 1, "hwrite": 0}
    nets["read_transfer"] = find_net(netlist, values, mask, product(AHB_INPUTS, mask, read), "a read transfer")
    nets["not_read_transfer"] = find_net(netlist, values, mask, product(AHB_INPUTS, mask, read),
                                         "no read transfer", inverted=True)
    for name, index in (("index_status", INDEX_STATUS), ("not_index_id", INDEX_ID)):
        literals = {f"haddr[{bit + 2}]": (index >> bit) & 1 for bit in range(10)}
        nets[name] = find_net(netlist, values, mask, product(AHB_INPUTS, mask, literals),
                              f"haddr[11:2] == {index}", inverted=name.startswith("not_"))

    # The STATUS write select of the data phase
    pending = netlist.instances[WRITE_PENDING][1]["Q"]
    index_bits = [netlist.instances[WRITE_INDEX.format(bit)][1]["Q"] for bit in range(10)]
    variables = [pending] + index_bits
    values, mask = id_patch.simulate(netlist, functions, cells, variables)
    literals = {pending: 1, **{net: (INDEX_STATUS >> bit) & 1 for bit, net in enumerate(index_bits)}}
    nets["write_status"] = find_net(netlist, values, mask, product(variables, mask, literals), "the STATUS write")

    # The take of a committed set: the shadow clock gate's enable
    take = netlist.instances[SHADOW_GATE][1]["GATE"]
    flops = {key: netlist.instances[name][1]["Q"] for key, name in TAKE_FLOPS.items()}
    variables = [flops["request"], flops["ack"], flops["running"]]
    values, mask = id_patch.simulate(netlist, functions, cells, variables)
    wanted = product(variables, mask, {flops["request"]: 1, flops["ack"]: 0, flops["running"]: 0})
    if values.get(take) != wanted:
        fail(f"the shadow gate's enable {take} is not request_seen && !config_ack && !frame_running")
    if netlist.fanout(take) >= MAX_FANOUT:
        fail(f"the take net {take} has {netlist.fanout(take)} loads")
    nets["take"] = take

    # Port nets behind their input buffers, and the flops' own nets
    for name, port in (("out_ready", "out_ready"), ("hwdata_7", "hwdata[7]")):
        buffers = [inst for inst, pin in netlist.loads.get(port, ())
                   if netlist.instances[inst][0].startswith("sg13g2_buf")]
        if len(buffers) != 1:
            fail(f"{port} has {len(buffers)} input buffers")
        nets[name] = netlist.instances[buffers[0]][1]["X"]
    nets["out_valid"] = netlist.instances[OUT_VALID][1]["Q"]
    for bit in (0, 7):
        nets[f"hrdata_{bit}_d"] = netlist.instances[HRDATA.format(bit)][1]["D"]
    return nets


# Islands and spares
def read_islands(path):
    islands = json.loads(Path(path).read_text())
    spares = {}
    for island in islands["islands"]:
        for cell in island["cells"]:
            spares[cell["name"]] = dict(cell, island=island["name"], island_kind=island["kind"])
    return islands, spares


def free_spare(spares, used, island, master, clock=None):
    for name in sorted(spares):
        cell = spares[name]
        if cell["island"] == island and cell["master"] == master and name not in used \
                and (clock is None or cell.get("clock") == clock):
            return name
    return None


def nearest_island(islands, point, needs, used, spares):
    best = None
    for island in islands["islands"]:
        if all(free_spare(spares, used, island["name"], master, clock) for master, clock in needs):
            distance = manhattan(island["centre"], point)
            if best is None or distance < best[0]:
                best = (distance, island["name"])
    if best is None:
        fail(f"no island holds {needs}")
    return best[1]


def repeater_chain(islands, spares, used, start, end, master, label):
    """Islands for a chain of buffers from start to end: fewest hops, then shortest wire."""
    nodes = {island["name"]: tuple(island["centre"]) for island in islands["islands"]
             if free_spare(spares, used, island["name"], master)}
    queue = [(0.0, 0, "start", ())]
    seen = set()
    while queue:
        cost, hops, node, path = heapq.heappop(queue)
        if node in seen:
            continue
        seen.add(node)
        here = start if node == "start" else nodes[node]
        if node != "start" and manhattan(here, end) <= MAX_HOP_UM:
            return list(path)
        limit = FIRST_HOP_UM if node == "start" else MAX_HOP_UM
        for name, place in nodes.items():
            if name not in seen and manhattan(here, place) <= limit:
                heapq.heappush(queue, (cost + manhattan(here, place) + HOP_COST_UM, hops + 1, name, path + (name,)))
    fail(f"no chain of {master} reaches {end} from {start} for {label}")


# Scan chains
def chain_links(netlist):
    """Each scan flop's SCD net and the chain link behind it."""
    scan = {inst for inst, (master, pins) in netlist.instances.items() if "SCD" in pins}
    return scan


def read_places(path, names):
    places = id_patch.read_places(path, set(names))
    missing = set(names) - set(places)
    if missing:
        fail(f"not placed in {path}: {sorted(missing)[:5]}")
    return {name: (x, y) for name, (x, y, master) in places.items()}


def crossing_ties(arguments, used, tie_loads):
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
        if net in tie_loads:
            for name, box in boxes.items():
                if spare_islands.overlaps(rect, box):
                    found[net].add(name)

    layers = [name for name in widths] + ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    spare_islands.read_def(arguments.def_file, shape, layers, widths, tech_vias,
                           lambda name, connections: name in tie_loads, placed)
    # A tie net crosses the spares that it ties anyway; only other used spares count
    ties = {net: {inst for inst, pin in loads} for net, loads in tie_loads.items()}
    return {net: sorted(cells - ties[net]) for net, cells in sorted(found.items()) if cells - ties[net]}


def derive(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    if changed != CHANGED:
        fail(f"the equivalence run names {sorted(changed)}, not the flag's registers and hrdata bits 0 and 7 "
             f"({sorted(CHANGED)})")
    print(f"derive: {len(changed)} registers changed or new: {', '.join(sorted(changed))}")
    cells = read_liberty(arguments.liberty)
    functions = id_patch.liberty_functions(arguments.liberty)
    netlist = id_patch.Netlist(arguments.netlist)
    islands, spares = read_islands(arguments.islands)
    nets = select_nets(netlist, cells, functions)
    for key, net in sorted(nets.items()):
        print(f"derive: {key:18} {net} ({netlist.fanout(net)} loads)")

    used = set()
    gates = []

    def use(name, role, pins):
        if name is None:
            fail(f"no free spare for {role}")
        used.add(name)
        gates.append({"role": role, "spare": name, "master": spares[name]["master"], "pins": pins})
        return name

    places = read_places(arguments.def_file, [OUT_VALID, netlist.driver[nets["take"]][0], HRDATA.format(0),
                                              HRDATA.format(7), TAKE_FLOPS["ack"]])

    # Core side: the held flag beside out_valid's flop
    east = nearest_island(islands, places[OUT_VALID],
                          [("sg13g2_sdfrbpq_1", "clk"), ("sg13g2_inv_2", None), ("sg13g2_a21oi_1", None),
                           ("sg13g2_nor2_1", None)], used, spares)
    held = use(free_spare(spares, used, east, "sg13g2_sdfrbpq_1", "clk"), "held flag", {"D": "eco4_held_d"})
    held_q = netlist.instances[held][1]["Q"]
    use(free_spare(spares, used, east, "sg13g2_inv_2"), "out_ready inverted",
        {"A": nets["out_ready"], "Y": "eco4_not_ready"})
    use(free_spare(spares, used, east, "sg13g2_a21oi_1"), "neither set nor held",
        {"A1": nets["out_valid"], "A2": "eco4_not_ready", "B1": held_q, "Y": "eco4_not_held"})
    use(free_spare(spares, used, east, "sg13g2_nor2_1"), "held flag's next state",
        {"A": "eco4_take_east", "B": "eco4_not_held", "Y": "eco4_held_d"})

    # The synchronizer and OUTPUT_HELD on the AHB side
    def hclk_islands():
        return [island for island in islands["islands"] if "hclk" in island.get("clocks", [])]

    read_data = ((places[HRDATA.format(0)][0] + places[HRDATA.format(7)][0]) / 2,
                 (places[HRDATA.format(0)][1] + places[HRDATA.format(7)][1]) / 2)
    register_needs = [("sg13g2_sdfrbpq_1", "hclk"), ("sg13g2_nand2_1", None), ("sg13g2_nor2_1", None)] + \
        [("sg13g2_and2_1", None)] * 3 + [("sg13g2_or2_1", None)] * 3
    register_island = min((island for island in hclk_islands()
                           if all(len([name for name in spares if spares[name]["island"] == island["name"]
                                       and spares[name]["master"] == master
                                       and (clock is None or spares[name].get("clock") == clock)])
                                  >= register_needs.count((master, clock)) for master, clock in register_needs)),
                          key=lambda island: manhattan(island["centre"], read_data))["name"]
    # The synchronizer's two stages in the pair of hclk islands nearest each other, away from the
    # register island, on the crossing's side
    candidates = [island for island in hclk_islands() if island["name"] != register_island]
    pairs = sorted((manhattan(first["centre"], second["centre"]), first["name"], second["name"])
                   for first in candidates for second in candidates if first["name"] < second["name"])
    _, first_island, second_island = pairs[0]
    # The first stage is the one nearer the held flag
    held_place = tuple(spares[held]["centre"])
    centre = {island["name"]: tuple(island["centre"]) for island in islands["islands"]}
    if manhattan(centre[second_island], held_place) < manhattan(centre[first_island], held_place):
        first_island, second_island = second_island, first_island
    first = use(free_spare(spares, used, first_island, "sg13g2_sdfrbpq_1", "hclk"), "synchronizer first stage",
                {"D": "eco4_held_west"})
    second = use(free_spare(spares, used, second_island, "sg13g2_sdfrbpq_1", "hclk"), "synchronizer second stage",
                 {})
    first_q = netlist.instances[first][1]["Q"]
    second_q = netlist.instances[second][1]["Q"]
    second_scd = netlist.instances[second][1]["SCD"]
    gates[-1]["pins"] = {"D": first_q, "SCD": first_q}

    flag = use(free_spare(spares, used, register_island, "sg13g2_sdfrbpq_1", "hclk"), "OUTPUT_HELD",
               {"D": "eco4_output_held_d"})
    flag_q = netlist.instances[flag][1]["Q"]
    use(free_spare(spares, used, register_island, "sg13g2_nand2_1"), "no W1C of bit 7",
        {"A": nets["write_status"], "B": nets["hwdata_7"], "Y": "eco4_not_clear"})
    use(free_spare(spares, used, register_island, "sg13g2_and2_1"), "OUTPUT_HELD kept",
        {"A": flag_q, "B": "eco4_not_clear", "X": "eco4_output_held_kept"})
    use(free_spare(spares, used, register_island, "sg13g2_or2_1"), "OUTPUT_HELD's next state",
        {"A": second_q, "B": "eco4_output_held_kept", "X": "eco4_output_held_d"})
    use(free_spare(spares, used, register_island, "sg13g2_and2_1"), "read of STATUS",
        {"A": nets["index_status"], "B": nets["read_transfer"], "X": "eco4_read_status"})
    use(free_spare(spares, used, register_island, "sg13g2_and2_1"), "bit 7 read",
        {"A": "eco4_read_status", "B": "eco4_output_held_d", "X": "eco4_status_bit_7"})
    use(free_spare(spares, used, register_island, "sg13g2_or2_1"), "hrdata[7] next state",
        {"A": nets["hrdata_7_d"], "B": "eco4_status_bit_7", "X": "eco4_hrdata_7_d"})
    use(free_spare(spares, used, register_island, "sg13g2_nor2_1"), "read of ID",
        {"A": nets["not_index_id"], "B": nets["not_read_transfer"], "Y": "eco4_read_id"})
    use(free_spare(spares, used, register_island, "sg13g2_or2_1"), "hrdata[0] next state",
        {"A": nets["hrdata_0_d"], "B": "eco4_read_id", "X": "eco4_hrdata_0_d"})

    # Repeater chains: the clear (buf_4, a one-cycle clk path) east, the crossing (buf_2) west
    take_driver = netlist.driver[nets["take"]][0]
    chains = {}
    for label, master, start, end, source, sink in (
            ("clear", "sg13g2_buf_4", places[take_driver], held_place, nets["take"], "eco4_take_east"),
            ("crossing", "sg13g2_buf_2", held_place, tuple(spares[first]["centre"]), held_q, "eco4_held_west")):
        path = repeater_chain(islands, spares, used, start, end, master, label)
        chain = []
        for index, island in enumerate(path):
            spare = free_spare(spares, used, island, master)
            output = sink if index == len(path) - 1 else f"eco4_{label}_{index}"
            use(spare, f"{label} repeater {index}", {"A": source, "X": output})
            chain.append({"spare": spare, "island": island, "centre": spares[spare]["centre"],
                          "input": source, "output": output})
            source = output
        chains[label] = chain
        hops = [manhattan(start, chain[0]["centre"])] + \
            [manhattan(chain[index]["centre"], chain[index + 1]["centre"]) for index in range(len(chain) - 1)] + \
            [manhattan(chain[-1]["centre"], end)]
        print(f"derive: {label}: {len(chain)} repeaters, hops " + ", ".join(f"{hop:.0f}" for hop in hops)
              + f" um, {sum(hops):.0f} um in all")

    # Connections: every spare pin the patch joins, with the inputs cut from their tie nets
    connect = []
    for gate in gates:
        for pin, net in gate["pins"].items():
            connect.append((gate["spare"], pin, net))

    # Loads that move: the hrdata D pins, and chain 7 stitched so that the second stage follows
    # the first: the first stage's links go to the second stage's Q, the second stage's to the
    # link that fed it
    moves = [(HRDATA.format(7), "D", nets["hrdata_7_d"], "eco4_hrdata_7_d"),
             (HRDATA.format(0), "D", nets["hrdata_0_d"], "eco4_hrdata_0_d")]
    for inst, pin in netlist.loads[first_q]:
        moves.append((inst, pin, first_q, second_q))
    for inst, pin in netlist.loads[second_q]:
        moves.append((inst, pin, second_q, second_scd))
    if any(inst == second for inst, *_ in moves):
        fail("the two stages are chain neighbours already; the stitch would loop")

    # Loads on every touched net, from release 2.0's netlist with the patch applied
    loads = defaultdict(set)
    for net, items in netlist.loads.items():
        loads[net] = {(inst, pin) for inst, pin in items}
    for inst, pin, start, end in moves:
        loads[start].discard((inst, pin))
        loads[end].add((inst, pin))
    for inst, pin, net in connect:
        old = netlist.instances[inst][1].get(pin)
        if old is not None:
            loads[old].discard((inst, pin))
        if pin not in id_patch.OUTPUT_PINS:
            loads[net].add((inst, pin))
    touched = sorted({net for _, _, net in connect} | {net for *_, start, end in moves for net in (start, end)})
    fanout = {}
    for net in touched:
        after = len(loads[net]) + (1 if net in netlist.outputs else 0)
        fanout[net] = (netlist.fanout(net) if net in netlist.driver or net in netlist.loads else 0, after)
        if after > MAX_FANOUT:
            fail(f"{net} would have {after} loads")

    # Tie nets that lose a load, and those over a used spare
    tie_loads = {net: set(items) for net, items in netlist.loads.items() if re.fullmatch(r"spare_i\d+_lo_\d+", net)}
    losing = set()
    for inst, pin, net in connect:
        old = netlist.instances[inst][1].get(pin)
        if old in tie_loads:
            losing.add(old)
            if not loads[old]:
                fail(f"{old} loses every load")
    crossing = crossing_ties(arguments, used, tie_loads)
    rerouted = sorted(set(touched) | losing | set(crossing))
    new_nets = sorted(net for net in touched if net.startswith("eco4_"))

    targets = {"spare_cells_used": len(used), "cells_added": 0, "cells_removed": 0, "cells_moved": 0,
               "cells_resized": 0, "nets_rerouted": len(rerouted), "new_nets": len(new_nets),
               "existing_nets_tapped_or_cut": len(touched) - len(new_nets), "tie_nets_losing_loads": len(losing),
               "tie_nets_over_used_spares": len(crossing),
               "largest_load": max(after for before, after in fanout.values())}

    # Outputs
    result = {"nets": nets, "gates": gates, "chains": chains, "moves": moves, "fanout": fanout,
              "ties_losing_loads": sorted(losing), "ties_over_used_spares": crossing, "rerouted": rerouted,
              "synchronizer": [first, second], "held": held, "output_held": flag, "targets": targets,
              "chain_7": {"first_stage": first, "second_stage": second, "first_q": first_q,
                          "second_q": second_q, "second_scd_before": second_scd}}
    (out / "patch.json").write_text(json.dumps(result, indent=1) + "\n")
    with open(out / "patch.tcl", "w") as tcl:
        tcl.write("# Written by eco/held_patch.py: the spare pins to join, the loads to move and the nets to route\n")
        tcl.write("set patch_connect {\n" + "".join(f"    {{{inst} {pin} {net}}}\n" for inst, pin, net in connect) + "}\n")
        tcl.write("set patch_moves {\n" + "".join(f"    {{{inst} {pin} {start} {end}}}\n"
                                                 for inst, pin, start, end in moves) + "}\n")
        tcl.write("set patch_rerouted {\n" + "".join(f"    {{{net}}}\n" for net in rerouted) + "}\n")
        tcl.write(f"set patch_synchronizer {{{first} {second}}}\n")
    (out / "rerouted.txt").write_text("".join(f"{net}\n" for net in rerouted))

    # The island list with the used spares and their nets
    joined = defaultdict(dict)
    for inst, pin, net in connect:
        joined[inst][pin] = net
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["name"] in used:
                cell["used"] = joined[cell["name"]]
    islands["eco4"] = {"used": sorted(used), "rerouted": rerouted}
    (out / "islands.json").write_text(json.dumps(islands, indent=1) + "\n")

    with open(out / "patch.txt", "w") as report:
        report.write(f"{'role':28} {'spare':22} {'kind':18} {'x,y um':>14}  pins\n")
        for gate in gates:
            report.write(f"{gate['role']:28} {gate['spare']:22} {gate['master']:18} "
                         f"{'%.0f,%.0f' % tuple(spares[gate['spare']]['centre']):>14}  "
                         + " ".join(f"{pin}={net}" for pin, net in gate["pins"].items()) + "\n")
        report.write("\nloads moved\n" + "".join(f"  {inst}/{pin}: {start} -> {end}\n" for inst, pin, start, end in moves))
        report.write(f"\nnets and loads (limit {MAX_FANOUT})\n")
        for net, (before, after) in sorted(fanout.items()):
            report.write(f"  {net:40} {before:2} -> {after:2}\n")
        report.write("\ntie nets that lose a load: " + ", ".join(sorted(losing)) + "\n")
        report.write("tie nets over a used spare: " + (", ".join(f"{net} ({', '.join(cells)})" for net, cells in
                                                                crossing.items()) or "none") + "\n")
        report.write(f"\ntargets: {json.dumps(targets)}\n")
    print((out / "patch.txt").read_text())
    print(f"derive: {len(used)} spare cells, {len(rerouted)} nets to route, targets {json.dumps(targets)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--changed", required=True, help="the registers that the equivalence run names, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        derive(arguments)
    except spare_islands.Unreadable as error:
        fail(str(error))


if __name__ == "__main__":
    main()
