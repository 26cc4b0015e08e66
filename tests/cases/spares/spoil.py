#!/usr/bin/env python3
"""Spoiled copies of the island list, the final DEF and the netlist for the spare-island checks."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import spare_islands  # noqa: E402


def stop(message):
    print(f"spoil: {message}")
    sys.exit(1)


def first_flop(islands):
    for island in islands["islands"]:
        for cell in island["cells"]:
            if cell["kind"] == "flop":
                return island, cell
    stop("the list has no spare flop")


# Island list
def drop_flop(arguments):
    islands = json.load(open(arguments.islands))
    island, cell = first_flop(islands)
    island["cells"].remove(cell)
    island["flops"] = [flop for flop in island.get("flops", []) if flop["name"] != cell["name"]]
    for tie in island["ties"]:
        tie["loads"] = [load for load in tie["loads"] if not load.startswith(cell["name"] + "/")]
    json.dump(islands, open(arguments.out, "w"), indent=1)
    return cell["name"]


# The island that alone covers some flop is moved 300 um away from it along x
def move_centre(arguments):
    islands = json.load(open(arguments.islands))
    macros = {}
    spare_islands.read_cell_lef(arguments.cell_lef, 1000, macros)
    layout = spare_islands.read_def(arguments.final)
    radius = islands["radius_um"]
    best = None
    for name, (master, x, y, orient) in layout.components.items():
        if not re.fullmatch(r"sg13g2_.*df.*", master) or name.startswith("spare_"):
            continue
        width, height = macros[master].size
        flop_x, flop_y = (x + width / 2) / 1000, (y + height / 2) / 1000
        near = sorted((abs(flop_x - island["centre"][0]) + abs(flop_y - island["centre"][1]), index)
                      for index, island in enumerate(islands["islands"]))
        if len(near) > 1 and near[0][0] <= radius < near[1][0]:
            if best is None or near[1][0] > best[0]:
                best = (near[1][0], near[0][1], flop_x, name)
    if best is None:
        stop("every flop has two islands within the radius, so no single move can spoil the distance")
    _, index, flop_x, flop = best
    island = islands["islands"][index]
    step = 300.0 if island["centre"][0] >= flop_x else -300.0
    island["centre"][0] += step
    json.dump(islands, open(arguments.out, "w"), indent=1)
    return f"{island['name']} {flop}"


# DEF
def net_statements(lines):
    """Index ranges of the statements of the NETS section."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    index = start + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield first, index
        index += 1


def header_pins(text):
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])


def edit_def(arguments, change):
    islands = json.load(open(arguments.islands))
    lines = open(arguments.final).read().split("\n")
    record = change(islands, lines)
    open(arguments.out, "w").write("\n".join(lines))
    return record


def functional_net(lines, routed=False):
    for first, last in net_statements(lines):
        name = lines[first].split()[1]
        if name.startswith("spare_") or "( PIN " in lines[first]:
            continue
        if routed and not any("+ ROUTED Metal" in lines[index] for index in range(first, last + 1)):
            continue
        return first, last, name
    stop("no functional net")


def remove_pin(lines, instance, pin):
    for first, last in net_statements(lines):
        for index in range(first, last + 1):
            if f"( {instance} {pin} )" in lines[index]:
                lines[index] = lines[index].replace(f" ( {instance} {pin} )", "")
                return lines[first].split()[1]
    stop(f"{instance}/{pin} is on no net")


def add_pin(lines, first, instance, pin):
    words = lines[first].split(" ")
    position = words.index("-") + 2
    lines[first] = " ".join(words[:position] + [f"( {instance} {pin} )"] + words[position:])


def move_input(arguments):
    def change(islands, lines):
        _, cell = first_flop(islands)
        tie = remove_pin(lines, cell["name"], "D")
        first, _, net = functional_net(lines)
        add_pin(lines, first, cell["name"], "D")
        return f"{cell['name']}/D {tie} {net}"
    return edit_def(arguments, change)


def join_output(arguments):
    def change(islands, lines):
        _, cell = first_flop(islands)
        first, _, net = functional_net(lines)
        add_pin(lines, first, cell["name"], "Q")
        return f"{cell['name']}/Q {net}"
    return edit_def(arguments, change)


# A vertical Metal2 segment of a held net through the middle of the first spare flop
def cross_footprint(arguments):
    def change(islands, lines):
        _, cell = first_flop(islands)
        x = round((cell["x"] + cell["width"] / 2) * 1000 / 480) * 480
        y0 = round(cell["y"] * 1000) - 2000
        y1 = round((cell["y"] + cell["height"]) * 1000) + 2000
        first, last, net = functional_net(lines, routed=True)
        for index in range(first, last + 1):
            if "+ ROUTED " in lines[index]:
                lines.insert(index + 1, f"      NEW Metal2 ( {x} {y0} ) ( * {y1} )")
                break
        return f"{cell['name']} {net}"
    return edit_def(arguments, change)


# A held net's Metal2 over the whole of the first used spare, so that no Via1 can land on its pins
def cover_pin(arguments):
    def change(islands, lines):
        cell = next((cell for island in islands["islands"] for cell in island["cells"] if "used" in cell), None)
        if cell is None:
            stop("the list has no used spare")
        x0, y0 = round(cell["x"] * 1000), round(cell["y"] * 1000)
        width, height = round(cell["width"] * 1000), round(cell["height"] * 1000)
        held = set(islands.get("eco3", {}).get("rerouted", []))
        for first, last in net_statements(lines):
            name = lines[first].split()[1]
            if name.startswith("spare_") or name in held or "( PIN " in lines[first]:
                continue
            for index in range(first, last + 1):
                if "+ ROUTED " in lines[index]:
                    lines.insert(index + 1, f"      NEW Metal2 ( {x0} {y0} ) RECT ( 0 0 {width} {height} )")
                    return f"{cell['name']} {name}"
        stop("no held routed net")
    return edit_def(arguments, change)


# The first spare flop goes between two flops of a chain: A/Q -> spare/SCD, spare/Q -> B/SCD
def splice_def(arguments):
    def change(islands, lines):
        _, cell = first_flop(islands)
        spare = cell["name"]
        link = None
        for first, last in net_statements(lines):
            pins = header_pins(" ".join(lines[first:last + 1]))
            drivers = [instance for instance, pin in pins if pin == "Q" and not instance.startswith("spare_")]
            loads = [instance for instance, pin in pins if pin == "SCD" and not instance.startswith("spare_")]
            if len(drivers) == 1 and len(loads) == 1:
                link = (first, last, drivers[0], loads[0])
                break
        if link is None:
            stop("no chain link in the DEF")
        first, last, driver, load = link
        remove_pin(lines, spare, "SCD")
        for index in range(first, last + 1):
            lines[index] = lines[index].replace(f"( {load} SCD )", f"( {spare} SCD )")
        count = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        lines[count] = f"NETS {int(lines[count].split()[1]) + 1} ;"
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
        lines.insert(end, f"    - splice_0 ( {spare} Q ) ( {load} SCD ) + USE SIGNAL ;")
        return f"{spare} {driver} {load}"
    return edit_def(arguments, change)


def splice_netlist(arguments):
    islands = json.load(open(arguments.islands))
    _, cell = first_flop(islands)
    spare = cell["name"]
    text = open(arguments.netlist).read()
    masters = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
    instances = {}
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
        if match[1] in masters:
            instances[match[2].strip()] = (match.start(3), match.end(3), match[3])
    q_nets = {}
    for name, (_, _, body) in instances.items():
        found = re.search(r"\.Q\(([^()]+)\)", body)
        if found and name != spare:
            q_nets[found[1]] = name
    for name, (start, end, body) in instances.items():
        found = re.search(r"\.SCD\(([^()]+)\)", body)
        if name != spare and not name.startswith("spare_") and found and found[1] in q_nets:
            load, net, load_span = name, found[1], (start, end)
            break
    else:
        stop("no chain link in the netlist")
    spare_start, spare_end, spare_body = instances[spare]
    spare_body = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({net})", spare_body)
    spare_body = re.sub(r",?\s*\.Q\(\s*\)", "", spare_body) + ",\n    .Q(splice_0)"
    load_body = instances[load][2].replace(f".SCD({net})", ".SCD(splice_0)")
    edits = sorted([(spare_start, spare_end, spare_body), (load_span[0], load_span[1], load_body)], reverse=True)
    for start, end, body in edits:
        text = text[:start] + body + text[end:]
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire splice_0;" + text[first_wire:]
    open(arguments.out, "w").write(text)
    return f"{spare} {q_nets[net]} {load}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=["drop-flop", "move-centre", "move-input", "join-output", "cross-footprint",
                                          "cover-pin", "splice-def", "splice-netlist"])
    parser.add_argument("--islands", required=True)
    parser.add_argument("--final", help="final DEF")
    parser.add_argument("--netlist")
    parser.add_argument("--cell-lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="file that names what was spoiled")
    arguments = parser.parse_args()
    spoil = {"drop-flop": drop_flop, "move-centre": move_centre, "move-input": move_input, "join-output": join_output,
             "cross-footprint": cross_footprint, "cover-pin": cover_pin, "splice-def": splice_def, "splice-netlist": splice_netlist}
    record = spoil[arguments.spoil](arguments)
    with open(arguments.record, "w") as out:
        out.write(record + "\n")
    print(f"{arguments.spoil}: {record}")


if __name__ == "__main__":
    main()
