#!/usr/bin/env python3
# ===========================================================================
# block_clock_lead.py : clock insertion delay of a block's timing view
# ===========================================================================

import argparse
import re
import sys
from bisect import bisect_right


def fail(message):
    sys.exit(f"block_clock_lead: {message}")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"\\]+", text) if value]


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in the library")


def interpolate(index, values, slew):
    if len(index) != len(values) or len(index) < 2:
        fail("table and index differ in length")
    slot = min(max(bisect_right(index, slew) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    weight = (slew - low) / (high - low)
    return values[slot] + weight * (values[slot + 1] - values[slot])


def clock_tree_delay(text, pin, kind, edge, slew):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not match:
        fail(f"no pin {pin} in the library")
    body = group_body(text, match.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.end())
        if not re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;" % kind, arc):
            continue
        table = re.search(r"\bcell_%s\s*\(\s*(\w+)\s*\)" % edge, arc)
        if not table:
            fail(f"the {kind} clock tree path of {pin} has no cell_{edge} table")
        table_body = group_body(arc, table.end())
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1))
        own_index = re.search(r"index_1\s*\((.*?)\)\s*;", table_body, re.S)
        if own_index:
            index = numbers(own_index.group(1))
        else:
            template = re.search(r"lu_table_template\s*\(\s*%s\s*\)" % table.group(1), text)
            if not template:
                fail(f"no template {table.group(1)} in the library")
            index = numbers(re.search(r"index_1\s*\((.*?)\)\s*;", group_body(text, template.end()), re.S).group(1))
        return interpolate(index, values, slew)
    fail(f"pin {pin} has no {kind}_clock_tree_path arc")


def main():
    parser = argparse.ArgumentParser(description="Print the insertion delay of a block's clock tree at a "
                                                 "clock slew (max path, rising edge), and its lead over the "
                                                 "min path at an ideal edge, in the library's time unit.")
    parser.add_argument("--lib", required=True, help="the block's timing view (Liberty)")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--slew", type=float, required=True, help="clock slew at the pin")
    args = parser.parse_args()
    try:
        with open(args.lib) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.lib}: {error.strerror}")
    insertion = clock_tree_delay(text, args.pin, "max", "rise", args.slew)
    ideal = clock_tree_delay(text, args.pin, "min", "rise", 0.0)
    print(f"{insertion:.1f} {insertion - ideal:.1f}")


if __name__ == "__main__":
    main()
