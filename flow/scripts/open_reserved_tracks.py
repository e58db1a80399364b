#!/usr/bin/env python3
# ===========================================================================
# open_reserved_tracks.py : reserved tracks opened in a LEF abstract
# ===========================================================================

"""Replace a layer's whole-block obstruction by stripes that leave the
reserved tracks free, so the parent level can route over the block."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with whole-layer obstructions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", required=True,
                        help="file with the layer, the first reserved track's centre and pitch, "
                             "and the half width kept free round each track, in um")
    parser.add_argument("--width", type=float,
                        help="minimum wire width of the layer, in um; by default the narrowest "
                             "pin shape of the layer in the abstract")
    arguments = parser.parse_args()
    layer, origin, pitch, keep = open(arguments.grid).read().split()
    arguments.layer = layer
    arguments.origin, arguments.pitch, arguments.keep = float(origin), float(pitch), float(keep)
    return arguments


def narrowest_pin(text, layer):
    """Smallest extent of the layer's pin shapes, which the pin placer draws
    at the layer's minimum width."""
    pins = re.split(r"^\s*OBS\b", text, maxsplit=1, flags=re.M)[0]
    extents = []
    for shapes in re.finditer(r"^\s*LAYER\s+" + re.escape(layer) + r"\s*;\s*\n((?:\s*RECT[^;]*;\s*\n)+)", pins, re.M):
        for corners in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", shapes.group(1)):
            x_low, y_low, x_high, y_high = map(float, corners)
            extents.append(min(x_high - x_low, y_high - y_low))
    if not extents:
        sys.exit(f"open_reserved_tracks: no pin on {layer} to take the minimum width from; give --width")
    return min(extents)


def main():
    arguments = parse_arguments()
    text = open(arguments.lef).read()

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit("open_reserved_tracks: no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))

    # The obstruction section holds one rectangle per layer under
    # -bloat_occupied_layers; that of the reserved layer is replaced
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obstruction:
        sys.exit("open_reserved_tracks: no OBS section")
    layer_block = re.compile(
        r"(^\s*LAYER\s+" + re.escape(arguments.layer) + r"\s*;\s*\n)((?:\s*RECT[^;]*;\s*\n)+)", re.M)
    body = obstruction.group(1)
    match = layer_block.search(body)
    if not match:
        sys.exit(f"open_reserved_tracks: no obstruction on {arguments.layer}")
    indent = re.match(r"^(\s*)RECT", match.group(2)).group(1)

    # A stripe wider than the layer's minimum width falls under the wide
    # spacing rule of the spacing table, which closes the track beside it.
    # The stripes only stand for the block's own minimum-width wires, so
    # they are given that width for the spacing rules.
    rule_width = arguments.width or narrowest_pin(text, arguments.layer)

    stripes = []
    opened = 0
    bottom = 0.0
    track = arguments.origin
    while track < height:
        top = track - arguments.keep
        if top > bottom:
            stripes.append((bottom, top))
        bottom = track + arguments.keep
        track += arguments.pitch
        opened += 1
    if bottom < height:
        stripes.append((bottom, height))
    rectangles = "".join(f"{indent}RECT 0.000 {low:.3f} {width:.3f} {high:.3f} ;\n"
                         for low, high in stripes)

    layer_statement = f"{match.group(1).split(';')[0].rstrip()} DESIGNRULEWIDTH {rule_width:.3f} ;\n"
    new_body = body[:match.start(1)] + layer_statement + rectangles + body[match.end(2):]
    text = text[:obstruction.start(1)] + new_body + text[obstruction.end(1):]
    open(arguments.out, "w").write(text)
    print(f"{arguments.layer}: {len(stripes)} obstruction stripes at a design rule width of "
          f"{rule_width:.3f} um, {opened} reserved tracks open over {height:.3f} um")


if __name__ == "__main__":
    main()
