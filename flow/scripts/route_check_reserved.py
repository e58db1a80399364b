#!/usr/bin/env python3
# ===========================================================================
# route_check_reserved.py : reserved tracks free of routed signal metal
# ===========================================================================

"""Fail when a signal wire, via or patch of a routed DEF reaches into the
space that the parent level needs round a reserved track of a layer."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for widths, spacing and vias")
    parser.add_argument("--layer", required=True, help="layer with reserved tracks, such as M6")
    parser.add_argument("--every", type=int, required=True, help="one track in this many is reserved")
    parser.add_argument("--report", help="file that lists every violation")
    return parser.parse_args()


def read_tech(path, layer):
    """Width and spacing of the layer, and the layer's rectangle of each via (um)."""
    text = open(path).read()
    block = re.search(r"^LAYER\s+" + re.escape(layer) + r"\s*\n(.*?)^END\s+" + re.escape(layer), text, re.M | re.S)
    if not block:
        sys.exit(f"route_check_reserved: no layer {layer} in {path}")
    width = float(re.search(r"^\s*WIDTH\s+([0-9.]+)", block.group(1), re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([0-9.]+)", block.group(1), re.M).group(1))
    vias = {}
    for via in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
        rect = re.search(r"LAYER\s+" + re.escape(layer) + r"\s*;\s*RECT\s+([-0-9. ]+);", via.group(2))
        if rect:
            vias[via.group(1)] = [float(value) for value in rect.group(1).split()]
    return width, spacing, vias


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def main():
    arguments = parse_arguments()
    width, spacing, lef_vias = read_tech(arguments.tech_lef, arguments.layer)
    text = open(arguments.def_path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    vias = {name: [value * scale for value in rect] for name, rect in lef_vias.items()}

    # Vias that the DEF defines itself, by their rectangles or their rule
    section = re.search(r"^VIAS\b.*?\n(.*?)^END VIAS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[1]
        rect = re.search(r"\+\s*RECT\s+" + re.escape(arguments.layer) + r"\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if rect:
            vias[name] = [float(value) for value in rect.groups()]
        elif re.search(r"\+\s*LAYERS\s+\S+\s+\S+\s+" + re.escape(arguments.layer) + r"\b", statement):
            # A generated via array on the layer: its span is taken as unknown and large
            vias[name] = [-1e9, -1e9, 1e9, 1e9]

    # Reserved tracks: the track patterns of the layer leave one offset out
    patterns = [(int(origin), int(step)) for origin, step in re.findall(
        r"TRACKS\s+Y\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+" + re.escape(arguments.layer) + r"\s*;", text)]
    if len(patterns) != arguments.every - 1:
        sys.exit(f"route_check_reserved: {len(patterns)} track patterns on {arguments.layer}, "
                 f"expected {arguments.every - 1}")
    step = patterns[0][1]
    pitch = step // arguments.every
    first = min(origin for origin, _ in patterns)
    taken = {(origin - first) % step for origin, _ in patterns}
    reserved_offset = next(k * pitch for k in range(arguments.every) if k * pitch not in taken)
    reserved_origin = first + reserved_offset
    keep = (width / 2 + spacing) * scale
    half_width = width / 2 * scale

    def reaches_track(y_min, y_max):
        # nearest reserved track to the shape's middle
        middle = (y_min + y_max) / 2
        track = reserved_origin + round((middle - reserved_origin) / step) * step
        for centre in (track - step, track, track + step):
            if y_max > centre - keep and y_min < centre + keep:
                return centre
        return None

    nets = re.search(r"^NETS\b.*?\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("route_check_reserved: no NETS section")
    violations = []
    shapes = 0
    for statement in statements(nets.group(1)):
        net = statement.split()[1]
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            on_layer = words[0] == arguments.layer
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    x_text, y_text = words[index + 1:index + 3]
                    x = points[-1][0] if x_text == "*" else float(x_text)
                    y = points[-1][1] if y_text == "*" else float(y_text)
                    points.append((x, y))
                    index = close + 1
                elif word == "RECT":
                    delta = [float(value) for value in words[index + 2:index + 6]]
                    x, y = points[-1]
                    if on_layer:
                        shapes += 1
                        centre = reaches_track(y + delta[1], y + delta[3])
                        if centre is not None:
                            violations.append((net, "patch", x, y, centre))
                    index += 7
                elif word in vias and points:
                    # a via from the layer below lands on this layer too
                    x, y = points[-1]
                    rect = vias[word]
                    shapes += 1
                    centre = reaches_track(y + rect[1], y + rect[3])
                    if centre is not None:
                        violations.append((net, "via " + word, x, y, centre))
                    index += 1
                else:
                    index += 1
            if not on_layer:
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes += 1
                centre = reaches_track(min(y0, y1) - half_width, max(y0, y1) + half_width)
                if centre is not None:
                    violations.append((net, "wire", x0, y0, centre))

    lines = [f"{net:40s} {kind:28s} at ({x / scale:.3f}, {y / scale:.3f}) um, track {centre / scale:.3f} um"
             for net, kind, x, y, centre in violations]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{arguments.layer}: reserved tracks from {reserved_origin / scale:.3f} um every {step / scale:.3f} um, "
          f"{shapes} signal shapes checked, {len(violations)} reach a reserved track")
    for line in lines[:20]:
        print("  " + line)
    # A routed level always has signal wires on this layer, so none means
    # the DEF holds no routing or was not read
    if shapes == 0:
        print(f"FAIL route_check_reserved: no signal shapes on {arguments.layer}, so the DEF holds no routing")
        return 1
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
