#!/usr/bin/env python3
"""Copies a hand-off view with one deliberate fault, for the self-test of make views-check."""

import argparse
import re
import sys


def slow_arc(text, pin, factor):
    """Scales the rising delay table of the first arc of a Liberty pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the Liberty")
    table = re.compile(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)')
    found = table.search(text, start)
    if not found or text.find('pin("', start + 1, found.start()) >= 0:
        sys.exit(f"pin {pin} has no rising delay table")
    values = ",".join(f"{float(value) * factor:.5f}" for value in found.group(1).split(","))
    return text[: found.start(1)] + values + text[found.end(1):]


def pin_group(text, pin):
    """Returns the start and end of a Liberty pin group."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the Liberty")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"pin {pin} is not closed")


def late_arcs(text, late_text, pin):
    """Puts the late view's arcs of one output pin into the early view."""
    start, end = pin_group(text, pin)
    late_start, late_end = pin_group(late_text, pin)
    late_group = late_text[late_start:late_end]
    if "timing_type : rising_edge;" not in late_group:
        sys.exit(f"pin {pin} has no clock-to-output arc")
    if late_group == text[start:end]:
        sys.exit(f"the early and late arcs of pin {pin} are already the same")
    return text[:start] + late_group + text[end:]


def drop_pin(text, pin):
    """Removes one PIN ... END block from a LEF macro."""
    block = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.S | re.M)
    stripped, count = block.subn("", text)
    if count != 1:
        sys.exit(f"found {count} LEF pins named {pin}")
    return stripped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["liberty", "early", "lef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, default=1.02)
    parser.add_argument("--late", help="the late view whose arcs replace the early ones")
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    if args.kind == "liberty":
        text = slow_arc(text, args.pin, args.factor)
    elif args.kind == "early":
        if not args.late:
            sys.exit("an early fault needs --late")
        with open(args.late) as file:
            text = late_arcs(text, file.read(), args.pin)
    else:
        text = drop_pin(text, args.pin)
    with open(args.target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
