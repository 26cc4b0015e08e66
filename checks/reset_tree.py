#!/usr/bin/env python3
"""Reset trees of release 2.0 on the final layout."""

import argparse
import sys
from collections import Counter

from islands_rev2 import (CLOCK_PORTS, SPARE_PREFIX, UNITS, Netlist, Unreadable, clock_domain, is_buffer, is_tied,
                          read_header, reset_roots, through_buffers)
from spare_islands import read_cell_lef, read_def, read_tech_lef

SHOWN = 15
SYNCHRONIZER_DEPTH = 4


def walk_tree(netlist, root):
    """Nets below root through buffers, each with its level, and the buffers by master."""
    levels = {root: 0}
    buffers = Counter()
    queue = [root]
    while queue:
        net = queue.pop(0)
        for instance, pin in netlist.loads(net):
            master = netlist.master(instance)
            if not (is_buffer(master) and pin == "A"):
                continue
            buffers[master] += 1
            below = netlist.net_of.get((instance, "X"))
            if below is None:
                continue
            if below in levels:
                raise Unreadable(f"the tree below {root} reaches {below} twice")
            levels[below] = levels[net] + 1
            queue.append(below)
    return levels, buffers


def synchronizer(netlist, root, flops):
    """Flops ahead of the root: through the root driver's logic and the flops' D pins. These
    make the reset and cannot be reset by it."""
    found = set()
    nets = [root]
    for _ in range(SYNCHRONIZER_DEPTH):
        upper = []
        for net in nets:
            for instance, pin in netlist.drivers(net):
                if instance in flops:
                    found.add(instance)
                    inputs = ["D"]
                else:
                    inputs = [name for name, port in netlist.macros[netlist.master(instance)].pins.items()
                              if port.direction == "INPUT"]
                upper.extend(netlist.net_of[(instance, name)] for name in inputs if (instance, name) in netlist.net_of)
        nets = upper
    return found


def show(problems):
    for problem in problems[:SHOWN]:
        print(f"    {problem}")
    if len(problems) > SHOWN:
        print(f"    and {len(problems) - SHOWN} more")


def check(arguments):
    widths, spacing, tech_vias = read_tech_lef(arguments.tech_lef, UNITS)
    macros = {}
    for path in [arguments.cell_lef] + arguments.macro_lef:
        read_cell_lef(path, UNITS, macros)
    _, ports = read_header(arguments.final)
    layout = read_def(arguments.final, lambda *shape: None, (), widths, tech_vias, lambda name, pins: True)
    if not layout.connections:
        raise Unreadable(f"{arguments.final}: no NETS")
    netlist = Netlist(layout, macros, ports)
    flops = {name: clock_domain(netlist, name) for name, (master, *_) in layout.components.items()
             if "RESET_B" in macros[master].pins}
    roots, _ = reset_roots(netlist, flops)
    print(f"layout {arguments.final}: {len(layout.components)} components, {len(layout.connections)} nets, "
          f"{len(flops)} flops")

    trees = {domain: walk_tree(netlist, roots[domain]) for domain in CLOCK_PORTS}
    tree_of = {net: domain for domain in CLOCK_PORTS for net in trees[domain][0]}
    ahead = synchronizer(netlist, roots["clk"], flops)
    failures = 0

    # Reset flops of each domain under its own tree
    reached = {domain: Counter() for domain in CLOCK_PORTS}
    depth = {domain: (0, None) for domain in CLOCK_PORTS}
    off, untraced, exempt = [], [], []
    for name, domain in sorted(flops.items()):
        net = netlist.net_of.get((name, "RESET_B"))
        if net is None:
            off.append(f"{name}/RESET_B is on no net")
            continue
        if is_tied(netlist, net):
            continue
        stop = netlist.trace_up(net, through_buffers)[2]
        if domain is None:
            untraced.append(f"{name}: its CLK reaches no clock port, its RESET_B is on {net}")
            continue
        kind = "spare" if name.startswith(SPARE_PREFIX) else "functional"
        if tree_of.get(net) == domain:
            reached[domain][kind] += 1
            depth[domain] = max(depth[domain], (trees[domain][0][net], name))
        elif name in ahead and stop[0] == "port":
            exempt.append(f"{name} (reset by port {stop[1]})")
        else:
            where = f"the {tree_of[net]} tree" if net in tree_of else netlist.describe(stop)
            off.append(f"{name} ({domain}) has RESET_B on {net}, under {where}, not under {roots[domain]}")

    # Fanout of every net of the trees
    print(f"{'domain':8} {'root':24} {'depth':>5} {'fanout':>6}  {'largest at':28} {'functional':>10} {'spare':>5}  buffers")
    heavy = []
    for domain in CLOCK_PORTS:
        levels, buffers = trees[domain]
        loads = {net: len(netlist.loads(net)) for net in levels}
        widest = max(loads, key=lambda net: loads[net])
        heavy.extend(f"{net} ({domain}, level {levels[net]}) has {count} loads" for net, count in sorted(loads.items())
                     if count > arguments.fanout)
        masters = ", ".join(f"{count} {master}" for master, count in sorted(buffers.items()))
        print(f"{domain:8} {roots[domain]:24} {depth[domain][0]:5d} {loads[widest]:6d}  {widest:28} "
              f"{reached[domain]['functional']:10d} {reached[domain]['spare']:5d}  {masters or 'none'}")
    for domain in CLOCK_PORTS:
        print(f"deepest {domain} flop: {depth[domain][1]}, {depth[domain][0]} buffers below {roots[domain]}")

    if heavy:
        failures += 1
        print(f"FAIL reset tree nets with at most {arguments.fanout} loads: {len(heavy)} over")
        show(heavy)
    else:
        print(f"PASS reset tree nets with at most {arguments.fanout} loads: {sum(len(tree[0]) for tree in trees.values())} nets")
    problems = off + untraced
    total = sum(sum(counts.values()) for counts in reached.values())
    if problems:
        failures += 1
        print(f"FAIL reset flops under their own domain's tree: {len(problems)} not")
        show(problems)
    else:
        print(f"PASS reset flops under their own domain's tree: {total} flops")
    # The synchronizer that makes the core reset is reset from the port, ahead of the tree
    if exempt:
        print(f"     ahead of {roots['clk']}, its synchronizer: {', '.join(exempt)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--fanout", type=int, default=8, help="most loads of a tree net")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        print("reset tree: FAIL")
        sys.exit(1)
    except (KeyError, IndexError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL cannot check: {type(error).__name__} {error}")
        print("reset tree: FAIL")
        sys.exit(1)
    if failures:
        print(f"reset tree: FAIL ({failures} items)")
        sys.exit(1)
    print("reset tree: PASS")


if __name__ == "__main__":
    main()
