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
    arguments = parser.parse_args()
    layer, origin, pitch, keep = open(arguments.grid).read().split()
    arguments.layer = layer
    arguments.origin, arguments.pitch, arguments.keep = float(origin), float(pitch), float(keep)
    return arguments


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

    stripes = []
    bottom = 0.0
    track = arguments.origin
    while track < height:
        top = track - arguments.keep
        if top > bottom:
            stripes.append((bottom, top))
        bottom = track + arguments.keep
        track += arguments.pitch
    if bottom < height:
        stripes.append((bottom, height))
    rectangles = "".join(f"{indent}RECT 0.000 {low:.3f} {width:.3f} {high:.3f} ;\n"
                         for low, high in stripes)

    new_body = body[:match.start(2)] + rectangles + body[match.end(2):]
    text = text[:obstruction.start(1)] + new_body + text[obstruction.end(1):]
    open(arguments.out, "w").write(text)
    print(f"{arguments.layer}: {len(stripes)} obstruction stripes, "
          f"{len(stripes) - 1} reserved tracks open over {height:.3f} um")


if __name__ == "__main__":
    main()
