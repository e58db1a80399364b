#!/usr/bin/env python3
# ===========================================================================
# flat_timing_report.py : flat slack and port-register clocks against limits
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_run import stale  # noqa: E402

# Setup and hold are met at both corners, flat as at each level
SLACK_MIN_PS = 0.0

# Tie cells drive nets without wires, so about 0.3% of the drivers stay
# without parasitics; a missing, foreign or older SPEF leaves more.
UNANNOTATED_MAX_SHARE = 0.005

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
SUMMARY_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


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
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    try:
        return {key: float(values[key]) for key in SUMMARY_KEYS} | {
            "blocks": int(values.get("blocks", 0)), "cells": int(values["cells"]),
            "parasitics": values["parasitics"], "block_parasitics": values.get("block_parasitics")}
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: no value for {error}") from None


def read_annotation(path):
    """Drivers without parasitics, wholly or in part."""
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", path.read_text())
    if len(counts) != 2:
        raise InputError(f"{path} does not give the unannotated drivers")
    return sum(int(count) for count in counts)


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
        unannotated = {corner: read_annotation(flat / f"{corner}_annotation.rpt") for corner in args.corners}
        crossing = {(corner, direction, check): read_paths(flat / f"{corner}_{direction}_{check}.json")
                    for corner in args.corners for direction in ("into", "out") for check in ("setup", "hold")}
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
        if unannotated[corner] > UNANNOTATED_MAX_SHARE * summary["cells"]:
            print(f"FAIL flat_timing: {unannotated[corner]} drivers of {summary['cells']} cells have no parasitics "
                  f"at the {corner} corner")
            return 1
        if summary["blocks"] != len(blocks):
            print(f"FAIL flat_timing: the {corner} session read {summary['blocks']} blocks, the list has {len(blocks)}")
            return 1
        if blocks and not all(crossing[(corner, direction, "setup")] for direction in ("into", "out")):
            print(f"FAIL flat_timing: the {corner} session found no path across a block boundary")
            return 1

    # Whole design
    lines.append(f"Flat timing of {args.top} with {len(blocks)} blocks, func mode, in ps.")
    lines.append(f"Flow is the {args.stage} stage of {args.top} alone, and sign-off its own report where one "
                 "exists.")
    for corner, summary in summaries.items():
        lines.append(f"Parasitics at {corner}: {summary['parasitics']}"
                     + (f", blocks {summary['block_parasitics']}" if summary["block_parasitics"] else ""))
    lines.append("Drivers without parasitics: " + ", ".join(f"{count} at {corner}"
                                                             for corner, count in unannotated.items()) + ".\n")
    rows = []
    for corner, summary in summaries.items():
        alone = stage.get(corner, (None, None))
        own = signoff.get(corner, (None, None)) if signoff else (None, None)
        rows.append([corner, ps(summary["setup_wns"]), ps(summary["setup_tns"]), ps(alone[0]), ps(own[0]),
                     ps(summary["hold_wns"]), ps(summary["hold_tns"]), ps(alone[1]), ps(own[1])])
        for check in ("setup", "hold"):
            value = summary[f"{check}_wns"]
            if value < SLACK_MIN_PS:
                failures.append(f"{check} WNS {value:.1f} ps at the {corner} corner")
    lines.append(table(["corner", "setup WNS", "setup TNS", "flow", "sign-off",
                        "hold WNS", "hold TNS", "flow", "sign-off"], rows))
    if signoff is None:
        lines.append(f"The sign-off column is empty: {signoff_note}.")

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

        # Clock arrival at the registers of the spine paths
        lines.append("\nClock arrival at the registers on register-to-register paths across the boundary, in ps,"
                     "\nwith derates: late launch and early capture on setup paths, the reverse on hold paths."
                     "\nSkew is capture less launch.\n")
        rows = []
        means = {}
        for (corner, direction, check), paths in crossing.items():
            timed = [path for path in paths if path["launch"] is not None and path["capture"] is not None]
            per_block = {}
            for path in timed:
                pin = path["capture_pin"] if direction == "into" else path["launch_pin"]
                block = block_of(pin, blocks)
                if block is None:
                    print(f"FAIL flat_timing: {pin} lies in no listed block")
                    return 1
                inner, outer = (path["capture"], path["launch"]) if direction == "into" else \
                    (path["launch"], path["capture"])
                per_block.setdefault(block, []).append((inner, outer, path["capture"] - path["launch"]))
            if not timed:
                rows.append([corner, direction, check, "0", "-", "-", "-", "-"])
                continue
            inner, outer, skew = zip(*(entry for entries in per_block.values() for entry in entries))
            widest = max(per_block, key=lambda block: max(abs(entry[2]) for entry in per_block[block]))
            rows.append([corner, direction, check, str(len(timed)), f"{min(inner):.1f} to {max(inner):.1f}",
                         f"{min(outer):.1f} to {max(outer):.1f}", f"{min(skew):.1f} to {max(skew):.1f}", widest])
            if check == "setup":
                for block, entries in per_block.items():
                    means.setdefault((corner, block), {})[direction] = (
                        sum(entry[0] for entry in entries) / len(entries),
                        sum(entry[1] for entry in entries) / len(entries))
        lines.append(table(["corner", "direction", "check", "paths", "block register", "top register", "skew",
                            "largest skew"], rows))

        lines.append("\nMean clock arrival on the setup paths of each block, in ps.\n")
        rows = []
        for corner in args.corners:
            for block in blocks:
                found = means.get((corner, block), {})
                cells = []
                for direction in ("into", "out"):
                    inner, outer = found.get(direction, (None, None))
                    cells += [ps(inner), ps(outer)]
                rows.append([corner, block] + cells)
        lines.append(table(["corner", "block", "into: block", "into: top", "out: block", "out: top"], rows))

    verdict = "PASS" if not failures else "FAIL"
    lines.append("")
    lines.append(f"{verdict} flat_timing: " + ("; ".join(failures) if failures else
                                                 f"setup and hold WNS at least {SLACK_MIN_PS:.0f} ps at "
                                                 + " and ".join(args.corners)))
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
