#!/usr/bin/env python3
"""Spoiled copies of release 2.1's final DEF and netlist for its island and chain-order checks, and
release 2.0's netlist with the patch's chain moves, which must pass."""

import argparse
import importlib.util
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "checks"))
import chain_order  # noqa: E402

# Release 2.0's DEF edits, loaded by path because the generators are all named spoil.py
_spec = importlib.util.spec_from_file_location("rev2_spoil", os.path.join(HERE, "..", "rev2", "spoil.py"))
rev2_spoil = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(rev2_spoil)

SIMPLE = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])?$")


def stop(message):
    print(f"spoil: {message}")
    sys.exit(1)


# Islands
# The first tied input of the first unused gate, by name, in an island that holds a used spare
# leaves its tie for a net of its own
def untie(arguments):
    islands = json.load(open(arguments.islands))
    lines = open(arguments.final).read().split("\n")
    for island in islands["islands"]:
        if not any("used" in cell for cell in island["cells"]):
            continue
        for cell in sorted(island["cells"], key=lambda cell: cell["name"]):
            pins = islands["tied_inputs"].get(cell["master"], [])
            if cell["kind"] != "gate" or "used" in cell or not pins:
                continue
            name, pin = cell["name"], pins[0]
            tie = rev2_spoil.remove_pin(lines, name, pin)
            rev2_spoil.add_net(lines, "eco4_spoil_untied", name, pin)
            with open(arguments.out, "w") as out:
                out.write("\n".join(lines))
            return f"{name}/{pin} {tie} {island['name']}"
    stop("no unused gate in an island with a used spare")


# Netlist edits
def verilog_name(net):
    return net if SIMPLE.match(net) else f"\\{net} "


def connect(netlist, edits, instance, pin, net):
    """Queue the change of instance/pin to net, as (start, end, text) in the netlist's text."""
    start, end = netlist.spans[instance]
    statement = netlist.text[start:end]
    found = list(re.finditer(r"\.%s\s*\(\s*(?:\\\S+\s|[^()\s]*)\s*\)" % re.escape(pin), statement))
    if len(found) != 1:
        stop(f"{instance}/{pin} appears {len(found)} times in its statement")
    edits.append((start + found[0].start(), start + found[0].end(), f".{pin}({verilog_name(net)})"))


def write(netlist, edits, path):
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as out:
        out.write(text)


def load(arguments):
    try:
        netlist = chain_order.Netlist(arguments.netlist)
        chains, problems = chain_order.chains_of(netlist, arguments.chains)
    except chain_order.Unreadable as error:
        stop(str(error))
    if problems:
        stop(f"the netlist's chains are broken already: {problems[0]}")
    return netlist, chains


def pins_of(netlist, instance):
    return netlist.instances[instance][1]


# Two flops of a chain, a quarter and a half along it and clear of the names to keep, trade places:
# each takes the other's scan input and scan output nets
def swap(arguments):
    netlist, chains = load(arguments)
    order = chains[arguments.chain]
    keep = set(arguments.keep)
    near = {place + step for place, flop in enumerate(order) if flop in keep for step in (-1, 0, 1)}
    places = []
    for place in range(len(order) // 4, len(order)):
        if place not in near and all(abs(place - other) > 1 for other in places):
            if not places or place >= len(order) // 2:
                places.append(place)
        if len(places) == 2:
            break
    if len(places) != 2:
        stop(f"chain {arguments.chain} has no two flops clear of {', '.join(sorted(keep))}")
    first, second = (order[place] for place in places)
    edits = []
    for pin in ("SCD", "Q"):
        connect(netlist, edits, first, pin, pins_of(netlist, second)[pin])
        connect(netlist, edits, second, pin, pins_of(netlist, first)[pin])
    write(netlist, edits, arguments.out)
    check = chain_order.Netlist(arguments.out)
    spoiled, problems = chain_order.trace(check, arguments.chain)
    if problems or spoiled[places[0]] != second or spoiled[places[1]] != first:
        stop(f"the swap of {first} and {second} did not trade their places on chain {arguments.chain}")
    return f"{arguments.chain} {places[0] + 1} {places[1] + 1} {first} {second}"


# The flop half along a chain leaves it: the flop behind takes its scan input net, and its own SCD
# goes to a new net that nothing drives
def shorten(arguments):
    netlist, chains = load(arguments)
    order = chains[arguments.chain]
    place = len(order) // 2
    flop, behind = order[place], order[place + 1]
    edits = []
    connect(netlist, edits, behind, "SCD", pins_of(netlist, flop)["SCD"])
    connect(netlist, edits, flop, "SCD", "eco4_spoil_open")
    write(netlist, edits, arguments.out)
    check = chain_order.Netlist(arguments.out)
    spoiled, problems = chain_order.trace(check, arguments.chain)
    if problems or len(spoiled) != len(order) - 1 or flop in spoiled:
        stop(f"{flop} did not leave chain {arguments.chain}")
    return f"{arguments.chain} {len(order)} {len(spoiled)} {place + 1} {flop}"


# The patch's scan input moves applied to a copy of the start's netlist, as the ECO should have them
def moves(arguments):
    netlist, _ = load(arguments)
    patch = json.load(open(arguments.patch))
    edits = []
    for gate in patch["gates"]:
        for pin, net in gate["pins"].items():
            if pin == "SCD":
                connect(netlist, edits, gate["spare"], pin, net)
    for instance, pin, _, net in patch["moves"]:
        if pin == "SCD":
            connect(netlist, edits, instance, pin, net)
    if not edits:
        stop("the patch moves no SCD")
    write(netlist, edits, arguments.out)
    return f"{len(edits)} scan inputs moved"


SPOILS = {"untie": untie, "swap": swap, "shorten": shorten, "moves": moves}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=sorted(SPOILS))
    parser.add_argument("--islands", help="island list, for untie")
    parser.add_argument("--final", help="final DEF, for untie")
    parser.add_argument("--netlist", help="routed netlist, for the chain spoils")
    parser.add_argument("--chains", type=int, default=8, help="number of scan chains")
    parser.add_argument("--chain", type=int, default=7, help="chain to spoil")
    parser.add_argument("--keep", nargs="*", default=[], help="flops that the swap leaves alone, with their neighbours")
    parser.add_argument("--patch", help="patch description, for moves")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="file that names what was spoiled")
    arguments = parser.parse_args()
    needed = {"untie": ("islands", "final"), "moves": ("netlist", "patch")}.get(arguments.spoil, ("netlist",))
    missing = [f"--{name}" for name in needed if getattr(arguments, name) is None]
    if missing:
        stop(f"{arguments.spoil} needs {' and '.join(missing)}")
    try:
        record = SPOILS[arguments.spoil](arguments)
    except (OSError, ValueError, KeyError) as error:
        stop(f"{arguments.spoil}: {type(error).__name__} {error}")
    with open(arguments.record, "w") as out:
        out.write(record + "\n")
    print(f"{arguments.spoil}: {record}")


if __name__ == "__main__":
    main()
