#!/usr/bin/env python3
# ===========================================================================
# slice_tracks.py : the top's free and used tracks over each block
# ===========================================================================

"""Count, for each placed instance of a block in a routed DEF, the parent's
tracks of one layer over the block's height, those that a minimum-width
wire can take past every shape of the block's abstract on that layer, and
those of the free tracks that the parent's drawn signal wires use over the
block."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from layout_db import LayoutError, def_section, route_segments, track_positions  # noqa: E402

EPSILON = 1e-6
UPRIGHT = ("N", "S", "FN", "FS")


def fail(message):
    sys.exit(f"slice_tracks: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the parent")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--master", required=True, help="the block's master name")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--grid", help="the block's reserved track grid: layer, first track centre, "
                                       "pitch and half width kept free, in um")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Rules of the layer
# ---------------------------------------------------------------------------

def layer_rules(path, layer):
    """Direction, minimum width and spacing table of a routing layer. The
    table is a list of (width, [(run length, spacing), ...]) rows."""
    text = read_text(path, "technology LEF")
    block = re.search(r"^\s*LAYER\s+" + re.escape(layer) + r"\s*\n(.*?)^\s*END\s+" + re.escape(layer) + r"\b",
                      text, re.M | re.S)
    if not block:
        fail(f"layer {layer} not in {path}")
    body = block.group(1)
    direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
    width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
    spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
    if not (direction and width):
        fail(f"direction or width of {layer} not found in {path}")

    table = []
    found = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*?)\s*;", body, re.M | re.S)
    if found:
        words = found.group(1).split()
        split = words.index("WIDTH") if "WIDTH" in words else len(words)
        runs = [float(word) for word in words[:split]]
        for row in " ".join(words[split:]).split("WIDTH")[1:]:
            values = [float(value) for value in row.split()]
            if len(values) != len(runs) + 1:
                fail(f"spacing table row of {layer} with {len(values) - 1} values for {len(runs)} run lengths")
            table.append((values[0], list(zip(runs, values[1:]))))
    elif spacing:
        table.append((0.0, [(0.0, float(spacing.group(1)))]))
    if not table:
        fail(f"no spacing rule for {layer} in {path}")
    return direction.group(1), float(width.group(1)), table


def spacing_to(table, width, run):
    """Spacing that a shape of the given width needs to a parallel wire
    alongside it over the given run length."""
    row = table[0][1]
    for row_width, columns in table[1:]:
        if width > row_width + EPSILON:
            row = columns
    spacing = row[0][1]
    for run_length, value in row:
        if run >= run_length - EPSILON:
            spacing = value
    return spacing


# ---------------------------------------------------------------------------
# Abstract shapes in the parent's frame
# ---------------------------------------------------------------------------

def block_shapes(master, layer):
    """(kind, box, width for the spacing rules) of every shape on the layer,
    where kind is supply, pin or obstruction."""
    shapes = []
    for pin, boxes in master.pin_boxes.items():
        kind = "supply" if master.pins[pin]["use"] in ("POWER", "GROUND") else "pin"
        for shape_layer, box in boxes:
            if shape_layer == layer:
                shapes.append((kind, tuple(box), min(box[2] - box[0], box[3] - box[1])))
    for shape_layer, box, rule_width in master.obstructions:
        if shape_layer == layer:
            width = rule_width if rule_width is not None else min(box[2] - box[0], box[3] - box[1])
            shapes.append(("obstruction", tuple(box), width))
    return shapes


def placed_shape(box, master, component):
    x1, y1 = layout_db.transform_point(box[0], box[1], master, component.orient)
    x2, y2 = layout_db.transform_point(box[2], box[3], master, component.orient)
    return (component.x + min(x1, x2), component.y + min(y1, y2),
            component.x + max(x1, x2), component.y + max(y1, y2))


def read_grid(path, layer):
    words = read_text(path, "reserved track grid").split()
    if len(words) != 4 or words[0] != layer:
        fail(f"{path} does not hold a {layer} grid as layer, centre, pitch and half width")
    try:
        origin, pitch, keep = (float(word) for word in words[1:])
    except ValueError:
        fail(f"{path} does not hold a {layer} grid as layer, centre, pitch and half width")
    if pitch <= 0:
        fail(f"reserved track pitch {pitch} in {path}")
    return origin, pitch, keep


def on_grid(local, grid):
    origin, pitch, _ = grid
    steps = (local - origin) / pitch
    return steps > -EPSILON and abs(steps - round(steps)) * pitch < EPSILON


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    layer = arguments.layer
    direction, wire_width, table = layer_rules(arguments.tech_lef, layer)
    if direction != "HORIZONTAL":
        fail(f"{layer} runs {direction.lower()}; only a horizontal layer over the block is counted")

    read_text(arguments.lef, "block abstract")
    try:
        masters = layout_db.read_lef([arguments.lef])
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {arguments.lef}: {error}")
    master = masters.get(arguments.master)
    if master is None or not master.width or not master.height:
        fail(f"no {arguments.master} with a SIZE in {arguments.lef}")
    shapes = block_shapes(master, layer)
    if not shapes:
        fail(f"no {layer} shape in the abstract of {arguments.master}")
    grid = read_grid(arguments.grid, layer) if arguments.grid else None

    text = read_text(arguments.def_file, "DEF")
    if not re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+\d+", text, re.M):
        fail(f"no UNITS line in {arguments.def_file}")
    try:
        design = layout_db.read_def(arguments.def_file, masters, with_nets=False)
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {arguments.def_file}: {error}")
    units = design.units
    instances = sorted((component for component in design.components.values()
                        if component.master == arguments.master and component.status),
                       key=lambda component: component.name)
    if not instances:
        fail(f"no placed instance of {arguments.master} in {arguments.def_file}")
    for component in instances:
        if component.orient not in UPRIGHT:
            fail(f"instance {layout_db.plain_name(component.name)} turned {component.orient}; "
                 f"the block's {layer} tracks run along the parent's only when it stands upright")

    positions = track_positions(text, layer, direction, units)
    wires = [(ax / units, ay / units, bx / units, by / units)
             for _, ax, ay, bx, by, _ in route_segments(def_section(text, "NETS"), {layer}, special=False)]

    rows = []
    for component in instances:
        x1, y1, x2, y2 = layout_db.placed_box(component, master)
        tracks = [position for position in positions if y1 - EPSILON <= position <= y2 + EPSILON]

        # Tracks that a minimum-width wire across the block cannot take
        closed = {}
        pins = []
        for kind, box, shape_width in shapes:
            sx1, sy1, sx2, sy2 = placed_shape(box, master, component)
            if kind == "pin":
                pins.append((sx1, sy1, sx2, sy2))
            reach = spacing_to(table, max(shape_width, wire_width), sx2 - sx1) + wire_width / 2 - EPSILON
            for position in tracks:
                if sy1 - reach < position < sy2 + reach:
                    closed.setdefault(position, kind)
        free = [position for position in tracks if position not in closed]

        # Reserved tracks in the block's own frame
        reserved = []
        if grid:
            flipped = component.orient in ("S", "FS")
            for position in tracks:
                local = (y2 - position) if flipped else (position - y1)
                if on_grid(local, grid):
                    reserved.append(position)
            if not reserved:
                fail(f"no {layer} track of the DEF lies on the reserved grid of "
                     f"{layout_db.plain_name(component.name)}")

        # Drawn wires along a track over the block. A wire whose part over
        # the block lies within one of the block's pins only reaches that
        # pin, so it is counted apart and takes no track.
        track_set = {round(position, 4) for position in tracks}
        used = set()
        reaching = set()
        off_track = 0
        for ax, ay, bx, by in wires:
            if abs(ay - by) > EPSILON or not y1 - EPSILON <= ay <= y2 + EPSILON:
                continue
            low, high = max(min(ax, bx), x1), min(max(ax, bx), x2)
            if high - low <= EPSILON:
                continue
            if any(px1 - EPSILON <= low and high <= px2 + EPSILON and py1 - EPSILON <= ay <= py2 + EPSILON
                   for px1, py1, px2, py2 in pins):
                reaching.add(round(ay, 4))
            elif round(ay, 4) in track_set:
                used.add(round(ay, 4))
            else:
                off_track += 1
        free_set = {round(position, 4) for position in free}

        causes = {kind: sum(1 for position in reserved if closed.get(position) == kind)
                  for kind in ("supply", "pin", "obstruction")}
        rows.append({
            "instance": layout_db.plain_name(component.name), "orient": component.orient,
            "x": x1, "y": y1, "tracks": len(tracks), "reserved": len(reserved),
            "free": len(free), "free reserved": sum(1 for position in reserved if position not in closed),
            "used": len(used & free_set), "used closed": len(used - free_set), "pin access": len(reaching),
            "off track": off_track,
            **causes,
        })

    columns = ["tracks", "reserved", "free", "free reserved", "used", "used closed", "pin access", "off track",
               "supply", "pin", "obstruction"]
    if not grid:
        columns = [name for name in columns if name not in ("reserved", "free reserved", "supply", "pin",
                                                             "obstruction")]
    headings = {"tracks": "tracks", "reserved": "reserved", "free": "free", "free reserved": "free rsv",
                "used": "used", "used closed": "used shut", "pin access": "to pins", "off track": "off track",
                "supply": "shut supply", "pin": "shut pin", "obstruction": "shut OBS"}
    with open(arguments.report, "w") as report:
        report.write(f"{layer} tracks of {Path(arguments.def_file).name} over each {arguments.master}, "
                     f"against {Path(arguments.lef).name}\n")
        report.write(f"Free: a {wire_width:.3f} um wire across the block keeps spacing to every {layer} shape "
                     f"(spacing {spacing_to(table, wire_width, 0.0):.3f} um, "
                     f"{spacing_to(table, 1.0, 1e9):.3f} um to a wide shape)\n")
        report.write("Used: drawn signal wires of the DEF on a free track over the block; used shut counts tracks "
                     "shut elsewhere over the block (such as a run short of a strap's end), to pins those that "
                     "only reach a pin\n")
        if grid:
            report.write(f"Reserved: from {grid[0]:.3f} um at a pitch of {grid[1]:.3f} um in the block's frame; "
                         f"the shut columns give the shape that closes a reserved track\n")
        report.write("\n")
        widths = [max(len(headings[name]), 6) for name in columns]
        report.write("%-24s %-6s %9s %9s " % ("instance", "orient", "x um", "y um")
                     + " ".join("%*s" % (width, headings[name]) for name, width in zip(columns, widths)) + "\n")
        for row in rows:
            report.write("%-24s %-6s %9.3f %9.3f " % (row["instance"], row["orient"], row["x"], row["y"])
                         + " ".join("%*d" % (width, row[name]) for name, width in zip(columns, widths)) + "\n")
        report.write("%-24s %-6s %9s %9s " % ("total", "", "", "")
                     + " ".join("%*d" % (width, sum(row[name] for row in rows))
                                for name, width in zip(columns, widths)) + "\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        fail(error)
