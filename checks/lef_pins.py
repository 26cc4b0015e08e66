#!/usr/bin/env python3
"""Outline and pins of the block's abstract LEF against the routed DEF."""

import argparse
import re
import sys


class Unparsed(Exception):
    pass


# DEF pin orientations as maps of a shape's (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# Statements of a pin or macro that carry nothing checked here
LEF_SKIPPED = ("ANTENNA", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ",
               "SOURCE", "FIXEDMASK")
DEF_SKIPPED = ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNA")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def boxes(self):
        return sorted({box for _, box in self.shapes})


def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# DEF: units, die and the PINS section
def read_def(path):
    design, dbu, die, pins = None, None, None, None
    with open(path) as source:
        statement = []
        for line in source:
            words = line.split()
            if not words:
                continue
            if pins is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) == 4:
                        die = box_of(*points)
                    elif len(points) == 8 and len({points[0], points[2], points[4], points[6]}) == 2 \
                            and len({points[1], points[3], points[5], points[7]}) == 2:
                        die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                    else:
                        raise Unparsed(f"{path}: DIEAREA is no rectangle: {line.strip()}")
                elif words[0] == "PINS":
                    pins = {}
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                pin = def_pin(statement, path)
                pins[pin.name] = pin
                statement = []
    for value, what in ((design, "DESIGN"), (dbu, "UNITS"), (die, "DIEAREA"), (pins, "PINS section")):
        if value is None:
            raise Unparsed(f"{path}: no {what}")
    return design, dbu, die, pins


def def_pin(words, path):
    if words[0] != "-":
        raise Unparsed(f"{path}: pin statement starts with {' '.join(words[:4])}")
    pin = Pin(words[1])
    parts = " ".join(words[2:-1]).split("+")[1:]
    ports = [[[], None]]
    for part in parts:
        fields = part.split()
        keyword = fields[0] if fields else ""
        if keyword == "NET":
            continue
        if keyword == "DIRECTION":
            pin.direction = fields[1]
        elif keyword == "USE":
            pin.use = fields[1]
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            numbers = [int(value) for point in points for value in point]
            if len(numbers) != 4:
                raise Unparsed(f"{path}: pin {pin.name}: {part.strip()}")
            ports[-1][0].append((fields[1], numbers))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            match = re.match(r"\s*\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*$", part)
            if not match or match[3] not in ORIENTATIONS:
                raise Unparsed(f"{path}: pin {pin.name}: {part.strip()}")
            ports[-1][1] = (int(match[1]), int(match[2]), match[3])
        elif keyword.startswith(DEF_SKIPPED):
            continue
        else:
            raise Unparsed(f"{path}: pin {pin.name}: {part.strip()}")
    for shapes, placement in ports:
        if shapes and placement is None:
            raise Unparsed(f"{path}: pin {pin.name} is not placed")
        for layer, (x0, y0, x1, y1) in shapes:
            px, py, orientation = placement
            turn = ORIENTATIONS[orientation]
            a, b = turn(x0, y0), turn(x1, y1)
            pin.shapes.append((layer, box_of(a[0] + px, a[1] + py, b[0] + px, b[1] + py)))
    return pin


# LEF: the one macro of the block
class LefReader:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            text = re.sub(r"#[^\n]*", "", source.read())
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.at = 0

    def statement(self, named_end=False):
        """The next statement up to its semicolon, or END with its name where one follows."""
        if self.at >= len(self.words):
            raise Unparsed(f"{self.path}: ends inside a statement")
        if self.words[self.at] == "END":
            self.at += 2 if named_end else 1
            return self.words[self.at - (2 if named_end else 1):self.at]
        try:
            end = self.words.index(";", self.at)
        except ValueError:
            raise Unparsed(f"{self.path}: unterminated statement {' '.join(self.words[self.at:self.at + 6])}") from None
        words, self.at = self.words[self.at:end], end + 1
        return words

    def peek(self):
        if self.at >= len(self.words):
            raise Unparsed(f"{self.path}: ends inside the macro")
        return self.words[self.at]

    def skip_to(self, *ending):
        while self.words[self.at:self.at + len(ending)] != list(ending):
            self.at += 1
            if self.at >= len(self.words):
                raise Unparsed(f"{self.path}: no {' '.join(ending)}")
        self.at += len(ending)


def read_lef(path, design, def_dbu):
    reader = LefReader(path)
    words = reader.words
    while True:
        if reader.at >= len(words):
            raise Unparsed(f"{path}: no MACRO {design}")
        if words[reader.at] == "MACRO" and words[reader.at + 1] == design:
            reader.at += 2
            break
        if words[reader.at] == "MACRO":
            reader.skip_to("END", words[reader.at + 1])
        elif words[reader.at] in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_to("END", words[reader.at])
        else:
            reader.skip_to(";")

    size, origin, pins = None, (0.0, 0.0), {}
    while True:
        # PIN, OBS and DENSITY open blocks and have no semicolon
        head = reader.peek()
        if head == "PIN":
            pin = read_lef_pin(reader, words[reader.at + 1])
            pins[pin.name] = pin
            continue
        if head in ("OBS", "DENSITY"):
            reader.at += 1
            while reader.statement()[0] != "END":
                pass
            continue
        statement = reader.statement(named_end=True)
        if head == "END":
            if statement[1] != design:
                raise Unparsed(f"{path}: macro {design} ends as {statement[1]}")
            break
        if head == "SIZE" and len(statement) == 4 and statement[2] == "BY":
            size = (float(statement[1]), float(statement[3]))
        elif head == "ORIGIN" and len(statement) == 3:
            origin = (float(statement[1]), float(statement[2]))
        elif not head.startswith(LEF_SKIPPED):
            raise Unparsed(f"{path}: macro {design}: {' '.join(statement)}")
    if size is None:
        raise Unparsed(f"{path}: macro {design} has no SIZE")

    # Microns to DEF units, placed with the macro's origin at the die's corner
    def units(value):
        return round(value * def_dbu)

    for pin in pins.values():
        pin.shapes = [(layer, box_of(*(units(value + origin[index % 2]) for index, value in enumerate(numbers))))
                      for layer, numbers in pin.shapes]
    return (units(size[0]), units(size[1])), pins


def read_lef_pin(reader, name):
    pin = Pin(name)
    reader.at += 2
    while True:
        head = reader.peek()
        if head == "PORT":
            reader.at += 1
            read_lef_port(reader, pin)
            continue
        statement = reader.statement(named_end=True)
        if head == "END":
            if statement[1] != name:
                raise Unparsed(f"{reader.path}: pin {name} ends as {statement[1]}")
            return pin
        if head == "DIRECTION":
            pin.direction = statement[1]
        elif head == "USE":
            pin.use = statement[1]
        elif not head.startswith(LEF_SKIPPED):
            raise Unparsed(f"{reader.path}: pin {name}: {' '.join(statement)}")


def read_lef_port(reader, pin):
    layer = None
    while True:
        statement = reader.statement()
        head = statement[0]
        if head == "END":
            return
        if head == "CLASS":
            continue
        if head == "LAYER":
            layer = statement[1]
        elif head == "RECT":
            numbers = statement[3:] if statement[1] == "MASK" else statement[1:]
            if layer is None or len(numbers) != 4:
                raise Unparsed(f"{reader.path}: pin {pin.name}: {' '.join(statement)}")
            pin.shapes.append((layer, [float(value) for value in numbers]))
        else:
            raise Unparsed(f"{reader.path}: pin {pin.name}: {' '.join(statement)}")


def sides(box, outline):
    x0, y0, x1, y1 = box
    found = [side for side, touches in (("west", x0 == outline[0]), ("east", x1 == outline[2]),
                                        ("south", y0 == outline[1]), ("north", y1 == outline[3])) if touches]
    return "+".join(found) or "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply-layer", default="TopMetal1")
    arguments = parser.parse_args()

    try:
        design, dbu, die, def_pins = read_def(arguments.def_file)
        size, lef_pins = read_lef(arguments.lef, design, dbu)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"checking {arguments.lef} against {arguments.def_file}: {len(lef_pins)} and {len(def_pins)} pins")

    failures = 0

    def verdict(name, problems):
        nonlocal failures
        if problems:
            print(f"FAIL {name}: {len(problems)}")
            for problem in problems[:15]:
                print(f"    {problem}")
            failures += 1
        else:
            print(f"PASS {name}")

    def microns(box):
        return "(" + " ".join(f"{value / dbu:g}" for value in box) + ")"

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    problems = []
    if size != die_size:
        problems.append(f"LEF SIZE {size[0] / dbu:g} x {size[1] / dbu:g} um, "
                        f"DEF DIEAREA {die_size[0] / dbu:g} x {die_size[1] / dbu:g} um")
    verdict(f"LEF size equals the die, {die_size[0] / dbu:g} x {die_size[1] / dbu:g} um", problems)

    # Same pins both ways
    problems = [f"{name} is in the DEF only" for name in sorted(set(def_pins) - set(lef_pins))]
    problems += [f"{name} is in the LEF only" for name in sorted(set(lef_pins) - set(def_pins))]
    verdict("same pins in LEF and DEF", problems)

    # Signal pins
    # The LEF's shapes are taken into the DEF's frame, so a die that does not start at the
    # origin still compares.
    lef_outline = (die[0], die[1], die[0] + size[0], die[1] + size[1])
    shifted = {name: [(layer, (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]))
                      for layer, box in pin.shapes] for name, pin in lef_pins.items()}
    common = sorted(name for name in set(def_pins) & set(lef_pins) if def_pins[name].use == "SIGNAL")
    layers, boxes, edges, directions = [], [], [], []
    for name in common:
        lef, placed = lef_pins[name], def_pins[name]
        lef_boxes = sorted({box for _, box in shifted[name]})
        if not lef.shapes or not placed.shapes:
            boxes.append(f"{name} has no shape in the {'LEF' if not lef.shapes else 'DEF'}")
            continue
        if lef.layers() != placed.layers():
            layers.append(f"{name}: LEF {' '.join(lef.layers())}, DEF {' '.join(placed.layers())}")
        if lef_boxes != placed.boxes():
            boxes.append(f"{name}: LEF {' '.join(map(microns, lef_boxes))}, "
                         f"DEF {' '.join(map(microns, placed.boxes()))}")
        lef_sides = sorted({sides(box, lef_outline) for box in lef_boxes})
        def_sides = sorted({sides(box, die) for box in placed.boxes()})
        if lef_sides != def_sides or "inside" in def_sides:
            edges.append(f"{name}: LEF {' '.join(lef_sides)}, DEF {' '.join(def_sides)}")
        if lef.direction != placed.direction:
            directions.append(f"{name}: LEF {lef.direction}, DEF {placed.direction}")
    print(f"{len(common)} signal pins compared")
    verdict("signal pin sides", edges)
    verdict("signal pin layers", layers)
    verdict("signal pin rectangles", boxes)
    verdict("signal pin directions", directions)

    # Supply pins
    problems = []
    for name in arguments.supply:
        pin = lef_pins.get(name)
        if pin is None:
            problems.append(f"{name} is not in the LEF")
        elif arguments.supply_layer not in pin.layers():
            problems.append(f"{name} has shapes on {' '.join(pin.layers()) or 'no layer'} only")
        elif pin.use not in ("POWER", "GROUND"):
            problems.append(f"{name} has USE {pin.use}")
    verdict(f"{' and '.join(arguments.supply)} on {arguments.supply_layer}", problems)

    print(f"handoff lef: {failures} failed" if failures else "handoff lef: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
