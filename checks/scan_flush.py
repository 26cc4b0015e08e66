#!/usr/bin/env python3
"""Chain lengths for the scan flush harness, and the verdict on its log."""

import argparse
import json
import re
import sys

REPORT_HEADER = ["chain", "clock", "flops", "length", "last"]
REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)$")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) (PASS|FAIL)\b.*$", re.M)
VERDICT_LINE = re.compile(r"^SCAN FLUSH (PASS|FAIL)$", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(path, count):
    try:
        lines = [line.rstrip() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"chain report: {error}")
    if not lines or lines[0].split() != REPORT_HEADER:
        fail(f"{path}: no chain table header")
    chains = {}
    for line in lines[1:]:
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        index, clock, flops = int(match[1]), match[2], int(match[3])
        if index in chains:
            fail(f"{path}: chain {index} listed twice")
        chains[index] = (clock, flops)
    missing = sorted(set(range(count)) - set(chains))
    extra = sorted(set(chains) - set(range(count)))
    if missing or extra:
        fail(f"{path}: chains {missing} missing, {extra} unexpected, of {count}")
    return chains


# Every scan flop of the netlist must sit in some chain
def count_scan_flops(path, cells):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+\S", re.M)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist: {error}")
    return len(pattern.findall(text))


# Spare flops of the island list: off every chain, inputs tied low in their own island, outputs open
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def check_spares(netlist, path, cells):
    try:
        with open(path) as source:
            islands = json.load(source)
        tie_master, tie_pin = islands["tie_master"], islands["tie_pin"]
        spares = {}
        for island in islands["islands"]:
            ties = {tie["net"]: tie["driver"] for tie in island["ties"]}
            for cell in island["cells"]:
                if cell["master"] in cells:
                    spares[cell["name"]] = (island["name"], ties)
    except OSError as error:
        fail(f"island list: {error}")
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: not an island list ({error})")
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"netlist: {error}")
    instances = {}
    for match in INSTANCE.finditer(text):
        if match[1] in cells or match[1] == tie_master:
            instances[plain(match[2])] = (match[1], dict(CONNECTION.findall(match[3])))
    chain_drivers, chain_loads = {}, {}
    for name, (master, pins) in instances.items():
        if master in cells and name not in spares:
            if pins.get("Q"):
                chain_drivers[plain(pins["Q"])] = name
            if pins.get("SCD"):
                chain_loads[plain(pins["SCD"])] = name
    tie_driver = {plain(pins[tie_pin]): name for name, (master, pins) in instances.items()
                  if master == tie_master and pins.get(tie_pin)}
    problems = []
    for name, (island, ties) in sorted(spares.items()):
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
            continue
        master, pins = instances[name]
        scd = plain(pins.get("SCD", ""))
        q = plain(pins.get("Q", ""))
        if scd in chain_drivers:
            problems.append(f"{name} is on a chain: its SCD is driven by {chain_drivers[scd]}")
        if q in chain_loads:
            problems.append(f"{name} is on a chain: its Q feeds the SCD of {chain_loads[q]}")
        for pin in ("D", "SCD", "SCE", "CLK", "RESET_B"):
            net = plain(pins.get(pin, ""))
            if net not in ties or tie_driver.get(net) != ties[net]:
                problems.append(f"{name}/{pin} is on '{net}', not a tie net of {island}")
        for pin in ("Q", "Q_N"):
            if pins.get(pin):
                problems.append(f"{name}/{pin} is connected to {plain(pins[pin])}")
    return len(spares), problems


def prepare(arguments):
    chains = read_chains(arguments.chains, arguments.count)
    total = sum(flops for _, flops in chains.values())
    flops = count_scan_flops(arguments.netlist, arguments.scan_cells)
    for index, (clock, length) in sorted(chains.items()):
        print(f"chain {index} on {clock}: {length} flops")
    if arguments.spares:
        spares, problems = check_spares(arguments.netlist, arguments.spares, arguments.scan_cells)
        for problem in problems[:20]:
            print(f"spare flop {problem}")
        if problems:
            fail(f"{len(problems)} problems with the {spares} spare flops of {arguments.spares}")
        flops -= spares
        print(f"{total} flops in chains, {flops} scan flops in {arguments.netlist} besides {spares} spare flops off the chains")
        if flops != total:
            fail(f"the chains hold {total} flops, the netlist has {flops} scan flops besides the listed spares")
    else:
        print(f"{total} flops in chains, {flops} scan flops in {arguments.netlist}")
        if flops != total:
            fail(f"the chains hold {total} flops, the netlist has {flops} scan flops")
    with open(arguments.plusargs, "w") as out:
        for index, (_, length) in sorted(chains.items()):
            out.write(f"+chain_length_{index}={length}\n")


def verdict(arguments):
    chains = read_chains(arguments.chains, arguments.count)
    try:
        status = int(open(arguments.status).read().strip())
        log = open(arguments.log, errors="replace").read()
    except (OSError, ValueError) as error:
        fail(f"simulation result: {error}")
    results = {}
    for match in CHAIN_LINE.finditer(log):
        print(match[0])
        index = int(match[1])
        if index in results:
            fail(f"chain {index} reported twice")
        results[index] = match[2]
    verdicts = VERDICT_LINE.findall(log)
    problems = []
    if status == 124:
        problems.append("the simulation ran out of time")
    elif status != 0:
        problems.append(f"the simulation ended with status {status}")
    missing = sorted(set(chains) - set(results))
    if missing:
        problems.append(f"no result for chains {missing}")
    failed = sorted(index for index, result in results.items() if result != "PASS")
    if failed:
        problems.append(f"chains {failed} failed")
    if verdicts != ["PASS"]:
        problems.append(f"harness verdict {verdicts or 'missing'}")
    if problems:
        if not results:
            print("\n".join(log.splitlines()[-20:]))
        fail("; ".join(problems))
    print(f"scan flush: pass, {len(chains)} chains, {sum(flops for _, flops in chains.values())} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain table of the stitching step")
    parser.add_argument("--count", type=int, required=True, help="number of chains of the design")
    commands = parser.add_subparsers(dest="command", required=True)
    lengths = commands.add_parser("prepare", help="check the table against the netlist and write plusargs")
    lengths.add_argument("--netlist", required=True)
    lengths.add_argument("--scan-cells", nargs="+", required=True)
    lengths.add_argument("--plusargs", required=True)
    lengths.add_argument("--spares", help="island list whose spare flops stay off the chains")
    result = commands.add_parser("verdict", help="judge the harness log")
    result.add_argument("--log", required=True)
    result.add_argument("--status", required=True, help="file holding the simulator's exit status")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
