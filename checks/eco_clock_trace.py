#!/usr/bin/env python3
"""Traces the clock pin of each new flop to its port in the ECO layout's netlist and in the synthesized one."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)

# Output pins of the IHP standard cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_lgcp_", "sg13g2_slgcp_")
CLOCK_PIN = "CLK"
PUNCTUATION = set("()[]{},.;:=#")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.read(path)

    def read(self, path):
        if not Path(path).is_file():
            raise NetlistError("no netlist at %s" % path)
        text = COMMENT.sub(" ", Path(path).read_text())
        tokens = [escaped or word or number or mark for escaped, word, number, mark in TOKEN.findall(text)]
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules, the trace reads a flat netlist" % (path, len(modules)))
        index = tokens.index(";", modules[0]) + 1
        while index < len(tokens) and tokens[index] != "endmodule":
            index = self.statement(tokens, index)
        if index >= len(tokens):
            raise NetlistError("%s ends before endmodule" % path)

    def statement(self, tokens, index):
        keyword = tokens[index]
        end = tokens.index(";", index)
        if keyword in DECLARATIONS:
            if keyword == "input":
                self.declare_inputs(tokens[index + 1:end])
        elif keyword == "assign":
            equals = tokens.index("=", index)
            target = self.net(tokens[index + 1:equals])
            source = self.net(tokens[equals + 1:end])
            if target is None:
                raise NetlistError("unread assignment '%s'" % " ".join(tokens[index:end]))
            self.drivers.setdefault(target, []).append(("assign", source, None))
        else:
            end = self.instance(tokens, index)
        return end + 1

    def declare_inputs(self, tokens):
        low = high = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            if low is None:
                self.inputs.add(name)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.inputs.add("%s[%d]" % (name, bit))

    @staticmethod
    def net(tokens):
        """Name of a one-bit net, as OpenDB writes it, or None for any other expression."""
        if len(tokens) == 1 and not tokens[0].isdigit() and "'" not in tokens[0] and tokens[0] not in PUNCTUATION:
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
            return "%s[%s]" % (tokens[0], tokens[2])
        return None

    def instance(self, tokens, index):
        cell = tokens[index]
        index += 1
        if tokens[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
                if depth == 0:
                    break
        name = tokens[index]
        if tokens[index + 1] != "(":
            raise NetlistError("unread statement '%s'" % " ".join(tokens[index - 1:index + 4]))
        index += 2
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise NetlistError("instance %s connects by position" % name)
            pin = tokens[index + 1]
            start = index + 3
            depth = 1
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
            pins[pin] = self.net(tokens[start:index - 1])
        if tokens[index + 1] != ";":
            raise NetlistError("instance %s does not end with ';'" % name)
        if name in self.cells:
            raise NetlistError("instance %s appears twice" % name)
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS and cell.startswith("sg13g2_"):
                self.drivers.setdefault(net, []).append(("cell", name, pin))
        return index + 1

    def trace(self, flop):
        """Port, inversions and clock gates, port side first, from a flop's clock pin."""
        if flop not in self.cells:
            raise NetlistError("no flop %s in %s" % (flop, self.path))
        net = self.pins[flop].get(CLOCK_PIN)
        if net is None:
            raise NetlistError("flop %s has no net on %s in %s" % (flop, CLOCK_PIN, self.path))
        inversions = 0
        gates = []
        cells = 0
        seen = set()
        while net not in self.inputs:
            if net in seen:
                raise NetlistError("the clock of %s loops at net %s" % (flop, net))
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise NetlistError("net %s on the clock of %s has %d drivers in %s" % (net, flop, len(drivers), self.path))
            kind, name, pin = drivers[0]
            if kind == "assign":
                if name is None:
                    raise NetlistError("net %s on the clock of %s is assigned an expression" % (net, flop))
                net = name
                continue
            cell = self.cells[name]
            if cell.startswith(BUFFERS) and pin == "X":
                net = self.pins[name].get("A")
            elif cell.startswith(INVERTERS) and pin == "Y":
                net = self.pins[name].get("A")
                inversions += 1
            elif cell.startswith(CLOCK_GATES) and pin == "GCLK":
                net = self.pins[name].get("CLK")
                gates.append(name)
            else:
                raise NetlistError("the clock of %s leaves through %s (%s) pin %s" % (flop, name, cell, pin))
            cells += 1
            if net is None:
                raise NetlistError("%s on the clock of %s has no net on its input" % (name, flop))
        return net, inversions % 2, gates[::-1], cells


def describe(trace):
    port, inverted, gates, cells = trace
    return "port %s %s, gates %s, %d cells" % (port, "inverted" if inverted else "true", " ".join(gates) or "none", cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--flops", required=True, help="new flops, one OpenDB instance name a line")
    parser.add_argument("--port", help="port that every new flop must reach")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.flops).is_file():
            raise NetlistError("no list of new flops at %s" % arguments.flops)
        flops = [line.strip() for line in Path(arguments.flops).read_text().splitlines()]
        flops = [flop for flop in flops if flop and not flop.startswith("#")]
        if not flops:
            raise NetlistError("the list of new flops %s is empty" % arguments.flops)
        layout = Netlist(arguments.netlist)
        synth = Netlist(arguments.synth)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        return 1

    failures = 0
    for flop in flops:
        traces = {}
        for label, netlist in (("layout", layout), ("synthesis", synth)):
            try:
                traces[label] = netlist.trace(flop)
                print("TRACE %s %s: %s" % (flop, label, describe(traces[label])))
            except NetlistError as error:
                print("FAIL %s" % error)
        if len(traces) < 2:
            failures += 1
            continue
        (layout_port, layout_inverted, layout_gates, _), (synth_port, synth_inverted, synth_gates, _) = \
            traces["layout"], traces["synthesis"]
        reasons = []
        if layout_port != synth_port:
            reasons.append("ports differ, layout %s against synthesis %s" % (layout_port, synth_port))
        if arguments.port and layout_port != arguments.port:
            reasons.append("the layout reaches %s, not %s" % (layout_port, arguments.port))
        if layout_inverted != synth_inverted:
            reasons.append("polarity differs, layout %s against synthesis %s" % (
                "inverted" if layout_inverted else "true", "inverted" if synth_inverted else "true"))
        if layout_gates != synth_gates:
            reasons.append("clock gates differ, layout %s against synthesis %s" % (
                " ".join(layout_gates) or "none", " ".join(synth_gates) or "none"))
        if reasons:
            failures += 1
            print("FAIL %s: %s" % (flop, "; ".join(reasons)))
        else:
            print("PASS %s on %s" % (flop, describe(traces["layout"])))
    print("%d new flops traced, %d fail" % (len(flops), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
