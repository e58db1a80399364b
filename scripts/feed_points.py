#!/usr/bin/env python3
# ===========================================================================
# feed_points.py : supply feed points where chip straps cross
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")


def vertical_stripes(path, net, layer):
    """(x, bottom, top) in um of each vertical stripe of the net on the layer."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = text[text.index("SPECIALNETS"):]
    match = re.search(rf"^\s*-\s+{net}\s(.*?);", section, re.S | re.M)
    if not match:
        return []
    stripes = []
    for found in STRIPE.finditer(match[1]):
        if found[1] != layer:
            continue
        x0, y0 = int(found[3]), int(found[4])
        x1 = x0 if found[5] == "*" else int(found[5])
        y1 = y0 if found[6] == "*" else int(found[6])
        if x0 == x1 and y0 != y1:
            stripes.append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return sorted(set(stripes))


def main():
    parser = argparse.ArgumentParser(description="Print [power] sources where the chip's straps cross the block's.")
    parser.add_argument("def_file", help="placed or routed design (DEF) with its supply grid")
    parser.add_argument("--layer", default="M7", help="the block's top supply layer, upright straps")
    parser.add_argument("--pitch", type=float, default=40.0, help="pitch of the chip's crossing straps, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    die = layout_db.read_def(args.def_file, {}, with_nets=False).die
    rows = [y * args.pitch + args.pitch / 2 for y in range(int((die[3] - die[1]) // args.pitch) + 1)]
    for net in args.nets:
        stripes = vertical_stripes(args.def_file, net, args.layer)
        if not stripes:
            print(f"no {args.layer} stripes of {net} in {args.def_file}", file=sys.stderr)
            return 1
        print(f"sources.{net} = [")
        for x, bottom, top in stripes:
            points = [f'["{args.layer}", {x:.3f}, {y:.1f}]' for y in rows if bottom <= y <= top]
            print("  " + ", ".join(points) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
