#!/usr/bin/env python3
# Cells and standard-cell area by unit, from the synthesized netlist and the final layout

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

GENERATOR = "flow/unit_area.py"
UPDATE_TARGET = "make unit-area-update"

# Units of the synthesized netlist. A name belongs to the row of its longest matching prefix,
# taken a whole name component at a time.
UNITS = [
    ("warp stepper", ["u_warp_front.u_warp_stepper"]),
    ("frame sequencer", ["u_warp_front.u_frame_sequencer"]),
    ("row divider", ["u_warp_front.u_frame_sequencer.u_row_divider"]),
    ("warp divider", ["u_warp_front.u_warp_divide"]),
    ("line cache logic", ["u_warp_front.u_tile_fetch", "u_warp_front.u_line_cache"]),
    ("interpolator", ["u_warp_front.u_bilinear_interp"]),
    ("warp front, shared", ["u_warp_front"]),
    ("pixel join", ["u_pixel_join"]),
    ("statistics", ["u_block_stats"]),
    ("statistics divider", ["u_block_stats.u_divider"]),
    ("guided filter", ["u_guided_filter"]),
    ("filter divider", ["u_guided_filter.u_divider"]),
    ("pixel delay", ["u_pixel_delay"]),
    ("blend", ["u_blend"]),
    ("register file", ["u_ahb_regs"]),
    ("register crossing", ["u_config_sync"]),
    ("reset and top level", ["u_reset_sync"]),
]
TOP_ROW = "reset and top level"
SHARED_ROW = "shared by several units"

MACROS = [
    ("line cache banks", ["u_warp_front.u_line_cache"]),
    ("statistics and weight memories", ["u_guided_filter"]),
    ("pixel delay memories", ["u_pixel_delay"]),
]

# Cells that the layout adds, as the flow names them. The first rule that fits a cell takes it.
LAYOUT_ROWS = [
    ("fill", r"FILLER_.*", r".*", "``FILLER_*``"),
    ("antenna diodes", r"ANTENNA_\d+", r".*", "``ANTENNA_*``"),
    ("tie cells", r".*", r"sg13g2_tie(lo|hi)", "tie cells of any name"),
    ("clock tree", r"clkbuf_.*|clk_trunk_\d+|clk_root|.*\.u_macro_clock\d+", r".*",
     "``clkbuf_*``, ``clk_trunk_*``, ``clk_root``, the SRAMs' own ``*.u_macro_clock*``"),
    ("port buffers", r"input\d+|output\d+|scan_in_buffer_\d+|scan_out_buffer_\d+", r".*",
     "``input*``, ``output*``, ``scan_in_buffer_*``, ``scan_out_buffer_*``"),
    ("timing repair buffers", r"rebuffer\d+|fanout\d+|load_slew\d+|max_cap\d+", r".*",
     "``rebuffer*``, ``fanout*``, ``load_slew*``, ``max_cap*``"),
    ("logic remapped by repair", r"remap\d+", r".*", "``remap*``"),
    ("hold cells", r"hold\d+", r".*", "``hold*``"),
]

SYNTH_NAME = re.compile(r"_\d+_")


class UnitAreaError(Exception):
    pass


def fail(message):
    raise UnitAreaError(message)


def components(name):
    """Split a hierarchical name at dots outside brackets."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return tuple(parts)


def longest_prefix(path, prefixes):
    best = None
    for prefix in prefixes:
        if path[:len(prefix)] == prefix and (best is None or len(prefix) > len(best)):
            best = prefix
    return best


# Liberty: area and output pins of every cell

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}\n]*);?')


def read_liberty(path):
    if not Path(path).is_file():
        fail("no Liberty file %s" % path)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            stack.append(match.group(1))
            if match.group(1) == "cell":
                name = match.group(2).strip().strip('"')
                cell = cells[name] = {"area": None, "outputs": set(), "pins": set()}
                pin_name = None
            elif stack[-2:] == ["cell", "pin"] or stack[-2:] == ["cell", "bus"]:
                pin_name = match.group(2).strip().strip('"')
                cell["pins"].add(pin_name)
        elif match.group(0) == "}":
            if not stack:
                fail("%s: unbalanced braces" % path)
            stack.pop()
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if key == "area" and stack and stack[-1] == "cell":
                cell["area"] = Decimal(value)
            elif key == "direction" and len(stack) >= 2 and stack[-2] == "cell" and value == "output":
                cell["outputs"].add(pin_name)
    if stack:
        fail("%s: unbalanced braces" % path)
    if not cells:
        fail("%s: no cells" % path)
    return cells


# Synthesized netlist: one flat module, pins connected by name

INSTANCE_START = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
NET_ITEM = re.compile(r"\s*(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)\s*(?:,|$)")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\b.*;$")


def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def pin_nets(expression, where):
    inner = expression.strip()
    if inner.startswith("{") and inner.endswith("}"):
        inner = inner[1:-1].strip()
    # An escaped name ends at a space
    inner += " "
    nets = []
    position = 0
    while inner[position:].strip():
        match = NET_ITEM.match(inner, position)
        if not match:
            fail("%s: cannot read the connection %s" % (where, expression.strip()[:80]))
        if "'" not in match.group(1):
            nets.append(plain_name(match.group(1)))
        position = match.end()
    return nets


def read_netlist(path):
    if not Path(path).is_file():
        fail("no synthesized netlist %s" % path)
    instances = []
    modules = 0
    state = "outside"
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = "%s:%d" % (path, number)
            line = line.rstrip("\n")
            stripped = line.strip()
            if state == "ports":
                if stripped.endswith(");"):
                    state = "body"
                continue
            if state == "instance":
                if stripped == ");":
                    instances.append(current)
                    state = "body"
                    continue
                match = PIN_LINE.match(line)
                if not match:
                    fail("%s: cannot read the line: %s" % (where, stripped[:80]))
                current[2][match.group(1)] = pin_nets(match.group(2), where)
                continue
            comment = stripped.startswith("//") or (stripped.startswith("/*") and stripped.endswith("*/"))
            if not stripped or comment:
                continue
            if state == "outside":
                if stripped.startswith("module "):
                    modules += 1
                    state = "body" if stripped.endswith(");") else "ports"
                    continue
                fail("%s: cannot read the line: %s" % (where, stripped[:80]))
            if stripped == "endmodule":
                state = "outside"
                continue
            if DECLARATION.match(line):
                continue
            match = INSTANCE_START.match(line)
            if match:
                current = (match.group(1), plain_name(match.group(2)), {}, number)
                state = "instance"
                continue
            fail("%s: cannot read the line: %s" % (where, stripped[:80]))
    if state != "outside":
        fail("%s: ends inside a module" % path)
    if modules != 1:
        fail("%s: %d modules, where a flat netlist has one" % (path, modules))
    if not instances:
        fail("%s: no instances" % path)
    return instances


# Layout DEF: the COMPONENTS section

def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    if not Path(path).is_file():
        fail("no layout DEF %s" % path)
    components_declared = None
    cells = []
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if components_declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;$", stripped)
                if match:
                    components_declared = int(match.group(1))
                continue
            if stripped == "END COMPONENTS":
                if statement:
                    fail("%s:%d: unfinished component %s" % (path, number, " ".join(statement)[:80]))
                break
            if not stripped:
                continue
            tokens = stripped.split()
            if not statement and tokens[0] != "-":
                fail("%s:%d: cannot read the line: %s" % (path, number, stripped[:80]))
            if statement and tokens[0] not in ("+", ";"):
                fail("%s:%d: cannot read the line: %s" % (path, number, stripped[:80]))
            statement.extend(tokens)
            if statement[-1] == ";":
                if len(statement) < 4:
                    fail("%s:%d: cannot read the component %s" % (path, number, " ".join(statement)))
                cells.append((def_name(statement[1]), statement[2]))
                statement = []
        else:
            fail("%s: no COMPONENTS section" % path if components_declared is None
                 else "%s: COMPONENTS section has no end" % path)
    if len(cells) != components_declared:
        fail("%s: %d components read, %d declared" % (path, len(cells), components_declared))
    return cells


# Synthesized cells to units

def assign_units(instances, libraries, macro_masters):
    row_of_prefix = {}
    for row, prefixes in UNITS:
        for prefix in prefixes:
            row_of_prefix[components(prefix)] = row
    prefixes = list(row_of_prefix)

    anchors = {}
    unknown = []
    for index, (master, name, pins, line) in enumerate(instances):
        if master not in libraries:
            fail("%s: master %s is in no Liberty file" % (name, master))
        if not libraries[master]["outputs"]:
            fail("%s: master %s has no output pin in its Liberty file" % (name, master))
        for pin in pins:
            if pin not in libraries[master]["pins"]:
                fail("%s: master %s has no pin %s in its Liberty file" % (name, master, pin))
        if SYNTH_NAME.fullmatch(name):
            continue
        prefix = longest_prefix(components(name), prefixes)
        if prefix is None:
            unknown.append(name)
        anchors[index] = prefix
    if unknown:
        for name in unknown[:10]:
            print("FAIL synthesized instance %s falls in no unit" % name)
        fail("synthesized instances outside every unit: %d" % len(unknown))

    driver = {}
    loads = defaultdict(list)
    for index, (master, name, pins, line) in enumerate(instances):
        outputs = libraries[master]["outputs"]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    if net in driver:
                        fail("net %s has two drivers, %s and %s" % (net, instances[driver[net]][1], name))
                    driver[net] = index
                else:
                    loads[net].append(index)

    def output_nets(index):
        master, name, pins, line = instances[index]
        outputs = libraries[master]["outputs"]
        return [net for pin, nets in pins.items() if pin in outputs for net in nets]

    def input_nets(index):
        master, name, pins, line = instances[index]
        outputs = libraries[master]["outputs"]
        return [net for pin, nets in pins.items() if pin not in outputs for net in nets]

    def load_cells(index):
        return [load for net in output_nets(index) for load in loads.get(net, ())]

    # Prefixes that each synthesis-named cell reaches forward, through other such cells
    reach = {}
    for start in range(len(instances)):
        if start in anchors or start in reach:
            continue
        stack = [(start, iter(load_cells(start)), set())]
        visiting = {start}
        while stack:
            index, pending, found = stack[-1]
            for load in pending:
                if load in anchors:
                    found.add(anchors[load])
                elif load in reach:
                    found |= reach[load]
                elif load in visiting:
                    fail("combinational loop through %s" % instances[load][1])
                else:
                    visiting.add(load)
                    stack.append((load, iter(load_cells(load)), set()))
                    break
            else:
                stack.pop()
                visiting.discard(index)
                reach[index] = found
                if stack:
                    stack[-1][2].update(found)

    # Cells that reach no unit forward, such as port drivers, take what they read from
    def reached_backward(start):
        seen, queue, result = {start}, [start], set()
        while queue:
            index = queue.pop()
            for net in input_nets(index):
                source = driver.get(net)
                if source is None or source in seen:
                    continue
                if source in anchors:
                    result.add(anchors[source])
                else:
                    seen.add(source)
                    queue.append(source)
        return result

    rows = {}
    placed_by = Counter()
    for index, (master, name, pins, line) in enumerate(instances):
        if master in macro_masters:
            continue
        if index in anchors:
            rows[index] = row_of_prefix[anchors[index]]
            placed_by["name"] += 1
            continue
        reached = reach[index]
        how = "fan-out"
        if not reached:
            reached = reached_backward(index)
            how = "fan-in"
        reached_rows = {row_of_prefix[prefix] for prefix in reached}
        if not reached:
            rows[index] = TOP_ROW
            how = "none"
        elif len(reached_rows) == 1:
            rows[index] = reached_rows.pop()
        else:
            # The innermost module that holds every unit reached
            common = min(reached, key=len)
            for prefix in reached:
                length = 0
                while length < min(len(common), len(prefix)) and common[length] == prefix[length]:
                    length += 1
                common = common[:length]
            inner = longest_prefix(common, prefixes)
            rows[index] = row_of_prefix[inner] if inner else SHARED_ROW
            how += ", shared"
        placed_by[how] += 1
    return rows, placed_by


# Rows and checks

def macro_row(name):
    path = components(name)
    prefix = longest_prefix(path, [components(p) for row, prefixes in MACROS for p in prefixes])
    if prefix is None:
        return None
    for row, prefixes in MACROS:
        if prefix in [components(p) for p in prefixes]:
            return row


def layout_row(name, master):
    for row, name_rule, master_rule, text in LAYOUT_ROWS:
        if re.fullmatch(name_rule, name) and re.fullmatch(master_rule, master):
            return row
    return None


def cell_kind(master):
    for kind, pattern in (("buffers", r"sg13g2_buf_\d+"), ("inverters", r"sg13g2_inv_\d+"),
                          ("tie cells", r"sg13g2_tie(lo|hi)")):
        if re.fullmatch(pattern, master):
            return kind
    return "other cells"


def build(args):
    cell_libraries = {}
    for path in args.cell_liberty:
        cell_libraries.update(read_liberty(path))
    macro_libraries = {}
    for path in args.macro_liberty:
        macro_libraries.update(read_liberty(path))
    libraries = dict(cell_libraries)
    libraries.update(macro_libraries)
    macro_masters = set(macro_libraries)

    twins = args.scan_twins.split()
    if not twins or len(twins) % 2:
        fail("scan twins must come in pairs: %s" % args.scan_twins)
    twins = dict(zip(twins[0::2], twins[1::2]))
    for master in list(twins) + list(twins.values()):
        if cell_libraries.get(master, {}).get("area") is None:
            fail("scan twin %s has no area in the cell Liberty" % master)

    instances = read_netlist(args.synth)
    layout = read_def(args.layout)
    rows, placed_by = assign_units(instances, libraries, macro_masters)

    def area(master, where):
        value = libraries.get(master, {}).get("area")
        if value is None:
            fail("%s: master %s has no area in the Liberty files" % (where, master))
        return value

    errors = []
    unit_cells = Counter()
    unit_area = defaultdict(Decimal)
    macro_cells = Counter()
    macro_area = defaultdict(Decimal)
    synth = {}
    synth_area = Decimal(0)
    synth_macros = {}
    for index, (master, name, pins, line) in enumerate(instances):
        if name in synth:
            fail("synthesized instance %s appears twice" % name)
        synth[name] = master
        if master in macro_masters:
            row = macro_row(name)
            if row is None:
                errors.append("synthesized macro %s falls in no macro row" % name)
                continue
            synth_macros[name] = master
            continue
        synth_area += area(master, name)
        unit_cells[rows[index]] += 1
        unit_area[rows[index]] += area(master, name)

    # Layout against synthesis
    layout_names = set()
    scan_growth = Decimal(0)
    swapped = 0
    resize_area = Decimal(0)
    resized = 0
    added_cells = Counter()
    added_area = defaultdict(Decimal)
    layout_area = Decimal(0)
    layout_cells = 0
    fill_masters = Counter()
    for name, master in layout:
        if name in layout_names:
            fail("layout component %s appears twice" % name)
        layout_names.add(name)
        if master in macro_masters:
            row = macro_row(name)
            if row is None or synth_macros.get(name) != master:
                errors.append("layout macro %s (%s) is not a synthesized macro" % (name, master))
                continue
            macro_cells[row] += 1
            macro_area[row] += area(master, name)
            continue
        if name in synth:
            before = synth[name]
            if before in macro_masters:
                errors.append("%s is a macro in synthesis and %s in the layout" % (name, master))
                continue
            after = before
            if before in twins:
                after = twins[before]
                if master not in twins.values():
                    errors.append("flip-flop %s is %s in the layout, not a scan flip-flop" % (name, master))
                scan_growth += area(after, name) - area(before, name)
                swapped += 1
            if master != after:
                resized += 1
                resize_area += area(master, name) - area(after, name)
            layout_cells += 1
            layout_area += area(master, name)
            continue
        row = layout_row(name, master)
        if row is None:
            errors.append("layout cell %s (%s) falls in no row" % (name, master))
            continue
        added_cells[row] += 1
        if row == "fill":
            fill_masters[master] += 1
            continue
        added_area[row] += area(master, name)
        layout_cells += 1
        layout_area += area(master, name)

    removed = [name for name in synth if name not in layout_names]
    removed_kinds = Counter(cell_kind(synth[name]) for name in removed)
    removed_area = sum((area(synth[name], name) for name in removed if synth[name] not in macro_masters),
                       Decimal(0))
    for name in removed:
        if synth[name] in macro_masters:
            errors.append("macro %s is missing from the layout" % name)
    flops = sum(1 for name, master in synth.items() if master in twins)
    if swapped != flops:
        errors.append("%d flip-flops of the synthesized netlist have scan twins, %d were swapped"
                      % (flops, swapped))

    if errors:
        for message in errors[:20]:
            print("FAIL " + message)
        if len(errors) > 20:
            print("FAIL and %d more" % (len(errors) - 20))
        fail("cells outside every row or not reconciled: %d" % len(errors))

    # Reconcile counts and areas
    synth_cells = len(instances) - len(synth_macros)
    if sum(unit_cells.values()) != synth_cells or sum(unit_area.values()) != synth_area:
        fail("the unit rows hold %d cells, the netlist %d standard cells"
             % (sum(unit_cells.values()), synth_cells))
    added = sum(count for row, count in added_cells.items() if row != "fill")
    if synth_cells - len(removed) + added != layout_cells:
        fail("%d synthesized cells less %d removed and with %d added are not the %d in the layout"
             % (synth_cells, len(removed), added, layout_cells))
    if synth_area - removed_area + scan_growth + resize_area + sum(added_area.values()) != layout_area:
        fail("the layout rows do not add up to the area of the layout's cells")
    if layout_cells + added_cells["fill"] + sum(macro_cells.values()) != len(layout):
        fail("the rows hold %d layout cells, the DEF %d" % (
            layout_cells + added_cells["fill"] + sum(macro_cells.values()), len(layout)))
    if sum(macro_cells.values()) != len(synth_macros):
        fail("%d macros in synthesis, %d in the layout" % (len(synth_macros), sum(macro_cells.values())))

    return {
        "named_example": next(name for master, name, pins, line in instances if master in twins),
        "made_up_example": next(name for master, name, pins, line in instances
                                if SYNTH_NAME.fullmatch(name)),
        "unit_cells": unit_cells, "unit_area": unit_area, "placed_by": placed_by,
        "synth_cells": synth_cells, "synth_area": synth_area,
        "swapped": swapped, "scan_growth": scan_growth, "resized": resized, "resize_area": resize_area,
        "removed": len(removed), "removed_kinds": removed_kinds, "removed_area": removed_area,
        "added_cells": added_cells, "added_area": added_area, "fill_masters": fill_masters,
        "layout_cells": layout_cells, "layout_area": layout_area,
        "macro_cells": macro_cells, "macro_area": macro_area, "macro_masters": synth_macros,
    }


# Document

def number(value):
    return "{:,}".format(value)


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]

    def row(cells):
        parts = []
        for column, cell in enumerate(cells):
            cell = str(cell)
            parts.append(cell.rjust(widths[column]) if column >= 2 else cell.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    out.append(row(header))
    out.append(rule)
    for line in lines:
        out.append(row(line))
    out.append(rule)
    return "\n".join(out)


class Rounder:
    """Whole square micrometres whose rows add up to the rounded running total."""

    def __init__(self):
        self.exact = Decimal(0)
        self.shown = 0

    def add(self, value):
        self.exact += value
        total = int(self.exact.to_integral_value())
        step = total - self.shown
        self.shown = total
        return step

    def total(self):
        return self.shown


def write(figures, args, out):
    rounder = Rounder()
    inputs = [Path(path).name for path in [args.synth, args.layout] + args.cell_liberty + args.macro_liberty]
    lines = [
        ".. Generated by %s with %s, do not edit." % (GENERATOR, UPDATE_TARGET),
        ".. Inputs: the synthesized netlist %s, the layout %s," % (inputs[0], inputs[1]),
        ".. and the Liberty files %s." % ", ".join(inputs[2:]),
        "",
        "======================",
        "Cells and area by unit",
        "======================",
        "",
    ]
    placed = figures["placed_by"]
    named = placed["name"]
    synthesized = figures["synth_cells"]
    lines += wrap(
        "The synthesized netlist is flat. Its registers, clock gates and synchronizers keep their RTL "
        "names, such as ``%s``, and each of these %s cells is counted in the unit that its name "
        "starts with. The other %s cells have names that synthesis made up, such as ``%s``. We count "
        "each of them with the registers, clock gates and macros that its output reaches through "
        "other such cells, so that a unit holds the logic that computes its own registers. Logic that "
        "feeds several units goes to the innermost module that holds them all, or to the row "
        "\"shared by several units\" where that module is the top. A cell that reaches no register, "
        "such as a port driver, is counted with the registers it reads, and one that reads none "
        "either, such as a tie at a scan output, goes to the top level."
        % (figures["named_example"], number(named), number(synthesized - named), figures["made_up_example"]))
    lines.append("")
    lines += wrap(
        "Of these %s cells, %s were placed by their outputs (%s of them feed several units), %s by "
        "their inputs and %s by neither."
        % (number(synthesized - named), number(placed["fan-out"] + placed["fan-out, shared"]),
           number(placed["fan-out, shared"]), number(placed["fan-in"] + placed["fan-in, shared"]),
           number(placed["none"])))
    lines.append("")
    lines += wrap(
        "Areas are in um2 from the slow Liberty views, rounded to whole um2 so that every subtotal "
        "is the sum of the rows above it. Fill cells are counted, but their area is left out because "
        "they only fill the free space in the rows.")
    lines.append("")

    lines += ["Synthesized logic", "=================", ""]
    body = []
    for row, prefixes in UNITS + [(SHARED_ROW, [])]:
        if row == SHARED_ROW:
            where = "fan-out into more than one top unit"
        elif row == TOP_ROW:
            where = "``u_reset_sync``, top level"
        else:
            where = ", ".join("``%s``" % prefix for prefix in prefixes)
        body.append([row, where, number(figures["unit_cells"][row]),
                     number(rounder.add(figures["unit_area"][row]))])
    body.append(["synthesized standard cells", "", number(synthesized), number(rounder.total())])
    lines += [table(["unit", "instances", "cells", "area (um2)"], body), ""]

    lines += ["Layout", "======", ""]
    lines += wrap(
        "The layout keeps the synthesized cells under their names. It swaps the flip-flops for scan "
        "flip-flops, resizes cells in timing repair, removes synthesis buffers and rebuilds the "
        "buffer trees, and adds cells of its own. The rows below go from the synthesized total to the "
        "standard cells of the final layout. An added cell is known by its master if it is a tie, "
        "and otherwise by its name.")
    lines.append("")
    kinds = figures["removed_kinds"]
    removed_text = ", ".join("%s %s" % (number(kinds[kind]), kind)
                             for kind in ("buffers", "inverters", "tie cells", "other cells") if kinds[kind])
    body = [["synthesized standard cells", "", number(synthesized), number(rounder.total())]]
    body.append(["scan flip-flop swap", "%s flip-flops to their scan twins" % number(figures["swapped"]),
                 "0", number(rounder.add(figures["scan_growth"]))])
    body.append(["resized by repair", "%s cells of the synthesized netlist" % number(figures["resized"]),
                 "0", number(rounder.add(figures["resize_area"]))])
    body.append(["removed", removed_text or "none",
                 number(-figures["removed"]), number(rounder.add(-figures["removed_area"]))])
    for row, name_rule, master_rule, text in LAYOUT_ROWS:
        if row == "fill":
            continue
        body.append([row, text, number(figures["added_cells"][row]),
                     number(rounder.add(figures["added_area"][row]))])
    body.append(["standard cells in the layout", "", number(figures["layout_cells"]), number(rounder.total())])
    lines += [table(["change", "which cells", "count", "area (um2)"], body), ""]

    lines += ["Macros and the block", "====================", ""]
    body = [["standard cells in the layout", "", number(figures["layout_cells"]), number(rounder.total())]]
    for row, prefixes in MACROS:
        masters = sorted({master for name, master in figures["macro_masters"].items()
                          if macro_row(name) == row})
        body.append([row, ", ".join(masters), number(figures["macro_cells"][row]),
                     number(rounder.add(figures["macro_area"][row]))])
    total_cells = figures["layout_cells"] + sum(figures["macro_cells"].values())
    body.append(["block, without fill", "", number(total_cells), number(rounder.total())])
    lines += [table(["part", "master", "count", "area (um2)"], body), ""]

    fill = figures["fill_masters"]
    lines += wrap(
        "The layout also holds %s fill cells named ``FILLER_*`` (%s), whose area is not counted."
        % (number(sum(fill.values())),
           ", ".join("%s %s" % (number(count), master) for master, count in sorted(fill.items()))
           or "none"))
    lines.append("")
    text = "\n".join(lines)
    out.write_text(text)


def wrap(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells and area by unit")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="final layout DEF")
    parser.add_argument("--cell-liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--scan-twins", required=True, help="plain and scan flip-flop masters, in pairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        figures = build(args)
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        write(figures, args, out)
    except UnitAreaError as error:
        print("FAIL %s" % error)
        return 1
    print("unit area: %s standard cells in synthesis, %s in the layout, written to %s"
          % (number(figures["synth_cells"]), number(figures["layout_cells"]), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
