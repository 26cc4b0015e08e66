#!/usr/bin/env python3
"""Compares the wiring of the ECO layout with the start layout, net by net, outside the nets the ECO names."""

import argparse
import re
import sys
import time
from collections import deque
from pathlib import Path

POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
VIA = r"[A-Za-z_][^\s();]*(?: (?:N|S|E|W|FN|FS|FE|FW))?"
RECT = r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
NET_POINT = rf"(?:MASK \d+ )?{POINT}(?: (?:MASK \d+ )?{VIA})?(?: (?:MASK \d+ )?{RECT})?|VIRTUAL {POINT}"
NET_WIRE = re.compile(
    rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?(?: (?:{NET_POINT}))+ *;?")
SPECIAL_POINT = rf"{POINT}(?: {VIA}(?: DO \d+ BY \d+ STEP \d+ \d+)?)?"
SPECIAL_WIRE = re.compile(
    r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) \S+ \d+(?: \+ SHAPE \w+)?(?: \+ MASK \d+)?(?: \+ STYLE \d+)?"
    rf"(?: {SPECIAL_POINT})+ *;?")
WIRE_START = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ SHIELD", "NEW ")
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"}
SPECIAL_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ESCAPE = re.compile(r"\\(.)")

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_lgcp_", "sg13g2_slgcp_")


class LayoutError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


class Net:
    __slots__ = ("connections", "options", "wires")

    def __init__(self, connections, options, wires):
        self.connections = connections
        self.options = options
        self.wires = wires


def parse_header(text, options_allowed, number, errors):
    """Name, connections and options of a net's first statement, up to its wiring."""
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        errors.append("line %d: no net name in '%s'" % (number, text[:80]))
        return None, (), ()
    name = plain(tokens[1])
    connections = []
    options = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                close = len(tokens)
            inside = tokens[index + 1:close]
            if close == len(tokens) or not (len(inside) == 2 or inside[2:] == ["+", "SYNTHESIZED"]):
                errors.append("line %d: unparsed connection in net %s" % (number, name))
                return name, (), ()
            connections.append((plain(inside[0]), plain(inside[1])))
            index = close + 1
        elif token == "+" and index + 2 < len(tokens) and tokens[index + 1] in options_allowed:
            options.append((tokens[index + 1], tokens[index + 2]))
            index += 3
        elif token == ";" and index == len(tokens) - 1:
            index += 1
        else:
            errors.append("line %d: unparsed '%s' in net %s" % (number, " ".join(tokens[index:index + 3]), name))
            return name, (), ()
    return name, tuple(sorted(connections)), tuple(sorted(options))


def read_nets(lines, end, wire_pattern, options_allowed, errors):
    """Nets of one NETS or SPECIALNETS section, read up to its END line."""
    nets = {}
    header = None
    header_line = 0
    wires = None
    name = None
    wiring = ""
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text == end:
            if header is not None or wires is not None:
                errors.append("line %d: the section ends inside a net" % number)
            return nets
        if header is None and wires is None:
            if not text.startswith("- "):
                errors.append("line %d: unparsed '%s'" % (number, text[:80]))
                continue
            header = text
            header_line = number
        elif wires is None and not text.startswith(WIRE_START):
            header += " " + text
        else:
            if wires is None:
                name, connections, options = parse_header(header, options_allowed, header_line, errors)
                header = None
                wires = []
                wiring = "UNKNOWN"
                if text.startswith("NEW "):
                    errors.append("line %d: the wiring of net %s begins with NEW" % (number, name))
            if not wire_pattern.fullmatch(text):
                errors.append("line %d: unparsed wiring '%s' in net %s" % (number, text[:80], name))
            ended = text.endswith(";")
            if ended:
                text = text[:-1].rstrip()
            if text.startswith("NEW "):
                wires.append(wiring + text[3:])
            elif text.startswith("+ SHIELD "):
                head, shield, body = text[2:].split(" ", 2)
                wiring = head + " " + shield
                wires.append(wiring + " " + body)
            else:
                wiring, body = text[2:].split(" ", 1)
                wires.append(wiring + " " + body)
            if ended:
                if name in nets:
                    errors.append("line %d: net %s is defined twice" % (number, name))
                nets[name] = Net(connections, options, wires)
                wires = None
            continue
        if header is not None and header.endswith(";"):
            name, connections, options = parse_header(header, options_allowed, header_line, errors)
            if name in nets:
                errors.append("line %d: net %s is defined twice" % (number, name))
            nets[name] = Net(connections, options, [])
            header = None
    raise LayoutError("the file ends inside the section before '%s'" % end)


def read_layout(path, want_components):
    """Components, special nets and nets of a DEF file, with the lines that could not be read."""
    if not Path(path).is_file():
        raise LayoutError("no layout at %s" % path)
    errors = []
    found = {}
    components = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword == "COMPONENTS" and want_components:
                found["COMPONENTS"] = int(line.split()[1])
                for number, line in lines:
                    text = line.strip()
                    if text == "END COMPONENTS":
                        break
                    if text.startswith("- "):
                        fields = text.split(None, 3)
                        components[plain(fields[1])] = fields[2]
                else:
                    raise LayoutError("%s ends inside COMPONENTS" % path)
            elif keyword == "SPECIALNETS":
                found["SPECIALNETS"] = int(line.split()[1])
                found["special"] = read_nets(lines, "END SPECIALNETS", SPECIAL_WIRE, SPECIAL_OPTIONS, errors)
            elif keyword == "NETS":
                found["NETS"] = int(line.split()[1])
                found["nets"] = read_nets(lines, "END NETS", NET_WIRE, NET_OPTIONS, errors)
    wanted = ["SPECIALNETS", "NETS"] + (["COMPONENTS"] if want_components else [])
    missing = [section for section in wanted if section not in found]
    if missing:
        raise LayoutError("%s has no %s section" % (path, " or ".join(missing)))
    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special")):
        if len(found[key]) != found[section]:
            errors.append("%s declares %d %s and holds %d" % (path, found[section], section, len(found[key])))
    if want_components and len(components) != found["COMPONENTS"]:
        errors.append("%s declares %d COMPONENTS and holds %d" % (path, found["COMPONENTS"], len(components)))
    return components, found["special"], found["nets"], errors


def shapes(wires):
    """Wire segments, vias, patches and points of a net, each free of the order and split of the paths."""
    result = set()
    for wire in wires:
        tokens = wire.split()
        index = 0
        wiring = tokens[index]
        index += 1
        if wiring == "SHIELD":
            wiring += " " + tokens[index]
            index += 1
        layer = tokens[index]
        index += 1
        style = []
        if tokens[index].isdigit():
            style.append("WIDTH " + tokens[index])
            index += 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
            width = {"TAPER": 1, "TAPERRULE": 2, "STYLE": 2, "+": 3}[tokens[index]]
            style.append(" ".join(tokens[index:index + width]))
            index += width
        style = " ".join(style)
        previous = None
        mask = ""
        virtual = False
        drawn = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                start = index + 2 if virtual else index + 1
                close = tokens.index(")", start)
                values = tokens[start:close]
                index = close + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else None)
                if previous is not None and not virtual:
                    ends = sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0))
                    result.add(("wire", wiring, layer, style, mask, ends[0], ends[1]))
                    drawn = True
                previous = point
                mask = ""
            elif token == "RECT":
                result.add(("rect", wiring, layer, mask, previous[:2], tuple(int(v) for v in tokens[index + 2:index + 6])))
                index += 7
                drawn = True
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            else:
                orient = ""
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    orient += " " + " ".join(tokens[index:index + 7])
                    index += 7
                result.add(("via", wiring, layer, token, orient, mask, previous[:2]))
                # Segments after a via lie on its other layer, which only the via's definition gives
                layer = layer + ">" + token
                mask = ""
                drawn = True
        if not drawn:
            result.add(("point", wiring, layer, style, previous))
    return result


def net_difference(start, eco):
    """The parts in which two versions of a net differ, or an empty list."""
    if start is None:
        return ["new in the ECO layout"]
    if eco is None:
        return ["gone from the ECO layout"]
    parts = []
    if start.connections != eco.connections:
        before, after = set(start.connections), set(eco.connections)
        parts.append("connections (%d only in start, %d only in ECO)" % (len(before - after), len(after - before)))
    if start.options != eco.options:
        parts.append("options %s against %s" % (
            " ".join("+ %s %s" % option for option in start.options) or "none",
            " ".join("+ %s %s" % option for option in eco.options) or "none"))
    if start.wires != eco.wires and sorted(start.wires) != sorted(eco.wires):
        before, after = shapes(start.wires), shapes(eco.wires)
        if before != after:
            parts.append("wiring (%d shapes only in start, %d only in ECO)" % (len(before - after), len(after - before)))
    return parts


def clock_tree(components, nets, port):
    """Nets reached from a top port through buffers, inverters and clock gates."""
    pins = {}
    for name, net in nets.items():
        for instance, pin in net.connections:
            pins.setdefault(instance, {})[pin] = name
    start = [name for name, net in nets.items() if ("PIN", port) in net.connections]
    reached = set(start)
    queue = deque(start)
    while queue:
        for instance, pin in nets[queue.popleft()].connections:
            master = components.get(instance, "")
            output = None
            if master.startswith(BUFFERS) and pin == "A":
                output = "X"
            elif master.startswith(INVERTERS) and pin == "A":
                output = "Y"
            elif master.startswith(CLOCK_GATES) and pin == "CLK":
                output = "GCLK"
            following = pins.get(instance, {}).get(output)
            if following and following not in reached:
                reached.add(following)
                queue.append(following)
    return reached


def read_named(path):
    if not Path(path).is_file():
        raise LayoutError("no list of named nets at %s" % path)
    names = set()
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            names.add(text)
    if not names:
        raise LayoutError("the list of named nets %s is empty" % path)
    return names


def compare(arguments):
    began = time.monotonic()
    named = read_named(arguments.named)
    components, start_special, start_nets, start_errors = read_layout(arguments.start, True)
    _, eco_special, eco_nets, eco_errors = read_layout(arguments.eco, False)
    read_seconds = time.monotonic() - began

    failures = []
    for label, errors in (("start", start_errors), ("ECO", eco_errors)):
        if errors:
            failures.append("%d lines of the %s layout were not read" % (len(errors), label))
            for error in errors[:20]:
                print("UNPARSED %s %s" % (label, error))

    tree = clock_tree(components, start_nets, arguments.clock_port)
    if not tree:
        failures.append("no net reaches port %s in the start layout" % arguments.clock_port)

    special_differ = []
    for name in sorted(set(start_special) | set(eco_special)):
        parts = net_difference(start_special.get(name), eco_special.get(name))
        if parts:
            special_differ.append(name)
            print("DIFFER special net %s: %s" % (name, ", ".join(parts)))
    if special_differ:
        failures.append("%d special nets differ from the start" % len(special_differ))

    unknown = sorted(name for name in named if name not in start_nets and name not in eco_nets)
    if unknown:
        failures.append("%d named nets are in neither layout: %s" % (len(unknown), " ".join(unknown[:10])))

    unnamed_differ = []
    compared = 0
    for name in sorted(set(start_nets) | set(eco_nets)):
        if name in named:
            continue
        compared += 1
        parts = net_difference(start_nets.get(name), eco_nets.get(name))
        if parts:
            unnamed_differ.append((name, parts))

    named_differ = []
    named_new = named_gone = 0
    for name in sorted(named):
        parts = net_difference(start_nets.get(name), eco_nets.get(name))
        if parts:
            named_differ.append((name, parts))
            named_new += name in eco_nets and name not in start_nets
            named_gone += name in start_nets and name not in eco_nets

    tree_differ = [name for name, _ in unnamed_differ + named_differ if name in tree]
    if unnamed_differ:
        failures.append("%d nets that are not named differ from the start, %d of them on the %s tree" % (
            len(unnamed_differ), len([name for name, _ in unnamed_differ if name in tree]), arguments.clock_port))
        for name, parts in unnamed_differ[:20]:
            mark = " [%s tree]" % arguments.clock_port if name in tree else ""
            print("DIFFER %s: %s%s" % (name, ", ".join(parts), mark))
    named_tree = [name for name, _ in named_differ if name in tree]
    if named_tree:
        failures.append("%d named nets of the %s tree differ from the start: %s" % (
            len(named_tree), arguments.clock_port, " ".join(named_tree[:10])))

    figures = [
        ("start nets", len(start_nets)),
        ("ECO nets", len(eco_nets)),
        ("nets compared", compared),
        ("nets not named that differ", len(unnamed_differ)),
        ("named nets", len(named)),
        ("named nets that differ", len(named_differ)),
        ("named nets new", named_new),
        ("named nets gone", named_gone),
        ("%s tree nets" % arguments.clock_port, len(tree)),
        ("%s tree nets that differ" % arguments.clock_port, len(tree_differ)),
        ("special nets compared", len(set(start_special) | set(eco_special))),
        ("special nets that differ", len(special_differ)),
        ("unread lines", len(start_errors) + len(eco_errors)),
        ("seconds", round(time.monotonic() - began, 1)),
        ("verdict", "FAIL" if failures else "PASS"),
    ]
    width = max(len(label) for label, _ in figures)
    summary = "".join("%-*s  %s\n" % (width, label, value) for label, value in figures)
    if arguments.summary:
        Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.summary).write_text(summary)
    print(summary, end="")
    print("read in %.1f s" % read_seconds)
    for failure in failures:
        print("FAIL %s" % failure)
    if not failures:
        print("PASS %d nets not named hold the start's wiring, %d named nets differ" % (compared, len(named_differ)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--named", required=True, help="nets the ECO may reroute, one OpenDB name a line")
    parser.add_argument("--clock-port", default="clk", help="port whose tree must stay as it is")
    parser.add_argument("--summary", help="file for the figures")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (LayoutError, OSError, ValueError, IndexError, TypeError) as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
