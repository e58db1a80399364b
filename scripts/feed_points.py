#!/usr/bin/env python3
# ===========================================================================
# feed_points.py : supply feed points where chip straps cross
# ===========================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")

BEGIN_MARKER = "# begin feed points"
END_MARKER = "# end feed points"


class FeedPointError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_layout(path):
    """Database units per um, die box in units, and the SPECIALNETS text."""
    path = Path(path)
    if not path.is_file():
        raise FeedPointError(f"{path} does not exist")
    text = re.sub(r"(?m)^\s*#.*$", "", path.read_text(errors="replace"))

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise FeedPointError(f"{path} has no UNITS DISTANCE MICRONS statement")
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    values = [int(value) for value in re.findall(r"-?\d+", die[1])] if die else []
    if len(values) < 4 or len(values) % 2:
        raise FeedPointError(f"{path} has no readable DIEAREA")
    xs, ys = values[0::2], values[1::2]

    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise FeedPointError(f"{path} has no SPECIALNETS section")
    return int(units[1]), (min(xs), min(ys), max(xs), max(ys)), section[1]


def vertical_stripes(special_nets, net, layer):
    """(x, bottom, top) in database units of each upright stripe of the net on the layer."""
    match = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);", special_nets, re.S | re.M)
    if not match:
        return None
    stripes = set()
    for found in STRIPE.finditer(match[1]):
        if found[1] != layer:
            continue
        x0, y0 = int(found[3]), int(found[4])
        x1 = x0 if found[5] == "*" else int(found[5])
        y1 = y0 if found[6] == "*" else int(found[6])
        if x0 == x1 and y0 != y1:
            stripes.add((x0, min(y0, y1), max(y0, y1)))
    return sorted(stripes)


def layout_points(path, nets, layer, pitch):
    """Feed points of each net as a set of (layer, x nm, y nm)."""
    units, die, special_nets = read_layout(path)
    to_nm = 1000.0 / units
    pitch_nm = round(pitch * 1000)
    rows = range(round(die[1] * to_nm) + pitch_nm // 2, round(die[3] * to_nm) + 1, pitch_nm)

    points = {}
    for net in nets:
        stripes = vertical_stripes(special_nets, net, layer)
        if stripes is None:
            raise FeedPointError(f"{path} has no special net {net}")
        if not stripes:
            raise FeedPointError(f"{path} has no {layer} stripes of {net}")
        points[net] = {(layer, round(x * to_nm), y)
                       for x, bottom, top in stripes for y in rows
                       if bottom * to_nm <= y <= top * to_nm}
        if not points[net]:
            raise FeedPointError(f"no {layer} stripe of {net} in {path} crosses a chip strap")
    return points


# ---------------------------------------------------------------------------
# Sign-off configuration
# ---------------------------------------------------------------------------

def point_text(point):
    layer, x, y = point
    return f'["{layer}", {x / 1000:.3f}, {y / 1000:.1f}]'


def sources_block(points):
    lines = []
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        for x in sorted({point[1] for point in net_points}):
            row = sorted(point for point in net_points if point[1] == x)
            lines.append("  " + ", ".join(point_text(point) for point in row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def marked_block(text, config):
    """Offsets of the text between the two marker lines."""
    lines = text.splitlines(keepends=True)
    begins = [index for index, line in enumerate(lines) if line.strip() == BEGIN_MARKER]
    ends = [index for index, line in enumerate(lines) if line.strip() == END_MARKER]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise FeedPointError(f"{config} must hold one '{BEGIN_MARKER}' line and, after it, "
                             f"one '{END_MARKER}' line around the sources lists")
    start = sum(len(line) for line in lines[:begins[0] + 1])
    end = sum(len(line) for line in lines[:ends[0]])
    return start, end


def listed_points(text, config, nets):
    """Feed points of each net as the configuration lists them."""
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise FeedPointError(f"{config} cannot be read: {error}")
    power = data.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict):
        raise FeedPointError(f"{config} has no [power] sources")
    others = sorted(set(sources) - set(nets))
    if others:
        raise FeedPointError(f"{config} lists sources of {', '.join(others)}, which are not checked "
                             f"against the layout")

    points = {}
    for net in nets:
        entries = sources.get(net)
        if not isinstance(entries, list):
            raise FeedPointError(f"{config} has no sources.{net} list")
        if not entries:
            raise FeedPointError(f"sources.{net} in {config} is empty")
        points[net] = set()
        for index, entry in enumerate(entries):
            readable = (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                        and all(isinstance(value, (int, float)) and not isinstance(value, bool)
                                for value in entry[1:]))
            if not readable:
                raise FeedPointError(f"entry {index + 1} of sources.{net} in {config} is not "
                                     f"[layer, x, y]: {entry!r}")
            point = (entry[0], round(entry[1] * 1000), round(entry[2] * 1000))
            if point in points[net]:
                raise FeedPointError(f"sources.{net} in {config} lists {point_text(point)} twice")
            points[net].add(point)
    return points


def differences(listed, layout):
    """One line for each net whose listed points differ from the layout's."""
    found = []
    for net in layout:
        only_listed = listed[net] - layout[net]
        only_layout = layout[net] - listed[net]
        if not only_listed and not only_layout:
            continue
        first = min(only_listed | only_layout)
        side = "only the list has" if first in only_listed else "only the layout has"
        found.append(f"sources.{net} differs from the layout at {point_text(first)}, which {side} "
                     f"({len(listed[net])} listed, {len(layout[net])} in the layout, "
                     f"{len(only_listed)} only listed, {len(only_layout)} only in the layout)")
    return found


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check(args, layout):
    text = Path(args.check).read_text()
    listed = listed_points(text, args.check, args.nets)
    marked_block(text, args.check)
    found = differences(listed, layout)
    for line in found:
        print(f"FAIL feed_points: {line}")
    if found:
        print(f"write the list again from {args.def_file} with: {args.write_hint}")
        return 1
    counts = ", ".join(f"{net} {len(points)}" for net, points in layout.items())
    print(f"PASS feed_points: {args.check} matches {args.def_file} ({counts} points)")
    return 0


def write(args, layout):
    config = Path(args.write)
    text = config.read_text()
    start, end = marked_block(text, config)
    written = text[:start] + sources_block(layout) + text[end:]

    # The new text is read back before it replaces the file, so that a list
    # that does not round-trip is never written
    found = differences(listed_points(written, config, args.nets), layout)
    if found:
        raise FeedPointError(f"the written list would not match the layout: {found[0]}")
    if written == text:
        print(f"{config} already matches {args.def_file}")
        return 0
    temporary = config.with_name(config.name + ".new")
    temporary.write_text(written)
    os.replace(temporary, config)
    counts = ", ".join(f"{net} {len(points)}" for net, points in layout.items())
    print(f"wrote the feed points of {args.def_file} to {config} ({counts} points)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the [power] sources where the chip's straps "
                                                 "cross the block's.")
    parser.add_argument("def_file", help="placed or routed design (DEF) with its supply grid")
    parser.add_argument("--layer", default="M7", help="the block's top supply layer, upright straps")
    parser.add_argument("--pitch", type=float, default=40.0, help="pitch of the chip's crossing straps, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--check", metavar="TOML", help="compare the sources lists in TOML with the layout")
    action.add_argument("--write", metavar="TOML", help="replace the lists between the markers in TOML")
    parser.add_argument("--write-hint", help="command named when a check fails")
    args = parser.parse_args()
    if args.write_hint is None:
        args.write_hint = f"{sys.argv[0]} {args.def_file} --write {args.check}"

    try:
        for config in filter(None, (args.check, args.write)):
            if not Path(config).is_file():
                raise FeedPointError(f"{config} does not exist")
        layout = layout_points(args.def_file, args.nets, args.layer, args.pitch)
        if args.check:
            return check(args, layout)
        if args.write:
            return write(args, layout)
    except FeedPointError as error:
        print(f"FAIL feed_points: {error}")
        return 1
    sys.stdout.write(sources_block(layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
