#!/usr/bin/env python3
# ===========================================================================
# area_report.py : utilization and outline of a level by stage
# ===========================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from check_floorplan import FILL_PREFIXES, TARGETS, UTILIZATION_TOLERANCE_PCT, kit_lefs  # noqa: E402


def areas(design, masters):
    """Cell and macro area in um2, fill and decap left out, and the core and die boxes."""
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        if component.master.startswith(FILL_PREFIXES[:2]):
            continue
        master = masters[component.master]
        area = master.width * master.height
        if master.is_block:
            macros += area
        else:
            cells += area
    return cells, macros, design.core_box(), design.die


def size(box):
    return box[2] - box[0], box[3] - box[1]


def main():
    parser = argparse.ArgumentParser(description="Report a level's utilization, as cell and macro area over core "
                                                 "area, and its outline at each stage given.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage and its DEF; the first is held to the level's target")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, beside the kit's")
    args = parser.parse_args()

    if args.level not in TARGETS:
        print(f"FAIL area: {args.level} is not a level of this project")
        return 1
    masters = layout_db.read_lef(kit_lefs() + args.lef)
    target = TARGETS[args.level]["utilization_pct"]
    failed = False
    print(f"{'stage':10} {'cells um2':>10} {'macros um2':>11} {'core um':>16} {'die um':>16} {'die um2':>9} "
          f"{'util.':>7}")
    for position, entry in enumerate(args.stage):
        name, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            print(f"FAIL area: no DEF for stage {name} ({path or 'not given'})")
            return 1
        design = layout_db.read_def(path, masters, with_nets=False)
        if design.name != args.level:
            print(f"FAIL area: {path} holds {design.name}, not {args.level}")
            return 1
        missing = sorted({c.master for c in design.components.values() if c.master not in masters})
        if missing or not design.components or not design.rows:
            print(f"FAIL area: {path} has no rows or cells, or cells without LEF ({', '.join(missing[:5])})")
            return 1
        cells, macros, core, die = areas(design, masters)
        core_width, core_height = size(core)
        die_width, die_height = size(die)
        utilization = 100.0 * (cells + macros) / (core_width * core_height)
        print(f"{name:10} {cells:10.0f} {macros:11.0f} {core_width:7.1f} x {core_height:6.1f} "
              f"{die_width:7.1f} x {die_height:6.1f} {die_width * die_height:9.0f} {utilization:6.1f}%")
        if position == 0 and target is not None:
            low, high = target - UTILIZATION_TOLERANCE_PCT, target + UTILIZATION_TOLERANCE_PCT
            passed = low <= utilization <= high
            failed |= not passed
            print(f"{'PASS' if passed else 'FAIL'} utilization {args.level}: {utilization:.1f}% at {name}, "
                  f"target {target:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points")
    if target is None:
        print(f"INFO utilization {args.level}: the specification sets no target at this level")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
