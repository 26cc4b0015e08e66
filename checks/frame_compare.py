#!/usr/bin/env python3
"""Compares the fused streams of gate-level runs with each other and with the case's out.hex."""

import argparse
import re
import sys
from pathlib import Path

FRAME_LINE = re.compile(r"^FRAME pixels (\d+) expected (\d+) cycles (\d+)$", re.M)


def expected_stream(path):
    lines = [line.strip().lower() for line in Path(path).read_text().splitlines()]
    return "".join(line + "\n" for line in lines if line and not line.startswith("//"))


def first_difference(left, right):
    left_pixels, right_pixels = left.splitlines(), right.splitlines()
    for index, (a, b) in enumerate(zip(left_pixels, right_pixels)):
        if a != b:
            return "pixel %d: %s against %s" % (index, a, b)
    return "lengths %d and %d pixels" % (len(left_pixels), len(right_pixels))


def check_run(name, stream_path, log_path, expected, failures):
    """Figures of one run; its faults go to failures."""
    count = expected.count("\n")
    figures = {"name": name, "pixels": "-", "cycles": "-", "matches": "no"}
    status_path = Path(log_path).with_suffix(".status")
    status = status_path.read_text().strip() if status_path.exists() else None
    if status is None:
        failures.append("%s: no exit status at %s, the run did not end" % (name, status_path))
    elif status == "124":
        failures.append("%s: the simulation ran out of time" % name)
    elif status != "0":
        failures.append("%s: the simulation exited with %s, see %s" % (name, status, log_path))

    log = Path(log_path).read_text(errors="replace") if Path(log_path).exists() else ""
    frame = FRAME_LINE.search(log)
    if not frame:
        failures.append("%s: the bench did not finish the frame, see %s" % (name, log_path))
    else:
        figures["cycles"] = frame.group(3)
        if int(frame.group(2)) != count:
            failures.append("%s: the bench expected %s pixels, out.hex holds %d" % (name, frame.group(2), count))
    if "BENCH PASS" not in log:
        failures.append("%s: no BENCH PASS in %s" % (name, log_path))
    # The sky130 macro leaves a word undefined when one port writes it as the other reads it
    collisions = log.count("Writing and reading")
    if collisions:
        failures.append("%s: %d cycles write and read one macro word at once" % (name, collisions))

    if not Path(stream_path).exists():
        failures.append("%s: no stream at %s" % (name, stream_path))
        return figures, None
    raw = Path(stream_path).read_bytes()
    stream = raw.decode("ascii", "replace")
    figures["pixels"] = str(stream.count("\n"))
    if stream.count("\n") != count:
        failures.append("%s: %d pixels, the case has %d" % (name, stream.count("\n"), count))
    if stream == expected:
        figures["matches"] = "yes"
    else:
        failures.append("%s: differs from out.hex at %s" % (name, first_difference(stream, expected)))
    return figures, raw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expected", required=True, help="the case's out.hex")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "STREAM", "LOG"),
                        help="a run's name, its stream and its simulation log")
    arguments = parser.parse_args()
    if len(arguments.run) < 2:
        parser.error("two runs or more are compared")

    expected = expected_stream(arguments.expected)
    if not expected:
        print("FAIL %s holds no pixel" % arguments.expected)
        return 1
    failures = []
    results = [check_run(name, stream, log, expected, failures) for name, stream, log in arguments.run]

    print("%-10s %8s %8s  %s" % ("run", "pixels", "cycles", "equal to out.hex"))
    for figures, _ in results:
        print("%-10s %8s %8s  %s" % (figures["name"], figures["pixels"], figures["cycles"], figures["matches"]))

    reference_name, reference = results[0][0]["name"], results[0][1]
    for figures, stream in results[1:]:
        if reference is None or stream is None:
            continue
        if stream != reference:
            failures.append("%s and %s differ at %s" % (reference_name, figures["name"],
                                                         first_difference(reference.decode("ascii", "replace"),
                                                                          stream.decode("ascii", "replace"))))

    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1
    print("frames identical: %s, %d pixels" % (", ".join(f["name"] for f, _ in results), expected.count("\n")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
