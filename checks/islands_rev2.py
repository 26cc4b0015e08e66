#!/usr/bin/env python3
"""Release 2.0 spare islands against the final layout.

A metal-only release lists the spares it uses with their pins' nets ("used"). Those pins are held
to the list instead of the tie and open rules, and a used spare flop's Q may carry its new loads.
Every other rule holds for used and unused spares alike."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from spare_islands import (DEF_ORIENT, Report, Unreadable, buckets_of, def_statements, overlaps, place_rect,
                           read_cell_lef, read_def, read_tech_lef, subtract, widen)

SPARE_PREFIX = "spare_"
PENDING_NAME = "islands_rev2"
SCAN_MASTERS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLOCK_PORTS = ("clk", "hclk")
RESET_PORT = {"hclk": "hresetn"}
SCAN_ENABLE_PORT = "scan_en"
TIE_PREFIX = "sg13g2_tie"
BLOCKED_LAYERS = ("Metal1", "Via1", "Metal2")
UNITS = 1000
DEPTH_LIMIT = 256
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")
SCAN_IN_BUFFER = re.compile(r"scan_in_buffer_(\d+)$")
SCAN_OUT_BUFFER = re.compile(r"scan_out_buffer_(\d+)$")
SCAN_PORT_BUFFER = re.compile(r"scan_(?:in|out)_buffer_\d+$")


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_delay(master):
    return master.startswith("sg13g2_dlygate")


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


# Netlist
class Netlist:
    """Connections of the DEF with pin directions from the LEFs."""

    def __init__(self, layout, macros, ports):
        self.components = layout.components
        self.connections = layout.connections
        self.macros = macros
        self.ports = ports
        self.net_of = {}
        for net, pins in self.connections.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net
        unknown = sorted({master for master, *_ in self.components.values() if master not in macros})
        if unknown:
            raise Unreadable(f"masters in no LEF given: {', '.join(unknown[:10])}")

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        master = self.macros[self.master(instance)]
        if pin not in master.pins:
            raise Unreadable(f"{instance} ({master.name}) has no pin {pin} in the LEF")
        return master.pins[pin].direction

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.connections.get(net, ())
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.connections.get(net, ())
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def signal_pins(self, instance, direction):
        return [pin.name for pin in self.macros[self.master(instance)].pins.values()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def net_ports(self, net, direction=None):
        return [pin for instance, pin in self.connections.get(net, ())
                if instance == "PIN" and (direction is None or self.ports.get(pin) == direction)]

    def trace_up(self, net, through):
        """Follow a net up through the cells that through(master) gives an input pin for.

        Returns the net where the walk stops, the cells passed and why it stopped: an input
        port's name, or the driver that ends it."""
        passed = []
        for _ in range(DEPTH_LIMIT):
            ports = self.net_ports(net, "INPUT")
            if ports:
                return net, passed, ("port", ports[0])
            drivers = self.drivers(net)
            if not drivers:
                return net, passed, ("undriven", None)
            if len(drivers) > 1:
                return net, passed, ("drivers", drivers)
            instance, pin = drivers[0]
            master = self.master(instance)
            input_pin = through(master)
            if input_pin is None:
                return net, passed, ("cell", (instance, pin, master))
            passed.append((instance, master))
            upper = self.net_of.get((instance, input_pin))
            if upper is None:
                return net, passed, ("open", (instance, input_pin, master))
            net = upper
        raise Unreadable(f"a chain of over {DEPTH_LIMIT} cells above {net}")

    def describe(self, stop):
        kind, what = stop
        if kind == "port":
            return f"port {what}"
        if kind == "undriven":
            return "no driver"
        if kind == "drivers":
            return f"{len(what)} drivers"
        if kind == "open":
            return f"{what[0]} ({what[2]}) with {what[1]} open"
        return f"{what[0]}/{what[1]} ({what[2]})"


def through_buffers(master):
    return "A" if is_buffer(master) else None


def through_buffers_inverters(master):
    return "A" if is_buffer(master) or is_inverter(master) else None


def through_clock_tree(master):
    if master in CLOCK_GATES:
        return "CLK"
    return through_buffers_inverters(master)


def inversions(passed):
    return sum(1 for _, master in passed if is_inverter(master))


def clock_domain(netlist, instance):
    """The clock port behind a flop, through buffers, inverters and clock gates, or None."""
    net = netlist.net_of.get((instance, "CLK"))
    if net is None:
        return None
    _, _, stop = netlist.trace_up(net, through_clock_tree)
    return stop[1] if stop[0] == "port" and stop[1] in CLOCK_PORTS else None


# The flow buffers tie nets too, with buffers and inverter pairs
def is_tied(netlist, net):
    stop = netlist.trace_up(net, through_buffers_inverters)[2]
    return stop[0] == "cell" and netlist.master(stop[1][0]).startswith(TIE_PREFIX)


def reset_roots(netlist, flops):
    """Each domain's reset net: the root above most of the core's clk flops' RESET_B pins
    through buffers, other than a tie, and the hresetn port's net for hclk."""
    counts = Counter()
    for name, domain in flops.items():
        net = netlist.net_of.get((name, "RESET_B"))
        if domain != "clk" or name.startswith(SPARE_PREFIX) or net is None:
            continue
        if not is_tied(netlist, net):
            counts[netlist.trace_up(net, through_buffers)[0]] += 1
    if not counts:
        raise Unreadable("no clk flop has a reset other than a tie")
    roots = {"clk": counts.most_common(1)[0][0]}
    for domain, port in RESET_PORT.items():
        nets = [net for net, pins in netlist.connections.items() if ("PIN", port) in pins]
        if len(nets) != 1:
            raise Unreadable(f"port {port} is on {len(nets)} nets")
        roots[domain] = nets[0]
    return roots, counts


def scan_flops(netlist):
    """Every instance of the scan-flop masters with its clock domain (None when untraced)."""
    return {name: clock_domain(netlist, name) for name, (master, *_) in netlist.components.items()
            if master in SCAN_MASTERS}


# DEF header
def read_header(path):
    """Placement status of every component and the direction of every port."""
    status, ports = {}, {}
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                for statement in def_statements(source, "COMPONENTS"):
                    parts = statement.split()
                    found = [word for word in parts if word in ("PLACED", "FIXED", "COVER", "UNPLACED")]
                    if len(parts) < 3 or parts[0] != "-":
                        raise Unreadable(f"{path}: unparsed component '{statement[:120]}'")
                    status[parts[1]] = found[0] if found else None
            elif words[0] == "PINS":
                for statement in def_statements(source, "PINS"):
                    parts = statement.split()
                    if parts[0] != "-" or "DIRECTION" not in parts:
                        raise Unreadable(f"{path}: unparsed pin '{statement[:120]}'")
                    ports[parts[1]] = parts[parts.index("DIRECTION") + 1]
            if status and ports or words[0] in ("NETS", "SPECIALNETS"):
                break
    if not status:
        raise Unreadable(f"{path}: no COMPONENTS")
    if not ports:
        raise Unreadable(f"{path}: no PINS ahead of the nets")
    return status, ports


# Island list
def read_islands(path):
    try:
        with open(path) as source:
            islands = json.load(source)
        for key in ("radius_um", "islands", "tied_inputs", "tie_master", "tie_loads"):
            islands[key]
        for island in islands["islands"]:
            island["name"], island["kind"], island["clocks"], island["box"]
            x, y = island["centre"]
            for cell in island["cells"]:
                cell["name"], cell["master"], cell["x"], cell["y"], cell["orient"], cell["width"], cell["height"]
                if cell["kind"] not in ("flop", "gate", "tie"):
                    raise ValueError(f"{cell['name']} is of kind {cell['kind']}")
                if cell["kind"] == "flop" and cell["clock"] not in CLOCK_PORTS:
                    raise ValueError(f"{cell['name']} has clock {cell['clock']}")
                used = cell.get("used", {})
                if not isinstance(used, dict) or not all(isinstance(value, str) for value in used.values()):
                    raise ValueError(f"{cell['name']} has used pins {used!r}, not a map of pin to net")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: not an island list ({type(error).__name__} {error})")
    if not islands["islands"]:
        raise Unreadable(f"{path}: no islands")
    return islands


class Islands:
    """The list, indexed by cell, with each cell's footprint in the final layout."""

    def __init__(self, listing, macros):
        self.listing = listing
        self.macros = macros
        self.tie_master = listing["tie_master"]
        self.tie_loads = int(listing["tie_loads"])
        self.cells = {}
        self.island_of = {}
        for island in listing["islands"]:
            for cell in island["cells"]:
                if cell["name"] in self.cells:
                    raise Unreadable(f"{cell['name']} is listed twice")
                self.cells[cell["name"]] = cell
                self.island_of[cell["name"]] = island["name"]
        masters = {cell["master"] for cell in self.cells.values()} | {self.tie_master}
        missing = sorted(master for master in masters if master not in macros)
        if missing:
            raise Unreadable(f"listed masters in no LEF given: {', '.join(missing)}")
        outputs = [pin for pin in macros[self.tie_master].pins.values() if pin.direction == "OUTPUT"]
        if len(outputs) != 1:
            raise Unreadable(f"{self.tie_master} has {len(outputs)} outputs")
        self.tie_pin = outputs[0].name
        self.used = {name: cell["used"] for name, cell in self.cells.items() if "used" in cell}
        self.footprints = []
        self.index = defaultdict(list)
        self.hits = defaultdict(list)

    def flops(self):
        return [cell for cell in self.cells.values() if cell["kind"] == "flop"]

    def is_tie(self, netlist, instance, pin):
        return (instance in self.cells and self.cells[instance]["kind"] == "tie"
                and netlist.master(instance) == self.tie_master and pin == self.tie_pin)


def cell_box(macros, master, x, y, orient):
    width, height = macros[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2 / UNITS, (box[1] + box[3]) / 2 / UNITS)


# List against the layout
def check_list(report, islands, components, status):
    problems = []
    for name, cell in islands.cells.items():
        if not name.startswith(SPARE_PREFIX):
            problems.append(f"{name} is not named {SPARE_PREFIX}*")
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is not in the DEF")
            continue
        master, x, y, orient = component
        if master != cell["master"]:
            problems.append(f"{name} is {master} in the DEF, {cell['master']} in the list")
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        if status.get(name) != "FIXED":
            problems.append(f"{name} is {status.get(name)}, not FIXED")
        if (round(cell["x"] * UNITS), round(cell["y"] * UNITS)) != (x, y) or orient != DEF_ORIENT.get(cell["orient"], cell["orient"]):
            problems.append(f"{name} is at ({x / UNITS:.3f}, {y / UNITS:.3f}) {orient} in the DEF, "
                            f"({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']} in the list")
        if master in islands.macros and round(cell["width"] * UNITS) != islands.macros[master].size[0]:
            problems.append(f"{name} is {cell['width']} um wide in the list, "
                            f"{islands.macros[master].size[0] / UNITS} um in the LEF")
    unlisted = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in islands.cells)
    problems.extend(f"{name} ({components[name][0]}) is in the DEF but not in the list" for name in unlisted)

    # The centres that the distances use must be those of the islands as placed
    for island in islands.listing["islands"]:
        x1, y1, x2, y2 = (round(value * UNITS) for value in island["box"])
        listed = island["centre"]
        if abs((x1 + x2) / 2 / UNITS - listed[0]) > 0.005 or abs((y1 + y2) / 2 / UNITS - listed[1]) > 0.005:
            problems.append(f"{island['name']}: centre ({listed[0]:.3f}, {listed[1]:.3f}) is not that of its box")
        clocks = set()
        ties = 0
        for cell in island["cells"]:
            component = components.get(cell["name"])
            if component and component[1] is not None and component[0] in islands.macros:
                box = cell_box(islands.macros, *component)
                if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2:
                    problems.append(f"{cell['name']} lies outside the box of {island['name']}")
            if cell["kind"] == "flop":
                clocks.add(cell["clock"])
            if cell["kind"] == "tie":
                ties += 1
                if cell["master"] != islands.tie_master:
                    problems.append(f"{cell['name']} is {cell['master']}, the tie master is {islands.tie_master}")
        if clocks != set(island["clocks"]):
            problems.append(f"{island['name']} lists clocks {island['clocks']}, its flops {sorted(clocks)}")
        if not ties:
            problems.append(f"{island['name']} holds no tie")
    cells = len(islands.cells)
    report.item("list against layout: spare cells listed, placed FIXED with the list's master, place and orientation",
                problems, f"{len(islands.listing['islands'])} islands, {cells} cells" if not problems
                else f"{len(problems)} problems", f"{PENDING_NAME}:list")


# Distance per clock domain
def check_distances(report, islands, netlist, flops, radius):
    by_domain = defaultdict(list)
    untraced = []
    for name, domain in flops.items():
        if name.startswith(SPARE_PREFIX):
            continue
        master, x, y, orient = netlist.components[name]
        if x is None:
            raise Unreadable(f"flop {name} is not placed")
        if domain is None:
            untraced.append(f"{name}: its CLK reaches neither {' nor '.join(CLOCK_PORTS)}")
            continue
        by_domain[domain].append((name, centre(cell_box(netlist.macros, master, x, y, orient))))
    report.item("every functional flop clocked from a clock port", untraced,
                f"{sum(len(entries) for entries in by_domain.values())} flops", f"{PENDING_NAME}:flop_clocks")

    for domain in CLOCK_PORTS:
        targets = [(island["name"], island["centre"]) for island in islands.listing["islands"]
                   if any(cell["kind"] == "flop" and cell["clock"] == domain for cell in island["cells"])]
        entries = by_domain.get(domain, [])
        key = f"{PENDING_NAME}:distance_{domain}"
        title = f"{domain} flops within {radius:g} um of an island with a {domain} spare flop"
        if not entries:
            report.item(title, [f"no functional flop is clocked from {domain}"], "", key)
            continue
        if not targets:
            report.item(title, [f"no island holds a {domain} spare flop"], f"{len(entries)} flops", key)
            continue
        distances = []
        for name, (x, y) in entries:
            distance, island = min((abs(x - point[0]) + abs(y - point[1]), island) for island, point in targets)
            distances.append((distance, name, island, x, y))
        over = sorted((entry for entry in distances if entry[0] > radius), reverse=True)
        worst = max(distances)
        report.item(title, [f"{name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from {island}"
                            for distance, name, island, x, y in over],
                    f"{len(entries)} flops, {len(targets)} islands, largest {worst[0]:.1f} um ({worst[1]}, to {worst[2]}), "
                    f"{len(over)} over {radius:g} um", key)


# Spare flops
def check_flops(report, islands, netlist, roots):
    problems = {pin: [] for pin in ("CLK", "RESET_B", "SCE", "SCD", "Q", "D")}
    lengths = {"SCD": [], "Q": []}
    spares = islands.flops()
    checked = Counter()
    for cell in spares:
        name, domain = cell["name"], cell["clock"]
        pins = {pin: netlist.net_of.get((name, pin)) for pin in problems}

        # The used item judges the listed pins, and a used flop's Q feeds its new loads as well
        if name in islands.used:
            pins = {pin: net for pin, net in pins.items()
                    if pin in ("CLK", "RESET_B", "SCE", "SCD") or pin == "D" and "D" not in islands.used[name]}
        checked.update(pins.keys())
        for pin, net in pins.items():
            if net is None:
                problems[pin].append(f"{name}/{pin} is on no net")

        # Clock: the domain's port through buffers and inverters only, in phase
        if pins.get("CLK"):
            _, passed, stop = netlist.trace_up(pins["CLK"], through_buffers_inverters)
            if stop != ("port", domain):
                problems["CLK"].append(f"{name}/CLK is on {pins['CLK']}, which leads to {netlist.describe(stop)}, "
                                       f"not to {domain} through buffers and inverters")
            elif inversions(passed) % 2:
                problems["CLK"].append(f"{name}/CLK is inverted from {domain} ({inversions(passed)} inverters)")

        if pins.get("RESET_B"):
            root, _, stop = netlist.trace_up(pins["RESET_B"], through_buffers)
            if root != roots[domain]:
                problems["RESET_B"].append(f"{name}/RESET_B is on {pins['RESET_B']}, whose root through buffers is {root} "
                                           f"({netlist.describe(stop)}), not the {domain} reset {roots[domain]}")

        # Repair buffers scan_en with inverter pairs as well, so an even count of inverters is a buffer
        if pins.get("SCE"):
            _, passed, stop = netlist.trace_up(pins["SCE"], through_buffers_inverters)
            if stop != ("port", SCAN_ENABLE_PORT):
                problems["SCE"].append(f"{name}/SCE is on {pins['SCE']}, which leads to {netlist.describe(stop)}")
            elif inversions(passed) % 2:
                problems["SCE"].append(f"{name}/SCE takes {SCAN_ENABLE_PORT} inverted ({inversions(passed)} inverters)")

        # Scan neighbours through the cells that hold repair adds in shift mode
        if pins.get("SCD"):
            passed, _, problem = scan_in_path(netlist, name)
            if problem:
                problems["SCD"].append(problem)
            else:
                lengths["SCD"].append(len(passed))
        if pins.get("Q"):
            passed, _, problem = scan_out_path(netlist, name)
            if problem:
                problems["Q"].append(problem)
            else:
                lengths["Q"].append(len(passed))

        if pins.get("D"):
            drivers = netlist.drivers(pins["D"])
            if (len(drivers) != 1 or not islands.is_tie(netlist, *drivers[0])
                    or islands.island_of[drivers[0][0]] != islands.island_of[name]):
                shown = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                problems["D"].append(f"{name}/D is on {pins['D']}, driven by {shown}, not by a tie of {islands.island_of[name]}")

    titles = {
        "CLK": "spare flop CLK on its domain's clock port through buffers and inverters, ungated and in phase",
        "RESET_B": "spare flop RESET_B under its domain's reset through buffers",
        "SCE": f"spare flop SCE on {SCAN_ENABLE_PORT} through buffers and inverter pairs",
        "SCD": "spare flop SCD from a scan flop's Q or a scan-in port through one-load buffers and delay cells",
        "Q": "spare flop Q drives exactly one load, on to a scan flop's SCD or a scan-out port through one-load "
             "buffers and delay cells",
        "D": f"spare flop D tied by a {islands.tie_master} of its own island",
    }
    keys = {"CLK": "flop_clk", "RESET_B": "flop_reset", "SCE": "flop_scan_enable", "SCD": "flop_scan_in",
            "Q": "flop_scan_out", "D": "flop_d"}
    sides = {"SCD": "from the scan flop or scan-in port ahead", "Q": "to the scan flop or scan-out port behind"}
    for pin, title in titles.items():
        count = checked[pin]
        figure = f"{count - len({entry.split('/')[0] for entry in problems[pin]})} of {count}"
        if pin in sides and lengths[pin]:
            spread = Counter(lengths[pin])
            most = max(spread)
            shown = ", ".join(f"{cells} for {spread[cells]}" for cells in sorted(spread))
            figure += f", at most {most} {'cell' if most == 1 else 'cells'} {sides[pin]} (spares by cells: {shown})"
        report.item(title, problems[pin], figure, f"{PENDING_NAME}:{keys[pin]}")


# Scan paths
# Hold repair in shift mode puts buffers and delay cells between chain neighbours and resizes the
# scan port buffers, so a port buffer passes by its stitched name whatever its master
def scan_cell(netlist, instance, named, inverters=False):
    """The input and output pin of a cell that a scan path may pass, or None."""
    master = netlist.master(instance)
    if not (is_buffer(master) or is_delay(master) or named.match(instance) or inverters and is_inverter(master)):
        return None
    inputs = netlist.signal_pins(instance, "INPUT")
    outputs = netlist.signal_pins(instance, "OUTPUT")
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


def named_indices(passed, named):
    return {int(match.group(1)) for match in map(named.match, passed) if match}


def scan_in_path(netlist, name):
    """Walk up from a spare's SCD. Returns the cells passed, the scan flop or scan-in port index
    that feeds it, and a problem, if any."""
    net = netlist.net_of[(name, "SCD")]
    below = f"{name}/SCD"
    passed = []
    for _ in range(DEPTH_LIMIT):
        ports = netlist.net_ports(net, "INPUT")
        drivers = netlist.drivers(net)
        if ports:
            match = SCAN_IN.match(ports[0])
            if len(ports) > 1 or drivers or not match:
                return passed, None, (f"{name}/SCD leads up to {net} with input ports {', '.join(ports)} and "
                                      f"{len(drivers)} drivers, not to a scan-in port alone")
            index = int(match.group(1))
            if named_indices(passed, SCAN_IN_BUFFER) - {index}:
                return passed, None, f"{name}/SCD reaches {ports[0]} through {', '.join(passed)}"
            return passed, index, None
        if len(drivers) != 1:
            return passed, None, f"{name}/SCD leads up to {net} with {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = netlist.master(instance)
        if master in SCAN_MASTERS and pin == "Q":
            if instance == name:
                return passed, None, f"{name}/SCD is on its own Q"
            if named_indices(passed, SCAN_IN_BUFFER):
                return passed, None, f"{name}/SCD reaches {instance}/Q through {', '.join(passed)}"
            return passed, instance, None
        pins = scan_cell(netlist, instance, SCAN_IN_BUFFER)
        if pins is None or pins[1] != pin:
            return passed, None, (f"{name}/SCD leads up to {instance}/{pin} ({master}), neither a scan flop's Q, "
                                  f"a buffer, a delay cell nor a scan-in buffer")
        loads = netlist.loads(net)
        outputs = netlist.net_ports(net)
        if len(loads) + len(outputs) != 1:
            shown = ", ".join([f"{load}/{load_pin}" for load, load_pin in loads[:4]]
                              + [f"port {port}" for port in outputs])
            return passed, None, (f"{name}/SCD leads up to {net} between {instance} ({master}) and {below}, "
                                  f"which has {len(loads) + len(outputs)} loads ({shown})")
        passed.append(instance)
        below = instance
        net = netlist.net_of.get((instance, pins[0]))
        if net is None:
            return passed, None, f"{name}/SCD leads up to {instance} ({master}), whose {pins[0]} is on no net"
    raise Unreadable(f"a scan path of over {DEPTH_LIMIT} cells above {name}/SCD")


def scan_out_path(netlist, name):
    """Walk down from a spare's Q. Returns the cells passed, the scan flop or scan-out port index
    that it feeds, and a problem, if any."""
    net = netlist.net_of[(name, "Q")]
    source = f"{name}/Q"
    passed = []
    for _ in range(DEPTH_LIMIT):
        loads = netlist.loads(net)
        ports = netlist.net_ports(net)
        drivers = netlist.drivers(net)
        if len(loads) + len(ports) != 1 or len(drivers) != 1:
            shown = ", ".join([f"{load}/{pin}" for load, pin in loads[:4]] + [f"port {port}" for port in ports])
            where = f"{name}/Q" if not passed else f"{name}/Q through {source}"
            return passed, None, (f"{where} drives {len(loads) + len(ports)} loads ({shown}) on {net}"
                                  + (f", which has {len(drivers)} drivers" if len(drivers) != 1 else ""))
        if ports:
            match = SCAN_OUT.match(ports[0])
            if not match or netlist.ports.get(ports[0]) != "OUTPUT":
                return passed, None, f"{name}/Q reaches port {ports[0]}, not a scan-out port"
            index = int(match.group(1))
            if named_indices(passed, SCAN_OUT_BUFFER) - {index}:
                return passed, None, f"{name}/Q reaches {ports[0]} through {', '.join(passed)}"
            return passed, index, None
        instance, pin = loads[0]
        master = netlist.master(instance)
        if master in SCAN_MASTERS and pin == "SCD":
            if instance == name:
                return passed, None, f"{name}/Q drives its own SCD"
            if named_indices(passed, SCAN_OUT_BUFFER):
                return passed, None, f"{name}/Q reaches {instance}/SCD through {', '.join(passed)}"
            return passed, instance, None
        pins = scan_cell(netlist, instance, SCAN_OUT_BUFFER)
        if pins is None or pins[0] != pin:
            return passed, None, (f"{name}/Q leads to {instance}/{pin} ({master}), neither a scan flop's SCD, "
                                  f"a buffer, a delay cell nor a scan-out buffer")
        passed.append(instance)
        source = instance
        net = netlist.net_of.get((instance, pins[1]))
        if net is None:
            return passed, None, f"{name}/Q leads to {instance} ({master}), whose {pins[1]} is on no net"
    raise Unreadable(f"a scan path of over {DEPTH_LIMIT} cells below {name}/Q")


# Chains
# Between functional flops the repair also hangs the chain on buffers that carry the Q's functional
# fanout and adds inverter pairs, so the chains are followed through those as well. The spares'
# own links are held to the stricter rule of the SCD and Q items.
def chain_source(netlist, net):
    """The scan flop or input port ahead of a scan input, and the inverters between."""
    inverters = 0
    for _ in range(DEPTH_LIMIT):
        ports = netlist.net_ports(net, "INPUT")
        if ports:
            return ("port", ports[0]), inverters
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, inverters
        instance, pin = drivers[0]
        master = netlist.master(instance)
        if master in SCAN_MASTERS and pin == "Q":
            return ("flop", instance), inverters
        pins = scan_cell(netlist, instance, SCAN_PORT_BUFFER, inverters=True)
        if pins is None or pins[1] != pin:
            return None, inverters
        inverters += is_inverter(master)
        net = netlist.net_of.get((instance, pins[0]))
        if net is None:
            return None, inverters
    raise Unreadable(f"a scan path of over {DEPTH_LIMIT} cells above {net}")


def label(end):
    return end[1] if end[0] == "port" else f"{end[1]}/SCD"


def check_chains(report, islands, netlist):
    port_nets = {pin: net for net, pins in netlist.connections.items() for instance, pin in pins if instance == "PIN"}
    inputs = {int(match.group(1)): port for port, match in ((port, SCAN_IN.match(port)) for port in netlist.ports)
              if match and netlist.ports[port] == "INPUT"}
    outputs = {int(match.group(1)): port for port, match in ((port, SCAN_OUT.match(port)) for port in netlist.ports)
               if match and netlist.ports[port] == "OUTPUT"}
    problems = []
    if not inputs:
        problems.append("the layout has no scan_in[k] input port")
    if set(inputs) != set(outputs):
        problems.append(f"scan-in ports {sorted(inputs)} and scan-out ports {sorted(outputs)} do not pair up")

    # Each scan input back to what feeds it
    following = defaultdict(list)
    previous = {}
    ends = [("flop", name) for name, (master, *_) in netlist.components.items() if master in SCAN_MASTERS]
    ends += [("port", port) for port in outputs.values()]
    for end in ends:
        net = netlist.net_of.get((end[1], "SCD")) if end[0] == "flop" else port_nets.get(end[1])
        if net is None:
            continue
        source, inverters = chain_source(netlist, net)
        if source is None:
            continue
        previous[end] = source
        following[source].append(end)
        if inverters % 2:
            problems.append(f"{label(end)} takes {source[1]} inverted ({inverters} inverters)")

    # Each chain from its scan-in port
    spares = {cell["name"] for cell in islands.flops()}
    visits = defaultdict(list)
    summary = []
    for index in sorted(inputs):
        start = ("port", inputs[index])
        order, reached, seen = [], [], set()
        flops = 0
        stack = [start]
        while stack:
            source = stack.pop()
            below = following.get(source, [])
            if len(below) != 1:
                shown = ", ".join(label(end) for end in below[:4])
                problems.append(f"chain {index}: {source[1]} feeds {len(below)} scan inputs"
                                + (f" ({shown})" if below else ""))
            for end in below:
                if end[0] == "port":
                    reached.append(end[1])
                elif end in seen:
                    problems.append(f"chain {index} reaches {end[1]} twice")
                else:
                    seen.add(end)
                    flops += 1
                    if end[1] in spares:
                        visits[end[1]].append(index)
                        order.append(end[1])
                    stack.append(end)
        if reached != [outputs.get(index)]:
            problems.append(f"chain {index}: {inputs[index]} reaches {', '.join(reached) or 'no scan-out port'}, "
                            f"not scan_out[{index}] alone")
        summary.append(f"chain {index}: {inputs[index]} to {', '.join(reached) or 'nothing'}, {flops} scan flops, "
                       f"{len(order)} spares: {' '.join(order) or 'none'}")

    for name in sorted(spares):
        if len(visits[name]) > 1:
            problems.append(f"{name} is on chains {', '.join(map(str, visits[name]))}")
        elif not visits[name]:
            end, behind = ("flop", name), set()
            while end in previous and end not in behind:
                behind.add(end)
                end = previous[end]
            if end in behind:
                problems.append(f"{name} is on no chain, its scan path goes back into a loop of scan flops")
            elif end[0] == "port":
                problems.append(f"{name} is on no chain, its scan path goes back {len(behind)} links to {end[1]}")
            else:
                problems.append(f"{name} is on no chain, its scan path goes back {len(behind)} links to {end[1]}, "
                                f"whose SCD no scan flop or scan-in port feeds")
    placed = sum(1 for name in spares if len(visits[name]) == 1)
    report.item("every spare flop on exactly one chain from scan_in[k] to scan_out[k]", problems,
                f"{len(inputs)} chains, {placed} of {len(spares)} spares", f"{PENDING_NAME}:flop_chains")
    for line in summary:
        print(f"     {line}")


# Used spares
def check_used(report, islands, netlist):
    problems = []
    pins = 0
    for name, used in sorted(islands.used.items()):
        if name not in netlist.components:
            continue
        master = islands.macros[netlist.master(name)]
        for pin, listed in sorted(used.items()):
            pins += 1
            net = netlist.net_of.get((name, pin))
            if pin not in master.pins:
                problems.append(f"{name}/{pin} is listed, but {master.name} has no such pin")
            elif net != listed:
                problems.append(f"{name}/{pin} is on {net or 'no net'}, the list gives {listed}")
    report.item(f"pins of the {len(islands.used)} used spares on the nets that the list gives", problems,
                f"{pins - len(problems)} of {pins} pins", f"{PENDING_NAME}:used_pins")


# Ties and open outputs
def check_ties(report, islands, netlist):
    macros = islands.macros
    tied = islands.listing["tied_inputs"]
    inputs, outputs = [], []
    tied_count = 0
    for name, cell in islands.cells.items():
        if cell["kind"] != "gate" or name not in netlist.components:
            continue
        master = macros[netlist.master(name)]
        signal = [pin for pin in master.pins.values() if pin.use not in ("POWER", "GROUND")]
        listed = set(tied.get(master.name, []))
        lef_inputs = {pin.name for pin in signal if pin.direction == "INPUT"}
        if listed != lef_inputs:
            inputs.append(f"{name}: the list ties {sorted(listed)} of {master.name}, its inputs are {sorted(lef_inputs)}")
        for pin in signal:
            if pin.name in islands.used.get(name, {}):
                continue
            net = netlist.net_of.get((name, pin.name))
            if pin.direction != "INPUT":
                if net is not None:
                    outputs.append(f"{name}/{pin.name} is on {net}")
                continue
            if net is None:
                inputs.append(f"{name}/{pin.name} is on no net")
                continue
            drivers = netlist.drivers(net)
            if (len(drivers) != 1 or not islands.is_tie(netlist, *drivers[0])
                    or islands.island_of[drivers[0][0]] != islands.island_of[name]):
                inputs.append(f"{name}/{pin.name} is on {net}, which no tie of {islands.island_of[name]} drives alone")
            else:
                tied_count += 1
    gates = sum(1 for cell in islands.cells.values() if cell["kind"] == "gate")
    used = sum(1 for name in islands.used if islands.cells[name]["kind"] == "gate")
    used = f" ({used} used, their listed pins left to the used item)" if used else ""
    report.item("spare gate inputs tied by a tie of their own island", inputs,
                f"{tied_count} inputs of {gates} gates tied{used}" if not inputs else f"{len(inputs)} problems",
                f"{PENDING_NAME}:tied_inputs")
    report.item("spare gate outputs open", outputs, f"{gates} gates{used}", f"{PENDING_NAME}:open_outputs")

    problems = []
    largest = 0
    ties = [cell for cell in islands.cells.values() if cell["kind"] == "tie"]
    for cell in ties:
        name = cell["name"]
        net = netlist.net_of.get((name, islands.tie_pin))
        if net is None:
            problems.append(f"{name}/{islands.tie_pin} is on no net")
            continue
        drivers = netlist.drivers(net)
        loads = netlist.loads(net)
        largest = max(largest, len(loads))
        if drivers != [(name, islands.tie_pin)] or netlist.net_ports(net):
            problems.append(f"{name}: {net} has drivers {drivers} and ports {netlist.net_ports(net)}")
        if len(loads) > islands.tie_loads:
            problems.append(f"{name}: {net} has {len(loads)} loads, over {islands.tie_loads}")
        if not loads:
            problems.append(f"{name}: {net} has no load")
        for instance, pin in loads:
            load = islands.cells.get(instance)
            expected = (load is not None and islands.island_of[instance] == islands.island_of[name]
                        and pin in tied.get(load["master"], []))
            if not expected:
                problems.append(f"{name}: {net} reaches {instance}/{pin}, which is no tied input of {islands.island_of[name]}")
    report.item(f"tie nets: one {islands.tie_master} driving at most {islands.tie_loads} tied inputs of its island",
                problems, f"{len(ties)} ties, at most {largest} loads", f"{PENDING_NAME}:tie_loads")


# Keep-out and pin access
def island_nets(islands, netlist):
    nets = defaultdict(set)
    for (instance, pin), net in netlist.net_of.items():
        if instance in islands.island_of:
            nets[islands.island_of[instance]].add(net)
    return nets


def check_footprints(report, islands, netlist, widening):
    own = island_nets(islands, netlist)
    problems = []
    crossed = set()
    for number, (name, box, rule, _) in enumerate(islands.footprints):
        island = islands.island_of[name]
        found = {}
        # The supply nets reach every spare, so special wiring counts as the island's own
        for net, layer, rect, special in islands.hits.get(number, ()):
            if special or net in own[island] or not overlaps(rect, rule):
                continue
            found.setdefault((net, layer), rect)
        for (net, layer), rect in sorted(found.items()):
            crossed.add(name)
            problems.append(f"{name}: {net} on {layer} at ({rect[0] / UNITS:.3f}, {rect[1] / UNITS:.3f}) "
                            f"({rect[2] / UNITS:.3f}, {rect[3] / UNITS:.3f})")
    report.item(f"spare footprints widened by {widening / UNITS:.2f} um in x clear of other nets' "
                f"{', '.join(BLOCKED_LAYERS)}", problems,
                f"{len(islands.footprints)} cells" if not problems else f"{len(problems)} shapes over {len(crossed)} cells",
                f"{PENDING_NAME}:footprints")


# A pin is reachable where part of its Metal1 lies clear of every other net's Metal1, Via1 and
# Metal2, each widened by its spacing. The widening is square at the corners, which is slightly
# pessimistic. Supply shapes count as other nets here.
def check_access(report, islands, netlist, spacing):
    problems = []
    pins = 0
    for number, (name, box, rule, _) in enumerate(islands.footprints):
        master, x, y, orient = netlist.components[name]
        macro = islands.macros[master]
        held = [(net, layer, widen(rect, spacing[layer])) for net, layer, rect, special in islands.hits.get(number, ())]
        for pin in macro.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            own = netlist.net_of.get((name, pin.name))
            shapes = [place_rect(rect, (x, y), orient, macro.size) for layer, rect in pin.rects if layer == "Metal1"]
            if not shapes:
                problems.append(f"{name}/{pin.name} has no Metal1 shape in the LEF")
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
                problems.append(f"{name}/{pin.name} has no point clear of {', '.join(nets)}")
    report.item(f"spare pins with a Metal1 point clear of other nets' {', '.join(BLOCKED_LAYERS)}", problems,
                f"{len(problems)} of {pins} pins blocked" if problems else f"{pins} pins", f"{PENDING_NAME}:access")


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
        if not key.startswith(f"{PENDING_NAME}:"):
            continue
        if not reason.strip():
            raise Unreadable(f"{path}: row '{line.strip()}' gives no reason")
        rows[key] = reason.strip()
    return rows


def check(arguments):
    report = Report(read_pending(arguments.pending))

    # Libraries and list
    widths, spacing, tech_vias = read_tech_lef(arguments.tech_lef, UNITS)
    for layer in BLOCKED_LAYERS:
        if layer not in spacing:
            raise Unreadable(f"{arguments.tech_lef}: no spacing for {layer}")
    macros = {}
    for path in [arguments.cell_lef] + arguments.macro_lef:
        read_cell_lef(path, UNITS, macros)
    islands = Islands(read_islands(arguments.islands), macros)
    status, ports = read_header(arguments.final)

    # Final layout, keeping the Metal1, Via1 and Metal2 shapes near every spare cell
    metal = max(spacing["Metal1"], spacing["Metal2"])
    reach = max(spacing[layer] for layer in BLOCKED_LAYERS)
    widening = [None]

    def index_cells(layout):
        steps = {row[5] for row in layout.rows}
        if len(steps) != 1:
            raise Unreadable(f"{arguments.final}: rows with site steps {sorted(steps)}")
        widening[0] = metal + steps.pop()
        for name in islands.cells:
            component = layout.components.get(name)
            if component is None or component[1] is None or component[0] not in macros:
                continue
            box = cell_box(macros, *component)
            rule = (box[0] - widening[0], box[1], box[2] + widening[0], box[3])
            near = (box[0] - max(widening[0], reach), box[1] - reach, box[2] + max(widening[0], reach), box[3] + reach)
            islands.footprints.append((name, box, rule, near))
            for bucket in buckets_of(near):
                islands.index[bucket].append(len(islands.footprints) - 1)

    def keep_shape(net, layer, rect, special):
        seen = set()
        for bucket in buckets_of(rect):
            for number in islands.index.get(bucket, ()):
                if number not in seen:
                    seen.add(number)
                    if overlaps(rect, islands.footprints[number][3]):
                        islands.hits[number].append((net, layer, rect, special))

    layout = read_def(arguments.final, keep_shape, BLOCKED_LAYERS, widths, tech_vias, lambda name, pins: True, index_cells)
    if layout.dbu != UNITS:
        raise Unreadable(f"{arguments.final}: {layout.dbu} units a micron, the LEFs are read at {UNITS}")
    if not layout.connections:
        raise Unreadable(f"{arguments.final}: no NETS")
    if not layout.routed:
        raise Unreadable(f"{arguments.final}: no net is routed")
    netlist = Netlist(layout, macros, ports)
    flops = scan_flops(netlist)
    roots, counts = reset_roots(netlist, flops)
    print(f"final layout {arguments.final}: {len(layout.components)} components, {len(layout.connections)} nets, "
          f"{len(layout.routed)} routed")
    print(f"list {arguments.islands}: {len(islands.listing['islands'])} islands, {len(islands.cells)} cells, "
          f"{len(islands.flops())} spare flops")
    print(f"resets: clk {roots['clk']} (root of {counts[roots['clk']]} functional clk flops), hclk {roots['hclk']}")
    if islands.used:
        used_flops = sum(1 for name in islands.used if islands.cells[name]["kind"] == "flop")
        print(f"used: {len(islands.used)} spares, {used_flops} of them flops, "
              f"{sum(len(used) for used in islands.used.values())} pins listed")

    check_list(report, islands, layout.components, status)
    if islands.used:
        check_used(report, islands, netlist)
    check_distances(report, islands, netlist, flops, arguments.radius)
    check_flops(report, islands, netlist, roots)
    check_chains(report, islands, netlist)
    check_ties(report, islands, netlist)
    check_footprints(report, islands, netlist, widening[0])
    check_access(report, islands, netlist, spacing)
    for key in sorted(set(report.pending) - report.used):
        report.item(f"pending row {key}", ["no item of this check has that key"])
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--islands", required=True, help="island list (JSON)")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--radius", type=float, required=True, help="largest distance, um, from a flop to its island")
    parser.add_argument("--pending", help="pending list; its islands_rev2: rows turn a failure into an open item")
    arguments = parser.parse_args()
    try:
        report = check(arguments)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        print("islands rev2: FAIL")
        sys.exit(1)
    except (KeyError, IndexError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL cannot check: {type(error).__name__} {error}")
        print("islands rev2: FAIL")
        sys.exit(1)
    if report.failures:
        print(f"islands rev2: FAIL ({report.failures} items)")
        sys.exit(1)
    if report.open:
        print(f"islands rev2: OPEN ({report.open} items listed as pending, nothing else fails)")
        return
    print("islands rev2: PASS")


if __name__ == "__main__":
    main()
