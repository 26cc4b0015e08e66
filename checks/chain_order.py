#!/usr/bin/env python3
"""Scan chain order of a metal-only release against its start, traced in both routed netlists."""

import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path

SCAN_PREFIX = "sg13g2_sdf"
# Cells that a chain may pass between two flops, with their input and output pins
PASSING = (("sg13g2_buf_", "A", "X"), ("sg13g2_dlygate", "A", "X"), ("sg13g2_inv_", "A", "Y"))
SCAN_IN = "scan_in[{}]"
SCAN_OUT = "scan_out[{}]"
SCAN_OUT_PORT = re.compile(r"scan_out\[(\d+)\]$")
SHOWN = 3

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<number>\d+(?:\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)?)
  | (?P<mark>[().,;=#{}:])
""", re.X | re.S)


class Unreadable(Exception):
    pass


# Netlist
class Netlist:
    """Instances of a flat netlist, pin to net, with the nets that assignments join."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.spans = {}
        self.ports = {}
        self.aliases = {}
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        self.parse()
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((instance, pin))

    def tokens(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                yield kind, match.group(kind), match.start(), match.end()
        if position != len(self.text):
            line = self.text.count("\n", 0, position) + 1
            raise Unreadable(f"{self.path}: line {line}: unreadable text '{self.text[position:position + 40]}'")

    def statements(self):
        statement = []
        for token in self.tokens():
            if not statement and token[:2] == ("name", "endmodule"):
                yield [token]
                continue
            statement.append(token)
            if token[:2] == ("mark", ";"):
                yield statement
                statement = []
        if statement:
            raise Unreadable(f"{self.path}: the file ends inside a statement")

    def parse(self):
        modules = 0
        for statement in self.statements():
            head = statement[0][1]
            if statement[0][0] == "name" and head in ("module", "endmodule"):
                modules += head == "module"
            elif statement[0][0] == "name" and head in ("input", "output", "inout"):
                self.declare(statement)
            elif statement[0][0] == "name" and head == "wire":
                continue
            elif statement[0][0] == "name" and head == "assign":
                self.assign(statement)
            else:
                self.instance(statement)
        if modules != 1:
            raise Unreadable(f"{self.path}: {modules} modules, a flat netlist has one")
        if not self.instances:
            raise Unreadable(f"{self.path}: no instances")
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.canonical(net)

    def where(self, statement):
        return f"{self.path}: line {self.text.count(chr(10), 0, statement[0][2]) + 1}"

    def declare(self, statement):
        words = [value for kind, value, *_ in statement]
        if len(words) < 3 or words[-1] != ";":
            raise Unreadable(f"{self.where(statement)}: unparsed declaration")
        width = 1
        names = words[1:-1]
        if statement[1][0] == "select":
            bounds = [int(value) for value in re.findall(r"\d+", words[1])]
            width = abs(bounds[0] - bounds[-1]) + 1
            names = words[2:-1]
        for name in names[::2]:
            self.ports[name] = (words[0], width)

    def net(self, tokens, index):
        """A net at tokens[index]: its name with any bit select, and the index after it."""
        kind, value = tokens[index][:2]
        if kind in ("name", "escaped"):
            if index + 1 < len(tokens) and tokens[index + 1][0] == "select":
                return value + re.sub(r"\s+", "", tokens[index + 1][1]), index + 2
            return value, index + 1
        if kind == "number":
            return "'" + value, index + 1
        return None, index

    def assign(self, statement):
        left, index = self.net(statement, 1)
        if left is None or statement[index][1] != "=":
            raise Unreadable(f"{self.where(statement)}: unparsed assignment")
        right, index = self.net(statement, index + 1)
        if right is None or index != len(statement) - 1:
            raise Unreadable(f"{self.where(statement)}: unparsed assignment")
        self.join(left, right)

    def canonical(self, net):
        if net is None:
            return None
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def join(self, left, right):
        left, right = self.canonical(left), self.canonical(right)
        if left != right:
            self.aliases[max(left, right)] = min(left, right)

    def instance(self, statement):
        kinds = [kind for kind, *_ in statement]
        values = [value for _, value, *_ in statement]
        if len(statement) < 5 or kinds[0] != "name" or kinds[1] not in ("name", "escaped") or values[2] != "(":
            raise Unreadable(f"{self.where(statement)}: unparsed statement '{' '.join(values[:6])}'")
        master, name = values[0], values[1]
        pins = {}
        index = 3
        while values[index] != ")":
            if values[index] != "." or kinds[index + 1] != "name" or values[index + 2] != "(":
                raise Unreadable(f"{self.where(statement)}: unparsed connection of {name}")
            pin = values[index + 1]
            index += 3
            # A bus pin of a macro takes a concatenation, most significant bit first
            if values[index] == "{":
                bits = []
                while values[index] in ("{", ","):
                    net, index = self.net(statement, index + 1)
                    bits.append(net)
                if values[index] != "}" or None in bits:
                    raise Unreadable(f"{self.where(statement)}: unparsed concatenation on {name}/{pin}")
                connections = [(f"{pin}[{len(bits) - 1 - bit}]", net) for bit, net in enumerate(bits)]
                index += 1
            else:
                net, index = self.net(statement, index)
                connections = [(pin, net)]
            if values[index] != ")":
                raise Unreadable(f"{self.where(statement)}: unparsed net on {name}/{pin}")
            for pin, net in connections:
                if pin in pins:
                    raise Unreadable(f"{self.where(statement)}: {name}/{pin} connected twice")
                pins[pin] = net
            index += 1
            if values[index] == ",":
                index += 1
        if values[index + 1:] != [";"]:
            raise Unreadable(f"{self.where(statement)}: unparsed end of {name}")
        if name in self.instances:
            raise Unreadable(f"{self.where(statement)}: instance {name} is defined twice")
        self.instances[name] = (master, pins)
        self.spans[name] = (statement[0][2], statement[-1][3])

    def passing(self, instance, pin):
        """The output net of a cell that a chain passes from this input pin, or None."""
        master, pins = self.instances[instance]
        for prefix, input_pin, output_pin in PASSING:
            if master.startswith(prefix) and pin == input_pin:
                if output_pin not in pins:
                    raise Unreadable(f"{instance} ({master}) has no {output_pin}")
                return pins[output_pin]
        return None


# Chains
def reach(netlist, net):
    """Scan flops whose SCD a net feeds through buffers, delay cells and inverters, and the
    scan-out ports it reaches."""
    flops, ports = [], []
    queue, seen = deque([net]), {net}
    while queue:
        net = queue.popleft()
        match = SCAN_OUT_PORT.match(net)
        if match:
            ports.append(int(match.group(1)))
        for instance, pin in netlist.loads.get(net, ()):
            master = netlist.instances[instance][0]
            if pin == "SCD" and master.startswith(SCAN_PREFIX):
                flops.append(instance)
                continue
            following = netlist.passing(instance, pin)
            if following is not None and following not in seen:
                seen.add(following)
                queue.append(following)
    return flops, ports


def trace(netlist, index):
    """The flops of chain index from scan_in to scan_out, and the problems met on the way."""
    net = netlist.canonical(SCAN_IN.format(index))
    order, problems = [], []
    seen = set()
    while True:
        flops, ports = reach(netlist, net)
        where = order[-1] if order else SCAN_IN.format(index)
        if len(flops) > 1:
            problems.append(f"chain {index}: {where} feeds {len(flops)} scan inputs ({', '.join(flops[:4])})")
            break
        if not flops:
            if ports != [index]:
                reached = ", ".join(SCAN_OUT.format(port) for port in ports) or "no scan-out port"
                problems.append(f"chain {index}: {where} reaches {reached}, not {SCAN_OUT.format(index)} alone")
            break
        if ports:
            problems.append(f"chain {index}: {where} feeds {flops[0]} and scan-out ports {ports} as well")
        flop = flops[0]
        if flop in seen:
            problems.append(f"chain {index} reaches {flop} twice")
            break
        seen.add(flop)
        order.append(flop)
        net = netlist.instances[flop][1].get("Q")
        if net is None:
            problems.append(f"chain {index}: {flop}/Q is open")
            break
    return order, problems


def chains_of(netlist, count):
    declared = netlist.ports.get("scan_in"), netlist.ports.get("scan_out")
    if declared != (("input", count), ("output", count)):
        raise Unreadable(f"{netlist.path}: scan_in and scan_out are {declared[0]} and {declared[1]}, "
                         f"not input and output of {count} bits")
    chains, problems = {}, []
    for index in range(count):
        chains[index], found = trace(netlist, index)
        problems.extend(found)
    return chains, problems


# Order
def moved_order(start, moved, after):
    order = [flop for flop in start if flop != moved]
    order.insert(order.index(after) + 1, moved)
    return order


def differences(found, expected):
    return [position for position in range(max(len(found), len(expected)))
            if position >= len(found) or position >= len(expected) or found[position] != expected[position]]


def at(order, position):
    return order[position] if position < len(order) else "the chain's end"


def show(order, position, marks):
    """Lines of the chain around a position, counted from 1 at scan_in."""
    lines = []
    for place in range(max(0, position - SHOWN), min(len(order), position + SHOWN + 1)):
        mark = marks.get(order[place], "")
        lines.append(f"    {place + 1:5d}  {order[place]}" + (f"  ({mark})" if mark else ""))
    return lines


def read_move(arguments):
    move = None
    if arguments.patch:
        try:
            patch = json.loads(Path(arguments.patch).read_text())
            keys = [key for key in patch if re.fullmatch(r"chain_\d+", key)]
            if len(keys) != 1:
                raise Unreadable(f"{arguments.patch}: {len(keys)} chain_N entries, not one")
            entry = patch[keys[0]]
            move = (int(keys[0].split("_")[1]), entry["second_stage"], entry["first_stage"])
        except OSError as error:
            raise Unreadable(f"patch: {error}")
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{arguments.patch}: no chain move ({type(error).__name__} {error})")
    given = (arguments.chain, arguments.moved, arguments.after)
    if any(value is not None for value in given):
        if any(value is None for value in given):
            raise Unreadable("--chain, --moved and --after go together")
        if move and move != given:
            raise Unreadable(f"the patch moves {move[1]} after {move[2]} on chain {move[0]}, "
                             f"the options {given[1]} after {given[2]} on chain {given[0]}")
        move = given
    if move is None:
        raise Unreadable("no move given: --patch, or --chain, --moved and --after")
    return move


def compare(arguments):
    if arguments.unchanged:
        if any(value is not None for value in (arguments.patch, arguments.chain, arguments.moved, arguments.after)):
            raise Unreadable("--unchanged takes no move")
        chain, moved, after = None, None, None
    else:
        chain, moved, after = read_move(arguments)
    start = Netlist(arguments.start)
    eco = Netlist(arguments.eco)
    before, before_problems = chains_of(start, arguments.chains)
    now, now_problems = chains_of(eco, arguments.chains)
    print(f"start {arguments.start}: {len(start.instances)} instances, "
          f"{sum(len(order) for order in before.values())} flops on {len(before)} chains")
    print(f"ECO {arguments.eco}: {len(eco.instances)} instances, "
          f"{sum(len(order) for order in now.values())} flops on {len(now)} chains")
    print(f"move: {moved} after {after} on chain {chain}" if chain is not None else "move: none, every chain as the start")

    failures = []
    for label, problems in (("start", before_problems), ("ECO", now_problems)):
        for problem in problems:
            failures.append(f"the {label} netlist's {problem}")
    if chain is not None and chain not in before:
        failures.append(f"chain {chain} is not among the {arguments.chains} chains")

    # The move's own chain before the change
    expected = dict(before)
    if chain in before:
        order = before[chain]
        missing = [flop for flop in (moved, after) if flop not in order]
        if missing:
            failures.append(f"{' and '.join(missing)} not on chain {chain} of the start")
        elif order.index(moved) == order.index(after) + 1:
            failures.append(f"{moved} already follows {after} on chain {chain} of the start, so there is nothing to move")
        else:
            expected[chain] = moved_order(order, moved, after)
            place = order.index(moved)
            neighbours = f"between {at(order, place - 1) if place else SCAN_IN.format(chain)} and {at(order, place + 1)}"
            print(f"chain {chain} of the start: {moved} at {place + 1} {neighbours}, {after} at {order.index(after) + 1}")

    print(f"{'chain':>5}  {'start':>6}  {'ECO':>6}  order")
    for index in sorted(before):
        found = now.get(index, [])
        wrong = differences(found, expected[index])
        verdict = "as the start" if index != chain else f"{moved} after {after}"
        print(f"{index:5d}  {len(before[index]):6d}  {len(found):6d}  {verdict if not wrong else 'differs'}")
        if len(found) != len(before[index]):
            failures.append(f"chain {index} has {len(found)} flops in the ECO netlist, {len(before[index])} in the start")
        if wrong:
            first = wrong[0]
            rule = "the start's order" if index != chain or expected[index] is before[index] else \
                f"the start's order with {moved} moved after {after}"
            failures.append(f"chain {index}: {len(wrong)} positions differ from {rule}, first at {first + 1}: "
                            f"{at(found, first)} where {at(expected[index], first)} was expected")

    if chain is not None and chain in now and moved in now[chain]:
        order = now[chain]
        place = order.index(moved)
        print(f"chain {chain} of the ECO around {moved}, counted from {SCAN_IN.format(chain)}:")
        for line in show(order, place, {moved: "moved", after: "ahead of it"}):
            print(line)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("chain order: FAIL")
        return 1
    if chain is None:
        print(f"PASS {len(before)} chains of the same length, each in the start's order")
    else:
        print(f"PASS {len(before)} chains of the same length, chain {chain} with {moved} now right after {after}, "
              f"the others in the start's order")
    print("chain order: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--eco", required=True, help="routed netlist of the metal-only release")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains")
    parser.add_argument("--patch", help="patch description whose chain_N entry names the move")
    parser.add_argument("--chain", type=int, help="chain that holds the move")
    parser.add_argument("--moved", help="flop that the change moves on its chain")
    parser.add_argument("--after", help="flop that the moved one must follow")
    parser.add_argument("--unchanged", action="store_true", help="no move: every chain keeps the start's order")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (Unreadable, IndexError, KeyError) as error:
        print(f"FAIL cannot check: {error}")
        print("chain order: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
