#!/usr/bin/env python3
# ===========================================================================
# region_tracks.py : drawn track use per layer in a region
# ===========================================================================

"""Count the routing tracks that the drawn signal wires of a routed DEF use
in a rectangle, layer by layer, against the tracks that the supply straps
leave free there. Tracks of a vertical layer are counted on horizontal cut
lines across the rectangle, and those of a horizontal layer on vertical
ones."""

import argparse
import bisect
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import LayoutError, def_section, route_segments, track_positions  # noqa: E402


def fail(message):
    sys.exit(f"region_tracks: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--region", nargs=4, type=float,
                       metavar=("X1", "Y1", "X2", "Y2"), help="rectangle in um")
    where.add_argument("--spine", nargs=2, metavar=("MASTER", "LEF"),
                       help="the channel between two columns of the master's instances, "
                            "with the master's size from its LEF")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--step", type=float, default=0.57, help="cut line step in um")
    parser.add_argument("--keep-every", nargs=2, action="append", default=[],
                        metavar=("LAYER", "N"),
                        help="only every Nth track of the layer is open, as over a block "
                             "that keeps tracks for its parent")
    parser.add_argument("--keep-phase", type=int, default=2,
                        help="index of the first open track within each group of N")
    parser.add_argument("--adjustment", nargs=2, action="append", default=[],
                        metavar=("LAYER", "SHARE"),
                        help="global-route adjustment of the layer; adds the global router's "
                             "capacity, each gcell edge's open tracks times one less the "
                             "share, rounded down")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_tech(path, layers):
    text = open(path).read()
    rules = {}
    for layer in layers:
        block = re.search(r"^LAYER\s+" + re.escape(layer) + r"\s*\n(.*?)^END\s+" + re.escape(layer),
                          text, re.M | re.S)
        if not block:
            fail(f"layer {layer} not in {path}")
        body = block.group(1)
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        if not (direction and width and spacing):
            fail(f"direction, width or spacing of {layer} not found")
        rules[layer] = (direction.group(1), float(width.group(1)), float(spacing.group(1)))
    return rules


def spine_region(text, units, master, lef):
    """Rectangle between the west and east columns of a block's instances."""
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.M)
    if not size:
        fail(f"no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))
    places = [(int(x) / units, int(y) / units, orient) for x, y, orient in re.findall(
        r"^\s*-\s+\S+\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        text, re.M)]
    if not places:
        fail(f"no placed instance of {master}")
    for _, _, orient in places:
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"instance of {master} turned {orient}; only upright columns are handled")
    lefts = sorted({x for x, _, _ in places})
    middle = (lefts[0] + lefts[-1] + width) / 2
    west = [x + width for x, _, _ in places if x + width <= middle]
    east = [x for x, _, _ in places if x >= middle]
    if not west or not east:
        fail(f"instances of {master} do not stand in two columns")
    return max(west), min(y for _, y, _ in places), min(east), max(y + height for _, y, _ in places)


def main():
    arguments = parse_arguments()
    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail("no UNITS line")
    units = float(units.group(1))
    rules = read_tech(arguments.tech_lef, arguments.layers)
    keep = {layer: int(every) for layer, every in arguments.keep_every}
    adjustment = {layer: float(share) for layer, share in arguments.adjustment}
    grid = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)",
                                               text, re.M):
        grid.setdefault(axis, []).append((int(start) / units, int(count), int(step) / units))
    if adjustment and set(grid) != {"X", "Y"}:
        fail("no GCELLGRID lines for the global router's capacity")
    if arguments.spine:
        x1, y1, x2, y2 = spine_region(text, units, *arguments.spine)
    else:
        x1, y1, x2, y2 = arguments.region

    # Wires and straps
    wires = {layer: [] for layer in arguments.layers}
    for layer, ax, ay, bx, by, _ in route_segments(def_section(text, "NETS"), rules, special=False):
        wires[layer].append((ax / units, ay / units, bx / units, by / units))
    straps = {layer: [] for layer in arguments.layers}
    for layer, ax, ay, bx, by, width in route_segments(def_section(text, "SPECIALNETS"), rules, special=True):
        straps[layer].append((ax / units, ay / units, bx / units, by / units, width / units))

    rows = []
    for layer in arguments.layers:
        direction, width, spacing = rules[layer]
        vertical = direction == "VERTICAL"

        # Cross-track axis (a) and along-track axis (b) of the region
        a_low, a_high = (x1, x2) if vertical else (y1, y2)
        b_low, b_high = (y1, y2) if vertical else (x1, x2)
        positions = [p for p in track_positions(text, layer, direction, units) if a_low <= p <= a_high]
        if layer in keep:
            positions = positions[arguments.keep_phase % keep[layer]::keep[layer]]

        cuts = []
        b = b_low + arguments.step / 2
        while b < b_high:
            cuts.append(b)
            b += arguments.step

        used = [set() for _ in cuts]
        length = 0.0
        for ax, ay, bx, by in wires[layer]:
            a_start, a_end = (ax, bx) if vertical else (ay, by)
            b_start, b_end = sorted((ay, by) if vertical else (ax, bx))
            if a_start != a_end:
                continue
            if not a_low <= a_start <= a_high:
                continue
            low, high = max(b_start, b_low), min(b_end, b_high)
            if low >= high:
                continue
            length += high - low
            for index, cut in enumerate(cuts):
                if low <= cut <= high:
                    used[index].add(round(a_start, 4))

        # Tracks that a strap covers, found by bisection on the sorted positions
        covering = []
        for ax, ay, bx, by, strap_width in straps[layer]:
            a_start, a_end = (ax, bx) if vertical else (ay, by)
            b_start, b_end = sorted((ay, by) if vertical else (ax, bx))
            if a_start != a_end or b_end < b_low or b_start > b_high:
                continue
            # A track exactly at spacing from the strap's edge stays open
            reach = strap_width / 2 + spacing + width / 2 - 1e-6
            first = bisect.bisect_right(positions, a_start - reach)
            last = bisect.bisect_left(positions, a_start + reach)
            if first < last:
                covering.append((b_start, b_end, range(first, last)))

        # Gcell of each track across the layer's direction
        if adjustment.get(layer) is not None:
            origin, _, step = grid["X" if vertical else "Y"][0]
            gcell_of = [int((position - origin) // step) for position in positions]

        free_counts = []
        capacities = []
        for cut in cuts:
            blocked = set()
            for b_start, b_end, indices in covering:
                if b_start <= cut <= b_end:
                    blocked.update(indices)
            free_counts.append(len(positions) - len(blocked))
            if adjustment.get(layer) is not None:
                per_gcell = {}
                for index, gcell in enumerate(gcell_of):
                    if index not in blocked:
                        per_gcell[gcell] = per_gcell.get(gcell, 0) + 1
                capacities.append(sum(math.floor(count * (1 - adjustment[layer]) + 1e-9)
                                      for count in per_gcell.values()))

        counts = [len(tracks_used) for tracks_used in used]
        if not counts:
            fail(f"region too small for a cut line on {layer}")
        free = statistics.mean(free_counts)
        capacity = "%9.1f" % statistics.mean(capacities) if capacities else "%9s" % "n/a"
        rows.append((layer, direction.lower(), len(positions), free, capacity, statistics.mean(counts),
                     sorted(counts)[int(0.9 * (len(counts) - 1))], max(counts),
                     100.0 * statistics.mean(counts) / free if free else 0.0, length))

    with open(arguments.report, "w") as report:
        report.write(f"Region {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um, cut lines every {arguments.step} um\n\n")
        report.write("layer  direction   tracks    free  router cap.  used mean  used p90  used max  use %  drawn um\n")
        for row in rows:
            report.write("%-6s %-10s %7d %7.1f %12s %10.1f %9d %9d %6.1f %9.0f\n" % row)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        fail(error)
