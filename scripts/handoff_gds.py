#!/usr/bin/env python3
# ===========================================================================
# handoff_gds.py : hand-off GDS read back against its abstract
# ===========================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Read a level's GDS and fail unless its top cell is the "
                                                 "level and its outline is that of the LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    lef = open(arguments.lef).read()
    size = re.search(r"^\s*MACRO\s+" + re.escape(arguments.top) + r"\b.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                     lef, re.M | re.S)
    if not size:
        sys.exit(f"handoff_gds: {arguments.lef} gives no size for {arguments.top}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"handoff_gds: {arguments.gds} has top cells {tops}, not {arguments.top} alone")
    box = layout.top_cell().dbbox()
    if box.empty() or abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        sys.exit(f"handoff_gds: {arguments.gds} spans {box.width():.3f} x {box.height():.3f} um, "
                 f"the abstract {width:.3f} x {height:.3f} um")
    print(f"view gds: {arguments.top}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
