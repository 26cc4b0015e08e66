#!/usr/bin/env python3
"""Spare-cell islands against the final layout: list, ties, footprints and pin access.

Spares that a metal-only change uses carry their pins' nets in the list ("used"). Their other
inputs stay tied and their other outputs open, and their pins must be reachable past held
Metal1, Via1 and Metal2. With --planned, only that access is judged, on the layout before the
change, with the nets that the change routes again taken as free."""

import argparse
import fnmatch
import json
import sys
from collections import defaultdict

FLOP_PATTERN = "sg13g2_*df*"
NORTH_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SPARE_PREFIX = "spare_"
BUCKET = 20000
SHOWN = 15


class Unreadable(Exception):
    pass


# Results
PENDING_NAME = "spare_islands"


class Report:
    """Items that fail count against the check, unless the pending list has a row for their key:
    those are printed as OPEN. A row whose item passes is a failure of its own."""

    def __init__(self, pending=None):
        self.failures = 0
        self.open = 0
        self.pending = pending or {}
        self.used = set()

    def item(self, name, problems, figure="", key=None):
        result = f"{name}: {figure}" if figure else name
        if key in self.pending:
            self.used.add(key)
            if not problems:
                self.failures += 1
                print(f"FAIL {result}: the pending row {key} stands, but nothing fails under it")
                return
            self.open += 1
            print(f"OPEN {result}: {len(problems)}, listed as {key}: {self.pending[key]}")
            for problem in problems[:SHOWN]:
                print(f"    {problem}")
            if len(problems) > SHOWN:
                print(f"    and {len(problems) - SHOWN} more")
            return
        if problems:
            self.failures += 1
            print(f"FAIL {result}" if figure else f"FAIL {result}: {len(problems)}")
            for problem in problems[:SHOWN]:
                print(f"    {problem}")
            if len(problems) > SHOWN:
                print(f"    and {len(problems) - SHOWN} more")
        else:
            print(f"PASS {result}")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


def lef_words(path):
    try:
        with open(path) as source:
            for number, raw in enumerate(source, 1):
                line = raw.split("#", 1)[0].strip()
                if line:
                    yield number, line.replace(";", " ; ").split()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


# The kit's tech LEF defines its fixed vias inside the cut layers' sections, and spells the
# keyword "Via", so blocks are tracked by their END names.
def read_tech_lef(path, dbu):
    layers = {}
    vias = {}
    stack = []
    table = False
    for number, words in lef_words(path):
        key = words[0].upper()
        try:
            if key == "END":
                if len(words) > 1 and stack and words[1] == stack[-1][1]:
                    stack.pop()
                table = False
                continue
            top = stack[-1] if stack else None
            if key == "LAYER" and ";" not in words and (top is None):
                stack.append(("layer", words[1]))
                layers[words[1]] = {"type": None, "width": None, "spacing": []}
            elif key in ("VIA", "VIARULE") and ";" not in words:
                stack.append((key.lower(), words[1]))
                if key == "VIA":
                    vias[words[1]] = {"shapes": [], "layer": None}
            elif top and top[0] == "layer":
                layer = layers[top[1]]
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "WIDTH" and table:
                    layer["spacing"].append(float(words[2]))
                elif key == "WIDTH":
                    layer["width"] = round(float(words[1]) * dbu)
                elif key == "SPACING":
                    layer["spacing"].append(float(words[1]))
                elif key == "SPACINGTABLE":
                    table = True
                elif key != "PARALLELRUNLENGTH":
                    table = False
            elif top and top[0] == "via":
                via = vias[top[1]]
                if key == "LAYER":
                    via["layer"] = words[1]
                elif key == "RECT":
                    x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
                    via["shapes"].append((via["layer"], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed line '{' '.join(words)}'")
    for name in ("Metal1", "Metal2"):
        if name not in layers or layers[name]["width"] is None or not layers[name]["spacing"]:
            raise Unreadable(f"{path}: no width or spacing for {name}")
    spacing = {name: round(min(layer["spacing"]) * dbu) for name, layer in layers.items() if layer["spacing"]}
    widths = {name: layer["width"] for name, layer in layers.items() if layer["width"] is not None}
    return widths, spacing, {name: via["shapes"] for name, via in vias.items()}


def read_cell_lef(path, dbu, macros):
    macro = pin = None
    in_port = in_obs = False
    layer = None
    for number, words in lef_words(path):
        key = words[0].upper()
        try:
            if macro is None:
                if key == "MACRO" and ";" not in words:
                    macro = Macro(words[1])
                continue
            if key == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif pin is not None and words[1] == pin.name:
                    pin = None
                elif words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
                continue
            if key == "SIZE":
                macro.size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "PIN" and pin is None and not in_obs:
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif key == "OBS":
                in_obs = True
            elif pin is not None and key == "DIRECTION":
                pin.direction = words[1].upper()
            elif pin is not None and key == "USE":
                pin.use = words[1].upper()
            elif pin is not None and key == "PORT":
                in_port = True
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key == "RECT":
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
                pin.rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed line '{' '.join(words)}'")
    if macro is not None:
        raise Unreadable(f"{path}: MACRO {macro.name} is not closed")


# DEF
def place_rect(rect, origin, orient, size):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    raise Unreadable(f"orientation {orient} is not handled")


def via_rect(rect, orient):
    x0, y0, x1, y1 = rect
    if orient in (None, "N"):
        return rect
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "E":
        return (y0, -x1, y1, -x0)
    if orient == "W":
        return (-y1, x0, -y0, x1)
    if orient == "FE":
        return (y0, x0, y1, x1)
    if orient == "FW":
        return (-y1, -x1, -y0, -x0)
    raise Unreadable(f"via orientation {orient}")


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# The list may give orientations in the database's names
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def def_statements(source, end):
    """Statements of a DEF section, joined over lines, up to END <section>."""
    text = []
    for line in source:
        stripped = line.strip()
        if not text and stripped.startswith("END " + end):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"no END {end}")


def generated_via(words):
    params = {}
    rects = []
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key in ("VIARULE", "PATTERN"):
            index += 3
        elif key == "LAYERS":
            params[key] = words[index + 2:index + 5]
            index += 5
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            params[key] = [int(value) for value in words[index + 2:index + 4]]
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            params[key] = [int(value) for value in words[index + 2:index + 6]]
            index += 6
        elif key in ("RECT", "POLYGON"):
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            raise ValueError(key)
    if rects:
        return rects
    bottom, _, top = params["LAYERS"]
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    rows, columns = params.get("ROWCOL", [1, 1])
    origin_x, origin_y = params.get("ORIGIN", [0, 0])
    bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
    offsets = params.get("OFFSET", [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                          (top, top_x, top_y, offsets[2], offsets[3])):
        shapes.append((layer, (round(origin_x + shift_x - half_x - enclose_x), round(origin_y + shift_y - half_y - enclose_y),
                               round(origin_x + shift_x + half_x + enclose_x), round(origin_y + shift_y + half_y + enclose_y))))
    return shapes


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.vias = {}
        self.rules = {}
        self.connections = {}
        self.routed = set()
        self.spare_nets = []


def read_def(path, wiring=None, wanted_layers=(), widths=None, tech_vias=None, keep_nets=None, placed=None):
    """Rows and components, and with wiring given, net connections and shapes on wanted_layers.

    placed(layout) is called once the components are read. wiring(net, layer, rect, special)
    receives every shape, and keep_nets(name, connections) says whether a net's connections are kept."""
    layout = Layout()
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "ROW":
                layout.rows.append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif key == "VIAS" and wiring:
                for statement in def_statements(source, "VIAS"):
                    parts = statement.replace("(", " ( ").replace(")", " ) ").split()
                    try:
                        layout.vias[parts[1]] = generated_via(parts[2:-1])
                    except (IndexError, KeyError, ValueError):
                        raise Unreadable(f"{path}: unparsed via '{statement[:120]}'")
            elif key == "NONDEFAULTRULES" and wiring:
                rule = None
                for statement in def_statements(source, "NONDEFAULTRULES"):
                    parts = statement.split()
                    if parts[0] == "-":
                        rule = layout.rules.setdefault(parts[1], {})
                    for index, word in enumerate(parts):
                        if word == "LAYER" and parts[index + 2] == "WIDTH":
                            layout.rules[parts[1]][parts[index + 1]] = int(parts[index + 3])
            elif key == "COMPONENTS":
                for statement in def_statements(source, "COMPONENTS"):
                    parts = statement.split()
                    try:
                        name, master = parts[1], parts[2]
                        status = None
                        for index, word in enumerate(parts):
                            if word in ("PLACED", "FIXED", "COVER") and parts[index + 1] == "(":
                                status = (word, int(parts[index + 2]), int(parts[index + 3]), parts[index + 5])
                                break
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}: unparsed component '{statement[:120]}'")
                    layout.components[name] = (master,) + (status[1:] if status else (None, None, None))
                if placed:
                    placed(layout)
                if not wiring:
                    return layout
            elif key in ("NETS", "SPECIALNETS") and wiring:
                special = key == "SPECIALNETS"
                for statement in def_statements(source, key):
                    try:
                        read_net(statement, layout, special, wiring, wanted_layers, widths, tech_vias, keep_nets)
                    except (IndexError, KeyError, ValueError) as error:
                        raise Unreadable(f"{path}: unparsed net '{statement[:160]}' ({error})")
    if layout.dbu is None:
        raise Unreadable(f"{path}: no UNITS")
    if not layout.components:
        raise Unreadable(f"{path}: no COMPONENTS")
    return layout


def read_net(statement, layout, special, wiring, wanted_layers, widths, tech_vias, keep_nets):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 3
        while words[index] != ")":
            index += 1
        index += 1
    if not special:
        if name.startswith(SPARE_PREFIX):
            layout.spare_nets.append(name)
        if keep_nets(name, connections):
            layout.connections[name] = connections
    rule = None
    for position in range(index, len(words) - 1):
        if words[position] == "NONDEFAULTRULE" and words[position - 1] == "+":
            rule = layout.rules.get(words[position + 1])
    length = len(words)
    while index < length:
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 2
            if words[index - 1] == "SHIELD":
                index += 1
            if not special:
                layout.routed.add(name)
            index = read_wiring(words, index, name, special, wiring, wanted_layers, widths, tech_vias, layout, rule)
        else:
            index += 1


def read_wiring(words, index, net, special, wiring, wanted_layers, widths, tech_vias, layout, rule):
    length = len(words)
    while index < length:
        layer = words[index]
        index += 1
        width = None
        if special:
            width = int(words[index])
            index += 1
        elif rule and layer in rule:
            width = rule[layer]
        else:
            width = widths.get(layer, 0)
        previous = None
        virtual = False
        while index < length:
            word = words[index]
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                point = (x, y, extension)
                if previous is not None and not virtual and layer in wanted_layers:
                    half = width // 2
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    if y0 == y1:
                        start, end = (previous, point) if previous[0] <= x else (point, previous)
                        rect = (x0 - start[2], y0 - half, x1 + end[2], y1 + half)
                    elif x0 == x1:
                        start, end = (previous, point) if previous[1] <= y else (point, previous)
                        rect = (x0 - half, y0 - start[2], x1 + half, y1 + end[2])
                    else:
                        rect = (x0 - half, y0 - half, x1 + half, y1 + half)
                    wiring(net, layer, rect, special)
                previous = point
                virtual = False
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(words[index + offset]) for offset in (2, 3, 4, 5))
                if layer in wanted_layers:
                    wiring(net, layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1), special)
                index += 7
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                width = widths.get(layer, 0)
                index += 1
            elif word == "NEW":
                index += 1
                break
            elif word in ("+", ";"):
                if word == "+" and words[index + 1] == "SHAPE":
                    index += 3
                    continue
                if word == "+" and words[index + 1] == "MASK":
                    index += 3
                    continue
                return index
            elif word == "DO":
                # Via arrays of power stripes: DO n BY m STEP dx dy
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                name, orient = last_via
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            place_via(net, name, orient, previous[0] + column * step_x, previous[1] + row * step_y,
                                      special, wiring, wanted_layers, tech_vias, layout)
                index += 7
            else:
                orient = None
                if index + 1 < length and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                last_via = (word, orient)
                place_via(net, word, orient, previous[0], previous[1], special, wiring, wanted_layers, tech_vias, layout)
                index += 2 if orient else 1
    return index


def place_via(net, name, orient, x, y, special, wiring, wanted_layers, tech_vias, layout):
    shapes = layout.vias.get(name)
    if shapes is None:
        shapes = tech_vias.get(name)
    if shapes is None:
        raise KeyError(f"via {name} is defined neither in the DEF nor in the tech LEF")
    for layer, rect in shapes:
        if layer in wanted_layers:
            x0, y0, x1, y1 = via_rect(rect, orient)
            wiring(net, layer, (x + x0, y + y0, x + x1, y + y1), special)


# Geometry
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def widen(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def subtract(rect, cutter):
    if not overlaps(rect, cutter):
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = []
    if cutter[1] > y0:
        pieces.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        pieces.append((x0, cutter[3], x1, y1))
    middle0, middle1 = max(y0, cutter[1]), min(y1, cutter[3])
    if cutter[0] > x0:
        pieces.append((x0, middle0, cutter[0], middle1))
    if cutter[2] < x1:
        pieces.append((cutter[2], middle0, x1, middle1))
    return pieces


def buckets_of(rect):
    for bucket_x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for bucket_y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            yield bucket_x, bucket_y


# Island list
def read_islands(path):
    try:
        with open(path) as source:
            islands = json.load(source)
        for key in ("radius_um", "contents", "tie_master", "tie_pin", "tie_max_loads", "islands"):
            islands[key]
        for island in islands["islands"]:
            island["name"], island["centre"], island["cells"], island["ties"]
            for cell in island["cells"]:
                cell["name"], cell["master"], cell["kind"], cell["x"], cell["y"], cell["orient"]
            for tie in island["ties"]:
                tie["net"], tie["driver"], tie["loads"]
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: not an island list ({error})")
    if not islands["islands"]:
        raise Unreadable(f"{path}: no islands")
    return islands


class Design:
    """What every step reads: the list, the libraries and the final layout."""

    def __init__(self, islands, macros):
        self.islands = islands
        self.macros = macros
        self.tie_master = islands["tie_master"]
        self.tie_pin = islands["tie_pin"]
        self.cells = {}
        self.island_of = {}
        self.tie_nets = defaultdict(set)
        for island in islands["islands"]:
            for cell in island["cells"]:
                if cell["name"] in self.island_of:
                    raise Unreadable(f"{cell['name']} is listed twice")
                self.island_of[cell["name"]] = island["name"]
                self.cells[cell["name"]] = cell
            for tie in island["ties"]:
                self.tie_nets[island["name"]].add(tie["net"])
        self.listed_nets = set().union(*self.tie_nets.values()) if self.tie_nets else set()
        self.used = {name: cell["used"] for name, cell in self.cells.items() if "used" in cell}
        self.rerouted = set(islands.get("eco3", {}).get("rerouted", []))
        self.footprints = []
        self.index = defaultdict(list)
        self.hits = defaultdict(list)

    def box(self, master, x, y, orient):
        width, height = self.macros[master].size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def is_tie(self, instance, pin):
        return instance in self.cells and self.cells[instance]["kind"] == "tie" and pin == self.tie_pin


def check_list(report, design, components, dbu):
    islands = design.islands
    expected = dict(islands["contents"])
    problems = []
    for island in islands["islands"]:
        counts = defaultdict(int)
        ties = 0
        for cell in island["cells"]:
            if cell["kind"] == "tie":
                ties += 1
                if cell["master"] != design.tie_master:
                    problems.append(f"{island['name']}: tie {cell['name']} is {cell['master']}")
            else:
                counts[cell["master"]] += 1
        if dict(counts) != expected:
            differ = {master: counts.get(master, 0) - expected.get(master, 0) for master in set(counts) | set(expected)
                      if counts.get(master, 0) != expected.get(master, 0)}
            problems.append(f"{island['name']}: contents differ by {differ}")
        if not ties:
            problems.append(f"{island['name']}: no tie cell")
    contents = ", ".join(f"{count} {master}" for master, count in expected.items())
    report.item(f"islands hold exactly {sum(expected.values())} spare cells each ({contents}) and their ties", problems)
    print(f"     {len(islands['islands'])} islands, {len(design.cells)} cells")

    problems = []
    for name, cell in design.cells.items():
        component = components.get(name)
        if not name.startswith(SPARE_PREFIX):
            problems.append(f"{name} is not named {SPARE_PREFIX}*")
        if component is None:
            problems.append(f"{name} is not in the DEF")
            continue
        master, x, y, orient = component
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        if master != cell["master"]:
            problems.append(f"{name} is {master} in the DEF, {cell['master']} in the list")
        if round(cell["x"] * dbu) != x or round(cell["y"] * dbu) != y or orient != DEF_ORIENT.get(cell["orient"], cell["orient"]):
            problems.append(f"{name} is at ({x / dbu:.3f}, {y / dbu:.3f}) {orient} in the DEF, "
                            f"({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']} in the list")
        if "width" in cell and master in design.macros and round(cell["width"] * dbu) != design.macros[master].size[0]:
            problems.append(f"{name} is {cell['width']} um wide in the list, {design.macros[master].size[0] / dbu} in the LEF")
    report.item("listed cells are in the DEF with their master, place and orientation", problems)

    unlisted = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in design.cells)
    report.item(f"{SPARE_PREFIX}* cells in the DEF that the list lacks", [f"{name} ({components[name][0]})" for name in unlisted])

    problems = []
    for island in islands["islands"]:
        points = []
        for cell in island["cells"]:
            component = components.get(cell["name"])
            if component is None or component[1] is None or component[0] not in design.macros:
                continue
            box = design.box(*component)
            points.append(((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
        listed = island["centre"]
        if points and len(points) == len(island["cells"]):
            mean = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            if abs(mean[0] - listed[0]) + abs(mean[1] - listed[1]) > 0.01:
                problems.append(f"{island['name']}: listed centre ({listed[0]:.2f}, {listed[1]:.2f}), "
                                f"its cells' mean ({mean[0]:.2f}, {mean[1]:.2f})")
    report.item("island centres are the mean of their cells' centres", problems)


# Distances use the listed centres, which the step above holds to the layout
def check_distances(report, design, components, dbu):
    islands = design.islands
    flops = []
    for name, (master, x, y, orient) in components.items():
        if fnmatch.fnmatchcase(master, FLOP_PATTERN) and not name.startswith(SPARE_PREFIX):
            if x is None or master not in design.macros:
                raise Unreadable(f"flop {name} ({master}) is not placed or not in the LEFs")
            box = design.box(master, x, y, orient)
            flops.append((name, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
    if not flops:
        raise Unreadable("no functional flops in the final DEF")
    centres = [(island["name"], island["centre"]) for island in islands["islands"]]
    distances = []
    for name, x, y in flops:
        distance, island = min((abs(x - centre[0]) + abs(y - centre[1]), island) for island, centre in centres)
        distances.append((distance, name, island, y))
    radius = float(islands["radius_um"])

    def judge(title, chosen, key):
        worst = max(chosen)
        over = sorted((entry for entry in chosen if entry[0] > radius), reverse=True)
        report.item(f"{title}, within {radius:g} um", [f"{name} is {distance:.1f} um from {island}"
                                                       for distance, name, island, _ in over],
                    f"{worst[0]:.1f} um ({worst[1]}, to {worst[2]}), {len(chosen)} flops", key)
        return worst

    largest = judge("largest distance from a functional flop to an island centre", distances,
                    f"{PENDING_NAME}:distance")

    # North channel, between the two rows of the two-port macros
    rows = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master == NORTH_MACRO:
            if master not in design.macros:
                raise Unreadable(f"{master} is in no LEF given")
            rows[y].append((name, design.box(master, x, y, orient)))
    if len(rows) != 2:
        raise Unreadable(f"{NORTH_MACRO} macros sit in {len(rows)} rows, expected two (N1 and N2)")
    lower, upper = (rows[key] for key in sorted(rows))
    bottom = max(box[3] for _, box in lower) / dbu
    top = min(box[1] for _, box in upper) / dbu
    print(f"north channel: y from {bottom:.3f} um (top of N2: {', '.join(sorted(name for name, _ in lower))}) "
          f"to {top:.3f} um (bottom of N1: {', '.join(sorted(name for name, _ in upper))})")
    channel = [entry for entry in distances if bottom < entry[3] < top]
    north = None
    if not channel:
        report.item("functional flops in the north channel", ["none has its centre between the rows"])
    else:
        north = judge("largest distance in the north channel", channel, f"{PENDING_NAME}:north_channel")

    summary = islands.get("summary", {})
    problems = []
    if "max_distance_um" in summary and abs(summary["max_distance_um"] - largest[0]) > 0.05:
        problems.append(f"the list gives {summary['max_distance_um']} um ({summary.get('max_distance_flop')}), "
                        f"the layout {largest[0]:.2f} um ({largest[1]})")
    if north and "north_channel_max_distance_um" in summary and abs(summary["north_channel_max_distance_um"] - north[0]) > 0.05:
        problems.append(f"the list gives {summary['north_channel_max_distance_um']} um in the north channel, "
                        f"the layout {north[0]:.2f} um")
    if "north_channel" in summary and any(abs(listed - derived) > 0.005 for listed, derived in zip(summary["north_channel"], (bottom, top))):
        problems.append(f"the list puts the north channel at {summary['north_channel']}, the layout at [{bottom:.3f}, {top:.3f}]")
    if "islands" in summary and summary["islands"] != len(islands["islands"]):
        problems.append(f"the list's summary counts {summary['islands']} islands, it holds {len(islands['islands'])}")
    report.item("the list's summary agrees with the layout", problems)


def check_sites(report, design, start, components, dbu, fill):
    rows = defaultdict(list)
    for name, x, y, orient, count, step in start.rows:
        rows[y].append((x, x + count * step, step, orient, name))

    def boxes(layout_components, skip_fill):
        found = defaultdict(list)
        for name, (master, x, y, orient) in layout_components.items():
            if x is None or master not in design.macros or (skip_fill and fnmatch.fnmatchcase(master, fill)):
                continue
            box = design.box(master, x, y, orient)
            for bucket in buckets_of(box):
                found[bucket].append((name, box))
        return found

    before = boxes(start.components, True)
    after = boxes(components, False)
    problems = []
    for name, box, _ in design.footprints:
        if name in start.components:
            problems.append(f"{name} is in the start layout already")
        master, x, y, orient = components[name]
        row = next((row for row in rows.get(y, []) if row[0] <= x and box[2] <= row[1]), None)
        if row is None:
            problems.append(f"{name} is on no row at ({x / dbu:.3f}, {y / dbu:.3f})")
        elif (x - row[0]) % row[2] or orient != row[3]:
            problems.append(f"{name} is off the sites of {row[4]} or not {row[3]}")
        taken = set()
        inner = (box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1)
        for bucket in buckets_of(box):
            for other, other_box in before.get(bucket, ()):
                if overlaps(inner, other_box):
                    taken.add(f"{other} of the start layout")
            for other, other_box in after.get(bucket, ()):
                if other != name and overlaps(inner, other_box):
                    taken.add(other)
        problems.extend(f"{name} overlaps {other}" for other in sorted(taken))
    report.item("island cells on legal sites that only fill cells held in the start layout", problems)


def check_ties(report, design, final):
    islands = design.islands
    cells, island_of, macros = design.cells, design.island_of, design.macros
    components = final.components
    pin_net = {}
    for net, connections in final.connections.items():
        for instance, pin in connections:
            if instance in cells:
                pin_net[(instance, pin)] = net
    listed_ties = {tie["net"]: tie for island in islands["islands"] for tie in island["ties"]}

    inputs, outputs, used = [], [], []
    tied = 0
    for name, cell in cells.items():
        master = components.get(name, (cell["master"],))[0]
        if cell["kind"] == "tie" or master not in macros:
            continue
        for pin in macros[master].pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin.name))
            if pin.name in design.used.get(name, {}):
                if net != design.used[name][pin.name]:
                    used.append(f"{name}/{pin.name} is on {net}, the list gives {design.used[name][pin.name]}")
                continue
            if pin.direction != "INPUT":
                if net is not None:
                    outputs.append(f"{name}/{pin.name} is on {net}")
                continue
            if net is None:
                inputs.append(f"{name}/{pin.name} is on no net")
                continue
            drivers = [instance for instance, driver_pin in final.connections[net] if design.is_tie(instance, driver_pin)]
            if len(drivers) != 1 or island_of[drivers[0]] != island_of[name]:
                inputs.append(f"{name}/{pin.name} is on {net}, which no tie of {island_of[name]} drives")
            else:
                tied += 1

    nets, listing = [], []
    tie_nets = set()
    for net, connections in final.connections.items():
        drivers = [(instance, pin) for instance, pin in connections if design.is_tie(instance, pin)]
        if not drivers and not net.startswith(SPARE_PREFIX):
            continue
        tie_nets.add(net)
        island = island_of[drivers[0][0]] if drivers else None
        loads = []
        for instance, pin in connections:
            if (instance, pin) in drivers:
                continue
            cell = cells.get(instance)
            master = components.get(instance, ("",))[0]
            direction = macros[master].pins[pin].direction if master in macros and pin in macros[master].pins else None
            if cell is None or cell["kind"] == "tie" or island_of[instance] != island or direction != "INPUT":
                nets.append(f"{net} reaches {instance}/{pin}, which is no spare input of {island}")
            else:
                loads.append(f"{instance}/{pin}")
        if len(drivers) != 1:
            nets.append(f"{net} has {len(drivers)} tie drivers")
        if len(loads) > islands["tie_max_loads"]:
            nets.append(f"{net} has {len(loads)} loads, over {islands['tie_max_loads']}")
        if not loads:
            nets.append(f"{net} has no loads")
        if net not in final.routed:
            nets.append(f"{net} has no wiring")
        if island and net not in design.tie_nets[island]:
            listing.append(f"{net} is not among the ties of {island} in the list")
        tie = listed_ties.get(net)
        if tie and drivers and (tie["driver"] != drivers[0][0] or sorted(tie["loads"]) != sorted(loads)):
            listing.append(f"{net}: the list gives {tie['driver']} to {len(tie['loads'])} loads, "
                           f"the DEF {drivers[0][0]} to {len(loads)}")
    listing.extend(f"{net} of the list is no tie net in the DEF" for net in sorted(design.listed_nets - tie_nets))
    nets.extend(f"{net} is named {SPARE_PREFIX}* but is no tie net" for net in final.spare_nets if net not in tie_nets)

    report.item(f"spare inputs on a tie net of their island ({design.tie_master} {design.tie_pin})", inputs)
    report.item(f"tie nets hold one tie and at most {islands['tie_max_loads']} spare inputs of its island, and are routed",
                nets)
    report.item("spare outputs open", outputs)
    if design.used:
        report.item(f"pins of the {len(design.used)} used spares on the nets that the list gives", used)
    report.item("the list's ties agree with the DEF", listing)
    print(f"     {len(tie_nets)} tie nets, {tied} tied inputs")
    return pin_net


def check_footprints(report, design, clearance, dbu):
    problems = []
    for number, (name, box, wide) in enumerate(design.footprints):
        # Tie nets are cut and routed again by any metal-only change, so only held nets count
        own = set(design.used.get(name, {}).values())
        crossing = sorted({f"{net} on {layer}" for net, layer, rect, special in design.hits.get(number, ())
                           if not special and net not in design.listed_nets and net not in own})
        problems.extend(f"{name}: {entry}" for entry in crossing)
    report.item(f"footprints widened by {clearance / dbu:.2f} um clear of held nets' Metal1, Via1 and Metal2",
                problems)


# A pin is reachable where some part of its Metal1 lies outside every other net's Metal1
# widened by the spacing. The widening is square at the corners, which is slightly pessimistic.
def check_access(report, design, components, pin_net, spacing, dbu):
    problems = []
    pins = 0
    for number, (name, box, wide) in enumerate(design.footprints):
        master, x, y, orient = components[name]
        macro = design.macros[master]
        metal1 = [(net, widen(rect, spacing)) for net, layer, rect, special in design.hits.get(number, ())
                  if layer == "Metal1"]
        for pin in macro.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            own = pin_net.get((name, pin.name))
            shapes = [place_rect(rect, (x, y), orient, macro.size) for layer, rect in pin.rects if layer == "Metal1"]
            if not shapes:
                problems.append(f"{name}/{pin.name} has no Metal1 shape in the LEF")
                continue
            pins += 1
            free = shapes
            for net, blocked in metal1:
                if net != own:
                    free = [piece for shape in free for piece in subtract(shape, blocked)]
                if not free:
                    break
            if not free:
                nets = sorted({net for net, blocked in metal1 if net != own and any(overlaps(blocked, shape) for shape in shapes)})
                problems.append(f"{name}/{pin.name} has no point clear of {', '.join(nets)}")
    report.item(f"every spare pin has a Metal1 point over {spacing / dbu:.2f} um from other nets' Metal1",
                problems, f"{len(problems)} of {pins} pins blocked" if problems else f"{pins} pins")


# Before the change, a used spare's pin needs a point of its Metal1 where a Via1 can land: clear
# of other nets' Metal1, Via1 and Metal2, each widened by its spacing. The nets that the change
# routes again are not held.
def check_used_access(report, design, components, pin_net, spacing, dbu):
    problems = []
    pins = 0
    for number, (name, box, wide) in enumerate(design.footprints):
        if name not in design.used:
            continue
        master, x, y, orient = components[name]
        macro = design.macros[master]
        held = [(net, layer, widen(rect, spacing[layer])) for net, layer, rect, special in design.hits.get(number, ())
                if layer in ("Metal1", "Via1", "Metal2") and net not in design.rerouted]
        for pin_name in sorted(design.used[name]):
            pin = macro.pins[pin_name]
            own = pin_net.get((name, pin_name))
            shapes = [place_rect(rect, (x, y), orient, macro.size) for layer, rect in pin.rects if layer == "Metal1"]
            if not shapes:
                problems.append(f"{name}/{pin_name} has no Metal1 shape in the LEF")
                continue
            pins += 1
            free = shapes
            for net, layer, blocked in held:
                if net != own:
                    free = [piece for shape in free for piece in subtract(shape, blocked)]
                if not free:
                    break
            if not free:
                nets = sorted({f"{net} on {layer}" for net, layer, blocked in held
                               if net != own and any(overlaps(blocked, shape) for shape in shapes)})
                problems.append(f"{name}/{pin_name} has no point clear of {', '.join(nets)}")
    report.item("every pin of a used spare has a Metal1 point clear of held Metal1, Via1 and Metal2",
                problems, f"{len(problems)} of {pins} pins blocked" if problems else f"{pins} pins")


def read_pending(path):
    rows = {}
    if not path:
        return rows
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"pending list: {error}")
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not reason.strip():
            raise Unreadable(f"{path}: row '{line.strip()}' gives no reason")
        rows[key] = reason.strip()
    return {key: reason for key, reason in rows.items() if key.startswith(f"{PENDING_NAME}:")}


def check_taps(report, design):
    """Every spare flop of the list names its domain, reset source and taps."""
    missing, wrong, no_reset = [], [], []
    flops = 0
    for island in design.islands["islands"]:
        listed = {cell["name"] for cell in island["cells"] if cell["kind"] == "flop"}
        entries = {entry["name"]: entry for entry in island.get("flops", [])}
        if set(entries) != listed:
            wrong.append(f"{island['name']}: taps listed for {sorted(entries)}, flops {sorted(listed)}")
        for name, entry in sorted(entries.items()):
            flops += 1
            source = {"clk": "core synchronized reset", "hclk": "hresetn"}.get(entry.get("domain"))
            if source is None or entry.get("reset_source") != source:
                wrong.append(f"{name}: domain {entry.get('domain')} with reset source {entry.get('reset_source')}")
            if not entry.get("scan_en_tap"):
                wrong.append(f"{name}: no scan_en tap")
            if not entry.get("clock_tap"):
                missing.append(f"{name} ({island['region']}) has no clock tap")
            if not entry.get("reset_tap"):
                no_reset.append(f"{name} ({island['region']}) has no reset tap")
    report.item("every spare flop has a domain, its reset source and a scan_en tap", wrong)
    report.item("every spare flop has a clock tap", missing, f"{flops - len(missing)} of {flops}",
                f"{PENDING_NAME}:clock_taps")
    report.item("every spare flop has a reset tap", no_reset, f"{flops - len(no_reset)} of {flops}",
                f"{PENDING_NAME}:reset_taps")


def check(arguments):
    report = Report(read_pending(arguments.pending))

    # Libraries
    islands = read_islands(arguments.islands)
    units = 1000
    widths, spacing, tech_vias = read_tech_lef(arguments.tech_lef, units)
    macros = {}
    for path in [arguments.cell_lef] + arguments.macro_lef:
        read_cell_lef(path, units, macros)
    for master in list(islands["contents"]) + [islands["tie_master"]]:
        if master not in macros:
            raise Unreadable(f"{master} is in no LEF given")
    if islands["tie_pin"] not in macros[islands["tie_master"]].pins:
        raise Unreadable(f"{islands['tie_master']} has no pin {islands['tie_pin']}")
    design = Design(islands, macros)
    clearance = max(spacing["Metal1"], spacing["Metal2"])

    start = read_def(arguments.start)
    print(f"start layout {arguments.start}: {len(start.components)} components")

    # Final layout, keeping every Metal1 and Metal2 shape that comes near an island cell
    def index_cells(layout):
        for name in design.cells:
            component = layout.components.get(name)
            if component is None or component[1] is None or component[0] not in macros:
                continue
            box = design.box(*component)
            design.footprints.append((name, box, widen(box, clearance)))
            for bucket in buckets_of(widen(box, clearance)):
                design.index[bucket].append(len(design.footprints) - 1)

    def keep_shape(net, layer, rect, special):
        seen = set()
        for bucket in buckets_of(rect):
            for number in design.index.get(bucket, ()):
                if number not in seen:
                    seen.add(number)
                    if overlaps(rect, design.footprints[number][2]):
                        design.hits[number].append((net, layer, rect, special))

    def keep_net(name, connections):
        return name in design.listed_nets or any(instance in design.cells or instance.startswith(SPARE_PREFIX)
                                                 for instance, _ in connections)

    final = read_def(arguments.final, keep_shape, ("Metal1", "Via1", "Metal2"), widths, tech_vias, keep_net, index_cells)
    dbu = final.dbu
    if dbu != units or start.dbu != units:
        raise Unreadable(f"DEF units of {dbu} and {start.dbu} a micron, the LEFs are read at {units}")
    print(f"final layout {arguments.final}: {len(final.components)} components, {len(final.routed)} routed nets")
    print(f"clearance {clearance / dbu:.3f} um (Metal1 {spacing['Metal1'] / dbu:.3f}, Metal2 {spacing['Metal2'] / dbu:.3f})")

    if arguments.planned:
        if not design.used:
            raise Unreadable(f"{arguments.islands} lists no used spare")
        pin_net = {}
        for net, connections in final.connections.items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net
        check_used_access(report, design, final.components, pin_net, spacing, dbu)
        return report
    check_list(report, design, final.components, dbu)
    check_distances(report, design, final.components, dbu)
    check_sites(report, design, start, final.components, dbu, arguments.fill)
    pin_net = check_ties(report, design, final)
    check_footprints(report, design, clearance, dbu)
    check_access(report, design, final.components, pin_net, spacing["Metal1"], dbu)
    check_taps(report, design)
    for key in sorted(set(report.pending) - report.used):
        report.item(f"pending row {key}", ["no item of this check has that key"])
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--islands", required=True, help="island list of the ECO (JSON)")
    parser.add_argument("--final", required=True, help="final DEF with the islands")
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--fill", default="sg13g2_fill_*", help="pattern of the fill masters")
    parser.add_argument("--planned", action="store_true",
                        help="judge only the used spares' pin access, on the layout before the change")
    parser.add_argument("--pending", help="the project's pending list; its rows for this check turn a failure into an open item")
    arguments = parser.parse_args()
    try:
        report = check(arguments)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        print("spare islands: FAIL")
        sys.exit(1)
    except (KeyError, IndexError, ValueError, TypeError) as error:
        print(f"FAIL cannot check: {type(error).__name__} {error}")
        print("spare islands: FAIL")
        sys.exit(1)
    if report.failures:
        print(f"spare islands: FAIL ({report.failures} items)")
        sys.exit(1)
    if report.open:
        print(f"spare islands: OPEN ({report.open} items listed as pending, nothing else fails)")
        return
    print("spare islands: PASS")


if __name__ == "__main__":
    main()
