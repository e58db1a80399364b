#!/usr/bin/env python3
# ===========================================================================
# handoff_timing_report.py : top port slack from hand-off views compared
# ===========================================================================

import argparse
import csv
import math
import json
import sys
from pathlib import Path

SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SIGNOFF_KIND = {("setup", "in"): "setup", ("setup", "out"): "output setup",
                ("hold", "in"): "hold", ("hold", "out"): "output hold"}
KEYS = ("interface", "direction", "check", "corner")


def fail(message):
    sys.exit(f"handoff_timing_report: {message}")


def read_session(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                row["slack_ps"] = float(row["slack_ps"])
                row["endpoints"] = int(row["endpoints"])
                if not math.isfinite(row["slack_ps"]):
                    raise ValueError
            except (KeyError, TypeError, ValueError):
                fail(f"{path} has a line that does not parse: {row}")
            rows[tuple(row[key] for key in KEYS)] = row
    if not rows:
        fail(f"{path} holds no port paths")
    return rows


def read_signoff(folder, keys):
    """Worst sign-off slack by interface from the functional mode's endpoint
    listing, where the worst path of an endpoint starts or ends at a port of
    the interface."""
    worst = {}
    for corner, signoff_corner in SIGNOFF_CORNER.items():
        listing = folder / "timing" / "func" / signoff_corner / "sta.tsv"
        if not listing.is_file():
            fail(f"{listing} is missing")
        with open(listing) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    fail(f"{listing}:{number} is not a slack line of seven fields")
                _, _, kind, _, slack, endpoint, startpoint = fields
                for interface, direction, check, key_corner in keys:
                    if key_corner != corner or SIGNOFF_KIND[(check, direction)] != kind:
                        continue
                    port = startpoint if direction == "in" else endpoint
                    if port.startswith(f"{interface}_"):
                        key = (interface, direction, check, corner)
                        try:
                            value = float(slack) * 1000
                        except ValueError:
                            value = math.nan
                        if not math.isfinite(value):
                            fail(f"{listing}:{number} has no slack that parses")
                        if key not in worst or value < worst[key][0]:
                            worst[key] = (value, startpoint, endpoint)
    return worst


def stage_final(path):
    """Whole-design setup and hold of the flow's final stage, in ps."""
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0] == "final" and fields[1] in ("slow", "fast"):
            try:
                figures[fields[1]] = (float(fields[2]), float(fields[4]))
            except ValueError:
                fail(f"{path} has a final line without setup and hold slack: {line.strip()}")
    if set(figures) != {"slow", "fast"}:
        fail(f"{path} has no final line for both corners")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the top's port slack timed from its hand-off views "
                                                 "with the flow's database and with sign-off.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path,
                        help="the flow's database timed with the hand-off constraints")
    parser.add_argument("--flow", required=True, type=Path, help="the flow's database with its own constraints")
    parser.add_argument("--stage-summary", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--tolerance", required=True, type=float, help="ps between hand-off and database")
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    handoff = read_session(arguments.handoff)
    database = read_session(arguments.database)
    flow = read_session(arguments.flow)
    keys = list(handoff)
    for name, rows in (("database", database), ("flow", flow)):
        if set(rows) != set(keys):
            fail(f"the {name} session gives other interfaces than the hand-off session")

    report_path = arguments.signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    whole = {}
    for name in ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns"):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
        whole[name] = figures[name] * 1000
    signoff = read_signoff(arguments.signoff, keys)
    final = stage_final(arguments.stage_summary)

    # Comparison
    problems = []
    lines = []
    header = (f"{'interface':<9} {'path':<4} {'check':<5} {'corner':<6} {'ends':>5} {'hand-off':>9} "
              f"{'database':>9} {'flow':>9} {'sign-off':>9} {'vs db':>7} {'vs flow':>8} {'vs s/o':>7}")
    lines.append(header)
    lines.append("-" * len(header))
    for key in keys:
        interface, direction, check, corner = key
        ours = handoff[key]
        if ours["endpoints"] != database[key]["endpoints"]:
            problems.append(f"{'/'.join(key)}: {ours['endpoints']} endpoints from the hand-off views, "
                            f"{database[key]['endpoints']} from the database")
        view_gap = ours["slack_ps"] - database[key]["slack_ps"]
        if abs(view_gap) > arguments.tolerance:
            problems.append(f"{'/'.join(key)}: hand-off views and database differ by {view_gap:+.2f} ps")
        signoff_text, signoff_gap = "-", "-"
        if key in signoff:
            signoff_text = f"{signoff[key][0]:.2f}"
            signoff_gap = f"{ours['slack_ps'] - signoff[key][0]:+.2f}"
        lines.append(f"{interface:<9} {direction:<4} {check:<5} {corner:<6} {ours['endpoints']:>5} "
                     f"{ours['slack_ps']:>9.2f} {database[key]['slack_ps']:>9.2f} {flow[key]['slack_ps']:>9.2f} "
                     f"{signoff_text:>9} {view_gap:>+7.2f} {ours['slack_ps'] - flow[key]['slack_ps']:>+8.2f} "
                     f"{signoff_gap:>7}")

    text = ["Top port paths timed from the hand-off views (ps)", ""]
    text.append("hand-off  netlist, SPEF and functional SDC of the hand-off, the slice's hand-off Liberty")
    text.append("database  the flow's routed database and SPEF, the same SDC, the slice's abstract Liberty")
    text.append("flow      the flow's routed database with the flow's own constraints (6_final.sdc)")
    text.append(f"sign-off  worst endpoint slack of {arguments.signoff}/timing/func, where that endpoint's worst")
    text.append("          path starts or ends at a port of the interface; '-' where none does")
    text.append("")
    text.extend(lines)
    text.append("")
    text.append(f"Whole design: flow final setup {final['slow'][0]:.1f} ps (slow), hold {final['fast'][1]:.1f} ps "
                f"(fast); sign-off setup {whole['setup_slack_func_SS_ns']:.1f} ps (func SS), "
                f"hold {whole['hold_slack_func_FF_ns']:.1f} ps (func FF)")
    text.append("")
    text.append(f"Hand-off views against the database, at most {arguments.tolerance} ps: "
                + ("pass" if not problems else "FAIL"))
    text.extend(f"  {problem}" for problem in problems)
    arguments.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
