#!/usr/bin/env python3
"""Arcs of the block's timing model against its own port timing at the same corner."""

import argparse
import bisect
import os
import re
import sys

# Tolerance
# Both sides time the same layout and parasitics with the same 5% derates. The model keeps the
# derates in setup and hold and leaves them out of clock to output for the chip to apply, and
# checks/liberty_arcs.tcl does the same. What is left is the model writer's own delay calculation
# and the straight-line reading of the clock-to-output tables between their load points. On run
# 007 the two differed by at most 6.3 ps (a short hold path at slow) and 0.2% (the AHB setup path
# at fast). A margin of 10 ps plus 0.5% covers that and stays far below the 5% of a derate counted
# twice or left out (about 120 ps on a clock to output at slow).
ABSOLUTE = 0.010
RELATIVE = 0.005

TOLERANCE_NOTE = """\
Tolerance: 10 ps plus 0.5% of the own value. The model and the own timing share the layout,
the parasitics and the 5% derates (kept in setup and hold, left out of clock to output for the
chip to apply). They differ only by the model writer's delay calculation and by the straight-line
reading of the clock-to-output tables between their load points. A derate counted twice or left
out would differ by 5%.
"""

ARCS = {
    "setup": ("setup_rising", None),
    "hold": ("hold_rising", None),
    "clock_to_output_max": ("rising_edge", False),
    "clock_to_output_min": ("rising_edge", True),
}


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        word = match[0]
        yield word[1:-1] if word.startswith('"') else word


def parse(path):
    with open(path) as source:
        words = list(tokens(source.read()))
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
            at += 1
            continue
        if at + 1 >= len(words):
            raise Unparsed(f"{path}: ends after {word}")
        if words[at + 1] == ":":
            end = words.index(";", at) if ";" in words[at:at + 64] else None
            if end is None:
                raise Unparsed(f"{path}: no semicolon after {word}")
            stack[-1].attributes[word] = " ".join(words[at + 2:end])
            at = end + 1
        elif words[at + 1] == "(":
            close = words.index(")", at)
            arguments = [value for value in words[at + 2:close] if value != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                at = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise Unparsed(f"{path}: unexpected {word} near {' '.join(words[at:at + 6])}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: unbalanced braces")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


# Straight-line reading of a table of one or two variables, as a timer reads it
def lookup(table, templates, point):
    template = templates.get(table.names[0]) if table.names else None
    values = numbers(table.attributes["values"][0])
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        source = table if key in table.attributes else template
        variable = template.attributes.get(f"variable_{index}") if template else None
        if source is None or key not in source.attributes:
            break
        if variable not in point:
            raise Unparsed(f"table variable {variable} has no value")
        axes.append((numbers(source.attributes[key][0]), point[variable]))
    if not axes:
        return values[0]

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        share = (value - axis[at]) / (axis[at + 1] - axis[at])
        return [(at, 1.0 - share), (at + 1, share)]

    columns = len(axes[1][0]) if len(axes) == 2 else 1
    total = 0.0
    for row, row_weight in weights(*axes[0]):
        for column, column_weight in (weights(*axes[1]) if len(axes) == 2 else [(0, 1.0)]):
            total += row_weight * column_weight * values[row * columns + column]
    return total


def model_value(cell, templates, port, arc, transition, clock, load):
    pins = [pin for bus in cell.find("bus") for pin in bus.find("pin", port)] + cell.find("pin", port)
    if len(pins) != 1:
        raise Unparsed(f"{len(pins)} pins named {port} in the model")
    pin = pins[0]
    timing_type, early = ARCS[arc]
    groups = [group for group in pin.find("timing") if group.attributes.get("related_pin") == clock
              and group.attributes.get("timing_type") == timing_type]
    if early is not None:
        # The writer puts the early times in the group with an sdf_cond
        groups = [group for group in groups if ("sdf_cond" in group.attributes) == early]
    if len(groups) != 1:
        raise Unparsed(f"{len(groups)} {timing_type} arcs from {clock}{' (early)' if early else ''}")
    if arc.startswith("clock_to_output"):
        kind = f"cell_{transition}"
        capacitance = pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance"))
        if capacitance is None:
            raise Unparsed("no pin capacitance")
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": float(capacitance) + load}
    else:
        kind = f"{transition}_constraint"
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    tables = groups[0].find(kind)
    if len(tables) != 1:
        raise Unparsed(f"{len(tables)} {kind} tables in the {timing_type} arc")
    return lookup(tables[0], templates, point)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--own", required=True, help="table written by checks/liberty_arcs.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--library", required=True, help="library name that the model must carry")
    parser.add_argument("--report", help="file to append the differences to")
    arguments = parser.parse_args()

    try:
        library = parse(arguments.lib)
        libraries = library.find("library")
        if len(libraries) != 1:
            raise Unparsed(f"{arguments.lib}: {len(libraries)} library groups")
        names = libraries[0].names
        cells = [cell for cell in libraries[0].find("cell")]
        if len(cells) != 1:
            raise Unparsed(f"{arguments.lib}: {len(cells)} cells")
        templates = {group.names[0]: group for group in libraries[0].find("lu_table_template")}
        with open(arguments.own) as source:
            own = [line.split() for line in source if line.strip() and not line.startswith("#")]
        if not own:
            raise Unparsed(f"{arguments.own}: no port timing")
    except (OSError, Unparsed, ValueError) as error:
        print(f"FAIL {arguments.corner}: {error}")
        return 1

    print(f"{arguments.corner}: {arguments.lib} against {arguments.own}, "
          f"tolerance {ABSOLUTE * 1000:g} ps + {RELATIVE * 100:g}%")
    rows = []
    failures = 0

    # Each grade's model has a name of its own, so that the chip can load both
    if names != [arguments.library]:
        print(f"FAIL {arguments.corner} library name: {' '.join(names) or 'none'}, expected {arguments.library}")
        failures += 1
    else:
        print(f"PASS {arguments.corner} library name: {arguments.library}")

    for fields in own:
        if len(fields) not in (5, 6) or fields[1] not in ARCS:
            print(f"FAIL {arguments.corner}: unparsed line: {' '.join(fields)}")
            failures += 1
            continue
        port, arc, transition, clock, value = fields[:5]
        value = float(value)
        load = float(fields[5]) if len(fields) == 6 else 0.0
        label = f"{port} {arc} {transition} ({clock})"
        try:
            model = model_value(cells[0], templates, port, arc, transition, clock, load)
        except (Unparsed, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {arguments.corner} {label}: {error}")
            failures += 1
            continue
        difference = model - value
        limit = ABSOLUTE + RELATIVE * abs(value)
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {arguments.corner} {label}: model {model:.5f}, own {value:.5f}, "
              f"difference {difference * 1000:+.2f} ps")
        rows.append((port, arc, transition, clock, model, value, difference))

    if arguments.report:
        new = not os.path.exists(arguments.report)
        with open(arguments.report, "a") as report:
            if new:
                report.write(f"Timing models of the block against its own timing on the routed layout, "
                             f"written by checks/liberty_arcs.py\n\n"
                             f"{TOLERANCE_NOTE}")
            worst = max(rows, key=lambda row: abs(row[6]), default=None)
            report.write(f"\n{arguments.corner}: {arguments.lib}, {len(rows)} arcs, {failures} over the tolerance")
            if worst:
                report.write(f", largest difference {worst[6] * 1000:+.2f} ps ({' '.join(worst[:3])})")
            report.write("\n")
            for port, arc, transition, clock, model, value, difference in rows:
                report.write(f"    {port:18} {arc:20} {transition:5} {clock:5} model {model:9.5f}  "
                             f"own {value:9.5f}  {difference * 1000:+8.2f} ps\n")

    print(f"handoff liberty {arguments.corner}: {failures} failed" if failures
          else f"handoff liberty {arguments.corner}: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
