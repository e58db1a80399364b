#!/usr/bin/env python3
# ===========================================================================
# ir_total.py : static drop of a block and the top added
# ===========================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from check_floorplan import kit_lefs  # noqa: E402
from signoff_run import stale  # noqa: E402

# The specification shares 3% of the 0.63 V supply between the levels, on
# each rail, since a block's drop adds to the top's at its pins
SUPPLY_V = 0.63
TOTAL_PCT = 3.0

# Each level holds its own drop to half of that
LEVEL_PCT = 1.5

# The solver gives a block one voltage, at one node of its grid. The top's
# cells within a channel's width of the block's outline show the grid
# around it, so the worst of those counts as the top's drop there too.
NEAR_UM = 12.0


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def rail_voltages(path):
    """{instance: (voltage, x, y)} from the solver's voltage file of one rail."""
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    rows = {}
    with open(path) as text:
        for row in csv.DictReader(text, skipinitialspace=True):
            try:
                rows[plain(row["Instance"])] = (float(row["Voltage"]), float(row["X location"]),
                                                float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: a row without an instance, a place and a voltage") from None
    if not rows:
        raise InputError(f"{path} holds no voltage")
    return rows


def voltage_file(run, rail):
    return Path(run) / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")


def signoff_drops(run):
    """{rail: (drop in volts, worst instance) or the reason there is none} from a run's ir check."""
    report_path = Path(run) / "report.json"
    try:
        check = json.loads(report_path.read_text())["checks"]["ir"]
    except (OSError, ValueError, KeyError):
        raise InputError(f"{report_path} has no ir check") from None
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.search(r"([\d.eE+-]+) mV at (\S+) \(", item.get("text", ""))
        drops[rail] = (float(match[1]) / 1000.0, plain(match[2])) if match else \
            f"sign-off measured no drop ({item.get('text', '')})"
    if not drops:
        raise InputError(f"{report_path}: the ir check has no drop item (status {check.get('status')})")
    return drops


def block_outlines(layout, master, lefs):
    """{instance: placed box in um} of every instance of the master in the top's DEF."""
    masters = layout_db.read_lef(kit_lefs() + lefs)
    if master not in masters:
        raise InputError(f"no LEF gives {master}")
    design = layout_db.read_def(layout, masters, with_nets=False)
    boxes = {plain(component.name): layout_db.placed_box(component, masters[master])
             for component in design.components.values() if component.master == master}
    if not boxes:
        raise InputError(f"{layout} places no {master}")
    return boxes


def near(x, y, box):
    return box[0] - NEAR_UM <= x <= box[2] + NEAR_UM and box[1] - NEAR_UM <= y <= box[3] + NEAR_UM


def main():
    parser = argparse.ArgumentParser(description="Add each block's own static drop to the top's drop at that "
                                                 "block, rail by rail, against the shared limit.")
    parser.add_argument("--master", required=True, help="module name of the block")
    parser.add_argument("--block-run", required=True, help="sign-off run folder of the block")
    parser.add_argument("--block-layout", required=True, help="the block's routed DEF, which its run must have judged")
    parser.add_argument("--block-lef", required=True, help="the block's LEF abstract, for its outline")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--top-layout", required=True, help="the top's routed DEF, which its run must have judged")
    args = parser.parse_args()

    limit_mv = 10.0 * SUPPLY_V * TOTAL_PCT
    failures = []
    try:
        for run, layout in ((args.block_run, args.block_layout), (args.top_run, args.top_layout)):
            reason = stale(run, layout)
            if reason:
                raise InputError(reason)
        boxes = block_outlines(args.top_layout, args.master, [args.block_lef])
        block_drops = signoff_drops(args.block_run)
        top_drops = signoff_drops(args.top_run)
        if set(block_drops) != set(top_drops):
            raise InputError(f"the block's rails {sorted(block_drops)} differ from the top's {sorted(top_drops)}")
    except InputError as error:
        print(f"FAIL ir_total: {error}")
        return 1

    print(f"Static drop in mV, against {TOTAL_PCT:g}% of {SUPPLY_V:g} V ({limit_mv:.1f} mV) on each rail. The top's "
          f"drop at a block is the worst of the block's own value and the top's cells within {NEAR_UM:g} um of it.")
    print(f"{'rail':5} {'block':20} {'block':>6} {'top':>6} {'total':>6} {'share':>6}  worst place in the top")
    for rail in sorted(block_drops):
        block, top = block_drops[rail], top_drops[rail]
        if isinstance(block, str) or isinstance(top, str):
            failures.append(f"{rail}: {block if isinstance(block, str) else top}")
            print(f"{rail:5} {'-':20} not measured: {failures[-1]}")
            continue
        block_drop, _ = block
        top_drop, worst = top
        try:
            voltages = rail_voltages(voltage_file(args.top_run, rail))
        except InputError as error:
            failures.append(f"{rail}: {error}")
            print(f"{rail:5} {'-':20} not measured: {error}")
            continue
        if worst not in voltages:
            failures.append(f"{rail}: the top's worst instance, {worst}, is not in its voltage file")
            continue

        # The rail's own voltage follows from the instance whose drop sign-off states
        powered = voltages[worst][0] > SUPPLY_V / 2
        reference = voltages[worst][0] + (top_drop if powered else -top_drop)
        for instance, box in sorted(boxes.items()):
            if instance not in voltages:
                failures.append(f"{rail}: {instance} is not in the top's voltage file")
                continue
            places = [(abs(reference - voltages[instance][0]), instance)]
            places += [(abs(reference - voltage), name) for name, (voltage, x, y) in voltages.items()
                       if name != instance and near(x, y, box)]
            at_block, place = max(places)
            total = 1000.0 * (block_drop + at_block)
            print(f"{rail:5} {instance:20} {1000 * block_drop:6.2f} {1000 * at_block:6.2f} {total:6.2f} "
                  f"{100 * total / 1000 / SUPPLY_V:5.2f}%  {place}")
            if total > limit_mv:
                failures.append(f"{rail} at {instance}: {total:.2f} mV")
        level_mv = 10.0 * LEVEL_PCT * SUPPLY_V
        for level, drop in (("block", block_drop), ("top", top_drop)):
            if 1000.0 * drop > level_mv:
                failures.append(f"{rail}: the {level}'s own drop {1000 * drop:.2f} mV is over its "
                                f"{LEVEL_PCT:g}% share ({level_mv:.2f} mV)")
        bound = 1000.0 * (block_drop + top_drop)
        print(f"{rail:5} {'worst of each level':20} {1000 * block_drop:6.2f} {1000 * top_drop:6.2f} {bound:6.2f} "
              f"{100 * bound / 1000 / SUPPLY_V:5.2f}%  {worst}")

    if failures:
        print(f"FAIL ir_total: " + "; ".join(failures))
        return 1
    print(f"PASS ir_total: every block's drop and the top's at it stay within {limit_mv:.1f} mV on each rail, "
          f"and each level's own within {LEVEL_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
