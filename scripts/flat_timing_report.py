#!/usr/bin/env python3
# ===========================================================================
# flat_timing_report.py : flat slack and port-register clocks against limits
# ===========================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_inputs import plain  # noqa: E402
from signoff_run import stale  # noqa: E402

# Setup and hold are met at both corners, flat as at each level
SLACK_MIN_PS = 0.0

# The top's own timing with the block views must find the worst boundary
# paths within this of flat timing
BOUNDARY_AGREEMENT_PS = 10.0

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
SUMMARY_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
VIEW_SUMMARY_KEYS = ("setup_wns", "hold_wns")
ANNOTATION_KEYS = ("unannotated_loaded", "unannotated_unloaded", "partially_annotated")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_summary(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    missing = [key for key in SUMMARY_KEYS + ANNOTATION_KEYS if key not in values]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    try:
        return {key: float(values[key]) for key in SUMMARY_KEYS} | {
            key: int(values[key]) for key in ANNOTATION_KEYS} | {
            "blocks": int(values.get("blocks", 0)), "cells": int(values["cells"]),
            "parasitics": values["parasitics"], "block_parasitics": values.get("block_parasitics")}
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: no value for {error}") from None


def read_view_summary(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            values[words[0]] = words[1]
    missing = [key for key in VIEW_SUMMARY_KEYS if key not in values]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    try:
        return {key: float(values[key]) for key in VIEW_SUMMARY_KEYS}
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None


def read_paths(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path} is not a path report: {error}") from None
    paths = []
    for check in checks:
        try:
            found = {"start": check["startpoint"], "end": check["endpoint"], "slack": 1e12 * float(check["slack"])}
            # A path from an input or to an output has a clock path at one end only
            for end, key in (("launch", "source_clock_path"), ("capture", "target_clock_path")):
                clock_path = check.get(key) or [{"pin": None, "arrival": None}]
                found[f"{end}_pin"] = clock_path[-1]["pin"]
                arrival = clock_path[-1]["arrival"]
                found[end] = None if arrival is None else 1e12 * float(arrival)
            paths.append(found)
        except (KeyError, TypeError, ValueError) as error:
            raise InputError(f"{path}: a path without {error}") from None
    return paths


def read_stage_summary(path, stage):
    """{corner: (setup WNS, hold WNS)} of one stage of the flow's summary, in ps."""
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] == stage:
            try:
                rows[words[1]] = (float(words[2]), float(words[4]))
            except ValueError:
                raise InputError(f"{path}: unreadable row '{line.strip()}'") from None
    if not rows:
        raise InputError(f"{path} has no row of stage {stage}")
    return rows


def read_signoff(path):
    """{corner: (setup, hold)} in ps from a sign-off report, or None where there is no report."""
    if path is None or not path.is_file():
        return None
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path} is not a sign-off report: {error}") from None
    found = {}
    for corner, name in SIGNOFF_CORNERS.items():
        setup = figures.get(f"setup_slack_func_{name}_ns")
        hold = figures.get(f"hold_slack_func_{name}_ns")
        found[corner] = tuple(None if value is None else 1000.0 * value for value in (setup, hold))
    return found


# ---------------------------------------------------------------------------
# Formatting
# ---------------------------------------------------------------------------

def ps(value):
    return "-" if value is None else f"{value:.1f}"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def block_of(pin, blocks):
    for block in blocks:
        if pin.startswith(block + "/"):
            return block
    return None


def boundary_paths(paths, direction, blocks, view):
    """Worst path for each pair of top register or port and block, by name.

    Flat paths end or start at a register inside the block; the top's own
    paths end or start at the block's pin, whose instance name may still
    carry its escapes."""
    found = {}
    for path in paths:
        pin = path["end"] if direction == "into" else path["start"]
        if view:
            block = plain(pin.rsplit("/", 1)[0])
            block = block if block in blocks else None
        else:
            block = block_of(pin, blocks)
        if block is None:
            continue
        key = (path["start"], block) if direction == "into" else (block, path["end"])
        if key not in found or path["slack"] < found[key]["slack"]:
            found[key] = path
    return found


def reference_shift(flat_path, view_path, check):
    """Slack that the top's own path gains over the flat one from its port
    budget's reference clock alone.

    A port's external delay counts from the register clock pin nearest the
    mean arrival of the registers that the session holds. Flat timing
    counts the blocks' registers too, so the two sessions may launch or
    capture a port path at different pins."""
    shift = 0.0
    if "/" not in flat_path["start"]:
        later = view_path["launch"] - flat_path["launch"]
        shift += later if check == "hold" else -later
    if "/" not in flat_path["end"]:
        later = view_path["capture"] - flat_path["capture"]
        shift += later if check == "setup" else -later
    return shift


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge flat timing of both levels and report the clocks of the "
                                                 "registers on paths across the block boundary.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--blocks", help="list of block instances, one a line; none for a level alone")
    parser.add_argument("--top", required=True, help="name of the top level")
    parser.add_argument("--stage-summary", required=True, help="the top level's stage summary of the flow")
    parser.add_argument("--stage", default="final", help="the row of that summary to compare with")
    parser.add_argument("--signoff", help="the top level's sign-off run, once it exists")
    parser.add_argument("--layout", required=True, help="the top level's routed DEF")
    parser.add_argument("--block-signoff", help="the block's sign-off run")
    parser.add_argument("--block-layout", help="the block's routed DEF")
    parser.add_argument("--block-stage-summary", help="the block's stage summary of the flow")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    flat = Path(args.flat)
    lines = []
    failures = []
    try:
        blocks = Path(args.blocks).read_text().split() if args.blocks else []
        if args.blocks and not blocks:
            raise InputError(f"{args.blocks} lists no block instance")
        stage = read_stage_summary(Path(args.stage_summary), args.stage)
        signoff_note = stale(args.signoff, args.layout) if args.signoff else "no run was given"
        signoff = None if signoff_note else read_signoff(Path(args.signoff) / "report.json")
        summaries = {corner: read_summary(flat / f"{corner}_summary.txt") for corner in args.corners}
        crossing = {(corner, direction, check): read_paths(flat / f"{corner}_{direction}_{check}.json")
                    for corner in args.corners for direction in ("into", "out") for check in ("setup", "hold")}
        block_stage = read_stage_summary(Path(args.block_stage_summary), args.stage) \
            if args.block_stage_summary else None
        block_signoff_note = stale(args.block_signoff, args.block_layout) if args.block_signoff else \
            "no run was given"
        block_signoff = None if block_signoff_note else read_signoff(Path(args.block_signoff) / "report.json")
        views = {}
        view_summaries = {}
        if blocks:
            view_summaries = {corner: read_view_summary(flat / f"{corner}_view_summary.txt")
                              for corner in args.corners}
            views = {key: read_paths(flat / f"{key[0]}_view_{key[1]}_{key[2]}.json") for key in crossing}
    except InputError as error:
        print(f"FAIL flat_timing: {error}")
        return 1

    # Parasitics from a sign-off run must be of the layout as it stands. The
    # top's may be a copy with plain block names, whose source is listed.
    layouts = {"parasitics": args.layout, "block_parasitics": args.block_layout}
    for corner, summary in summaries.items():
        sources = Path(summary["parasitics"]).parent / "sources.txt"
        if sources.is_file():
            named = dict(line.split(None, 1) for line in sources.read_text().splitlines() if line.strip())
            summary["parasitics"] = named.get("spef", summary["parasitics"]).strip()
        for key, layout in layouts.items():
            spef = Path(summary[key]) if summary.get(key) else None
            if spef is not None and spef.parent.name == "parasitics":
                reason = stale(spef.parent.parent, layout) if layout else f"no layout was given for {spef}"
                if reason:
                    print(f"FAIL flat_timing: {spef} is of no present layout: {reason}")
                    return 1
        # The session stops on these itself, so a count here means a stale
        # or foreign summary
        if summary["unannotated_loaded"] or summary["partially_annotated"]:
            print(f"FAIL flat_timing: {summary['unannotated_loaded']} drivers with loads lack parasitics and "
                  f"{summary['partially_annotated']} have them in part at the {corner} corner")
            return 1
        if summary["blocks"] != len(blocks):
            print(f"FAIL flat_timing: the {corner} session read {summary['blocks']} blocks, the list has {len(blocks)}")
            return 1
        if blocks and not all(crossing[(corner, direction, "setup")] for direction in ("into", "out")):
            print(f"FAIL flat_timing: the {corner} session found no path across a block boundary")
            return 1

    # Whole design
    lines.append(f"Flat timing of {args.top} with {len(blocks)} blocks, func mode, in ps.")
    lines.append(f"Flow is the {args.stage} stage of each level alone, and sign-off the level's own report where "
                 "one exists.")
    for corner, summary in summaries.items():
        lines.append(f"Parasitics at {corner}: {summary['parasitics']}"
                     + (f", blocks {summary['block_parasitics']}" if summary["block_parasitics"] else ""))
    lines.append("Drivers with loads but without parasitics: " + ", ".join(
        f"{summary['unannotated_loaded'] + summary['partially_annotated']} at {corner}"
        for corner, summary in summaries.items()) + ".")
    lines.append("Outputs without loads, which have no wires: " + ", ".join(
        f"{summary['unannotated_unloaded']} at {corner}" for corner, summary in summaries.items()) + ".\n")
    # Flat timing sees the blocks' inner paths, which the top's own timing
    # does not, so its WNS is compared with both levels
    rows = []
    for corner, summary in summaries.items():
        for index, check in enumerate(("setup", "hold")):
            references = [stage.get(corner), signoff.get(corner) if signoff else None,
                          block_stage.get(corner) if block_stage else None,
                          block_signoff.get(corner) if block_signoff else None]
            rows.append([corner, check, ps(summary[f"{check}_wns"]), ps(summary[f"{check}_tns"])]
                        + [ps(reference[index] if reference else None) for reference in references])
            value = summary[f"{check}_wns"]
            if value < SLACK_MIN_PS:
                failures.append(f"{check} WNS {value:.1f} ps at the {corner} corner")
    lines.append(table(["corner", "check", "flat WNS", "flat TNS", "top flow", "top sign-off", "block flow",
                        "block sign-off"], rows))
    if signoff is None:
        lines.append(f"The top sign-off column is empty: {signoff_note}.")
    if blocks and block_signoff is None:
        lines.append(f"The block sign-off column is empty: {block_signoff_note}.")

    # Paths across the boundary
    if blocks:
        lines.append("\nWorst paths across the block boundary, in ps.\n")
        rows = []
        for (corner, direction, check), paths in crossing.items():
            if not paths:
                rows.append([corner, direction, check, "0", "-", "no path"])
                continue
            worst = min(paths, key=lambda path: path["slack"])
            rows.append([corner, direction, check, str(len(paths)), ps(worst["slack"]),
                         f"{worst['start']} -> {worst['end']}"])
        lines.append(table(["corner", "direction", "check", "paths", "worst slack", "worst path"], rows))

        # Same paths in the top's own timing with the block views
        lines.append("\nThe same paths in the top's own timing with the block views, matched by top register or "
                     "port and block, in ps.\nOn a port's path the top's slack is taken again from the flat "
                     "session's reference clock pin (as\nlisted below the table), and a difference is that "
                     "slack less the flat slack.\n")
        rows = []
        references = set()
        for key, paths in crossing.items():
            corner, direction, check = key
            flat_paths = boundary_paths(paths, direction, blocks, view=False)
            view_paths = boundary_paths(views[key], direction, blocks, view=True)
            common = set(flat_paths) & set(view_paths)
            unmatched = len(flat_paths) + len(view_paths) - 2 * len(common)
            if not common or unmatched:
                failures.append(f"{unmatched} of the {corner} {direction} {check} paths are found at one "
                                f"level only")
                rows.append([corner, direction, check, str(len(common)), str(unmatched), "-", "-", "-", "-", "-"])
                continue
            shifts = {name: reference_shift(flat_paths[name], view_paths[name], check) for name in common}
            for name, shift in shifts.items():
                if abs(shift) > 0.05:
                    references.add((corner, check, flat_paths[name]["launch_pin" if "/" not in name[0] else
                                                                     "capture_pin"],
                                    view_paths[name]["launch_pin" if "/" not in name[0] else "capture_pin"],
                                    shift))
            differences = [view_paths[name]["slack"] - shifts[name] - flat_paths[name]["slack"]
                           for name in common]
            flat_worst = min(flat_paths[name]["slack"] for name in common)
            view_worst = min(view_paths[name]["slack"] - shifts[name] for name in common)
            raw_worst = min(view_paths[name]["slack"] for name in common)
            largest = max(differences, key=abs)
            rows.append([corner, direction, check, str(len(common)), "0", ps(flat_worst), ps(raw_worst),
                         ps(view_worst), f"{view_worst - flat_worst:+.1f}", f"{largest:+.1f}",
                         str(sum(abs(value) > BOUNDARY_AGREEMENT_PS for value in differences))])
            if abs(view_worst - flat_worst) > BOUNDARY_AGREEMENT_PS:
                failures.append(f"the top's own worst {direction} {check} slack at the {corner} corner is "
                                f"{view_worst - flat_worst:+.1f} ps from flat timing's")
        lines.append(table(["corner", "direction", "check", "paths", "unmatched", "flat worst", "top worst",
                            "top, flat ref.", "difference", "largest", f"over {BOUNDARY_AGREEMENT_PS:.0f}"], rows))
        lines.append("Port budgets count from the register clock pin nearest the mean arrival of the registers "
                     "in the session,\nthe blocks' registers included in flat timing. Reference pins that "
                     "differ, with the slack that\nthe top's own paths gain from the difference:")
        for corner, check, flat_pin, view_pin, shift in sorted(references):
            lines.append(f"  {corner} {check}: flat {flat_pin}, top {view_pin}, {shift:+.1f} ps")
        if not references:
            lines.append("  none")
        lines.append("Top WNS with the block views: " + ", ".join(
            f"setup {view['setup_wns']:.1f} and hold {view['hold_wns']:.1f} at {corner}"
            for corner, view in view_summaries.items()) + ".")

        # Clock arrival at the boundary registers
        lines.append("\nMean clock arrival at the registers on register-to-register paths across the boundary, "
                     "in ps.\nLate arrivals are taken from the launch of setup paths and the capture of hold "
                     "paths,\nearly ones from the other ends, so that each pair carries the same derate.\n")
        arrivals = {}
        for (corner, direction, check), paths in crossing.items():
            for path in paths:
                if path["launch"] is None or path["capture"] is None:
                    continue
                inner_end = "capture" if direction == "into" else "launch"
                for end in ("launch", "capture"):
                    side = "late" if (end == "launch") == (check == "setup") else "early"
                    block = block_of(path[f"{inner_end}_pin"], blocks)
                    if block is None:
                        print(f"FAIL flat_timing: {path[f'{inner_end}_pin']} lies in no listed block")
                        return 1
                    level = "block" if end == inner_end else "top"
                    registers = arrivals.setdefault((corner, block, side, level), {})
                    pin, value = path[f"{end}_pin"], path[end]
                    registers[pin] = max(registers.get(pin, value), value) if side == "late" else \
                        min(registers.get(pin, value), value)
        rows = []
        for corner in args.corners:
            for block in blocks:
                cells = [corner, block]
                for side in ("late", "early"):
                    found = [arrivals.get((corner, block, side, level)) for level in ("block", "top")]
                    means = [sum(entry.values()) / len(entry) if entry else None for entry in found]
                    cells += [ps(means[0]), ps(means[1]),
                              "-" if None in means else f"{means[0] - means[1]:+.1f}"]
                rows.append(cells)
        lines.append(table(["corner", "block", "late: block", "late: top", "block less top",
                            "early: block", "early: top", "block less top"], rows))

    verdict = "PASS" if not failures else "FAIL"
    lines.append("")
    lines.append(f"{verdict} flat_timing: " + ("; ".join(failures) if failures else
                                                 f"setup and hold WNS at least {SLACK_MIN_PS:.0f} ps at "
                                                 + " and ".join(args.corners)
                                                 + (f", worst boundary paths within {BOUNDARY_AGREEMENT_PS:.0f} ps "
                                                    "of the top's own timing" if blocks else "")))
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
