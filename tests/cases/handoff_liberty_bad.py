#!/usr/bin/env python3
"""Writes a copy of a timing model with the clock to output of one pin scaled."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="out_data[3]")
    parser.add_argument("--scale", type=float, default=1.5)
    arguments = parser.parse_args()

    with open(arguments.lib) as source:
        text = source.read()

    # The pin's group, up to its closing brace
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"no pin {arguments.pin} in {arguments.lib}")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break

    def scaled(match):
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number[0]) * arguments.scale:.5f}", match[2])
        return match[1] + values

    # Every cell_rise and cell_fall table of the pin, early and late
    body, count = re.subn(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()([^;]*)",
                          scaled, text[start:end + 1])
    if count != 4:
        sys.exit(f"{count} clock-to-output tables at {arguments.pin}, where 4 were expected")
    with open(arguments.out, "w") as output:
        output.write(text[:start] + body + text[end + 1:])
    print(f"{arguments.out}: clock to output of {arguments.pin} times {arguments.scale:g} in {count} tables")


if __name__ == "__main__":
    main()
