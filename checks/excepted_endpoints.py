"""Endpoints under each timing exception in two layouts, against sign-off's total for each."""

import argparse
import collections
import json
import os
import re
import sys


class Failure(Exception):
    pass


def read_layout(label, report, tables):
    for path in [report] + tables:
        if not os.path.isfile(path):
            raise Failure(f"{label}: no {path}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("excepted_endpoints", "exceptions"):
        if name not in figures:
            raise Failure(f"{label}: {report} has no figure {name}; run sign-off's exceptions check")
    run = os.path.dirname(os.path.abspath(report))

    exceptions = {}
    others = []
    ends = collections.defaultdict(dict)
    for path in tables:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]
        if not lines or lines[-1] != ["end"]:
            raise Failure(f"{label}: {path} is cut short")
        for number, fields in enumerate(lines, 1):
            kind = fields[0]
            if kind == "layout" and len(fields) == 2:
                if os.path.realpath(fields[1]) != os.path.realpath(os.path.join(run, "layout", "final.odb")):
                    raise Failure(f"{label}: {path} was made on {fields[1]}, not on the run of {report}")
            elif kind == "exception" and len(fields) == 6:
                exceptions[(fields[1], int(fields[2]))] = fields[5]
            elif kind == "other" and len(fields) == 4:
                others.append((fields[1], fields[3]))
            elif kind == "endpoint" and len(fields) == 11:
                mode, index, pin = fields[1], int(fields[2]), fields[3]
                ends[(mode, index)][pin] = dict(zip(
                    ("master", "kind", "start", "start_master", "start_kind", "sides", "roles"), fields[4:]))
            elif kind != "end":
                raise Failure(f"{label}: {path} line {number} cannot be read")
    for key in ends:
        if key not in exceptions:
            raise Failure(f"{label}: endpoints for an exception that is not listed, {key}")

    found = sum(len(ends[key]) for key in exceptions)
    if found != figures["excepted_endpoints"]:
        raise Failure(f"{label}: the exceptions cover {found} endpoints here, and sign-off reports "
                      f"{figures['excepted_endpoints']} in {report}")
    if len(exceptions) + len(others) != figures["exceptions"]:
        raise Failure(f"{label}: {len(exceptions)} path exceptions and {len(others)} others here, and sign-off "
                      f"reports {figures['exceptions']} exceptions in {report}")
    return dict(label=label, exceptions=exceptions, others=others, ends=ends, total=found)


def short(text):
    text = re.sub(r"\[get_\w+ \{?([^}\]]*)\}?\]", r"\1", text)
    text = text.replace(" -ignore_clock_latency", "")
    match = re.match(r"(set_(?:max|min)_delay)(.*) ([0-9.]+)$", text)
    if match:
        text = f"{match.group(1)} {float(match.group(3)):g}{match.group(2)}"
    return text


def cell_type(master):
    return re.sub(r"_\d+$", "", master)


def describe(pin, end, spares):
    instance, _, port = pin.rpartition("/")
    if instance in spares:
        return f"spare flop {port}" if end["kind"] == "register" else f"spare {end['master']} {port}"
    if end["kind"] == "port":
        return "port"
    return f"{end['kind']} {cell_type(end['master'])} {port}"


def compare(base, new, spares):
    if set(base["exceptions"].items()) != set(new["exceptions"].items()):
        raise Failure(f"{base['label']} and {new['label']} do not have the same exceptions")
    rows = []
    findings = []
    for key in sorted(new["exceptions"], key=lambda key: (key[0] != "func", key[1])):
        before = base["ends"].get(key, {})
        after = new["ends"].get(key, {})
        added = {pin: after[pin] for pin in after.keys() - before.keys()}
        dropped = {pin: before[pin] for pin in before.keys() - after.keys()}

        # A pin that synthesis named afresh: same cell type, pin, start and sides
        renamed = []
        for pin, end in sorted(added.items()):
            for old, was in sorted(dropped.items()):
                if (old.rpartition("/")[2] == pin.rpartition("/")[2] and end["start"] == was["start"]
                        and cell_type(end["master"]) == cell_type(was["master"]) and end["sides"] == was["sides"]
                        and end["kind"] == was["kind"] and pin.rpartition("/")[0] not in spares):
                    renamed.append((old, pin))
                    del dropped[old]
                    break
        for old, pin in renamed:
            del added[pin]

        notes = []
        kinds = collections.Counter(describe(pin, end, spares) for pin, end in added.items())
        notes += [f"{count} {what}" for what, count in sorted(kinds.items())]
        kinds = collections.Counter(describe(pin, end, base["spares"]) for pin, end in dropped.items())
        notes += [f"{count} {what} no longer" for what, count in sorted(kinds.items())]
        if renamed and not notes:
            notes.append("none")
        notes += [f"{old} ({cell_type(after[pin]['master'])}) renamed {pin}" for old, pin in renamed]
        for pin, end in sorted(added.items()):
            if pin.rpartition("/")[0] not in spares:
                findings.append(f"{key[0]}: {short(new['exceptions'][key])} now covers {pin} "
                                f"({end['kind']} {end['master']}, from {end['start']}, {end['start_kind']})")
        rows.append((f"{key[0]}: {short(new['exceptions'][key])}", len(before), len(after),
                     len(after) - len(before), ", ".join(notes) or "none"))

    if sorted(base["others"]) != sorted(new["others"]):
        raise Failure(f"{base['label']} and {new['label']} do not have the same case analysis and other settings")
    for mode, text in sorted(new["others"]):
        rows.append((f"{mode}: {short(text)}", "-", "-", "-", "not counted"))
    rows.append(("total", base["total"], new["total"], new["total"] - base["total"], ""))
    return rows, findings


def table(rows, labels):
    header = ("exception", f"endpoints in {labels[0]}", f"in {labels[1]}", "difference", "new endpoints")
    cells = [header] + [tuple(f"{value:+,d}" if column == 3 and isinstance(value, int) and value
                              else f"{value:,d}" if isinstance(value, int) else str(value)
                              for column, value in enumerate(row)) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def spare_names(path):
    if not os.path.isfile(path):
        raise Failure(f"no island list {path}")
    with open(path) as handle:
        islands = json.load(handle)["islands"]
    return {cell["name"] for island in islands for cell in island["cells"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs="+", action="append", required=True,
                        metavar=("LABEL REPORT", "TABLE"),
                        help="a label, sign-off's report.json and the endpoint tables of its modes; base layout first")
    parser.add_argument("--islands", nargs=2, required=True, metavar=("BASE", "NEW"),
                        help="the island lists that name each layout's spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if len(arguments.layout) != 2 or any(len(entry) < 3 for entry in arguments.layout):
            raise Failure("give --layout twice, each with a label, a report.json and at least one table")
        layouts = [read_layout(entry[0], entry[1], entry[2:]) for entry in arguments.layout]
        for layout, islands in zip(layouts, arguments.islands):
            layout["spares"] = spare_names(islands)
        rows, findings = compare(layouts[0], layouts[1], layouts[1]["spares"])
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    text = table(rows, [layout["label"] for layout in layouts])
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    for layout in layouts:
        print(f"{layout['label']}: {layout['total']:,d} endpoints, as sign-off reports")
    if findings:
        print(f"FAIL endpoints newly covered outside the spare cells: {len(findings)}")
        for finding in findings:
            print(f"    {finding}")
        return 1
    print(f"PASS every endpoint newly covered in {layouts[1]['label']} is on a spare cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
