#!/usr/bin/env python3
# ===========================================================================
# margin_record.py : run record of the stage margin tables
# ===========================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

# Uncertainty of the specification's targets, in ps
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0

STAGE_NAMES = {
    "placement": "placement",
    "cts_built": "tree, built",
    "cts": "tree, repaired",
    "grt_routed": "global route, first",
    "grt": "global route, repaired",
    "routed": "extracted route",
    "final": "final",
    "signoff": "sign-off",
}


class InputError(Exception):
    pass


def uncertainties(folder):
    """Every set_clock_uncertainty of the constraints, as (file, kind, value)."""
    found = []
    for path in sorted(Path(folder).glob("*.sdc")):
        for line in path.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            # Several commands may share a line
            for command in line.split(";"):
                if "set_clock_uncertainty" not in command:
                    continue
                match = re.search(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s", command + " ")
                if not match:
                    raise InputError(f"{path}: unreadable uncertainty '{command.strip()}'")
                found.append((path.name, match[1], float(match[2])))
    if not found:
        raise InputError(f"no set_clock_uncertainty in {folder}")
    return found


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def reached(step):
    """Whether the stage's repair ended at or above its margin; the port
    step's margin lowers the inputs' hold requirement and is not a slack."""
    if step["setting"] == "PORT_HOLD_MARGIN":
        return "-"
    return "yes" if round(step["before"], 1) >= step["margin"] else "no"


def level_section(number, figures):
    level = figures["level"]
    header = ["Setting", "Check", "From", "To", "End (ps)", "Next (ps)", "Shift (ps)", "Margin (ps)",
              "Reached", "Needed (ps)", "Result"]
    rows = [header]
    for step in figures["steps"] + ([figures["port"]] if figures.get("port") else []):
        if "margin" not in step:
            raise InputError(f"{level}: {step['setting']} has no margin in effect")
        rows.append([step["setting"], f"{step['check']}, {step['corner']}", STAGE_NAMES[step["from"]],
                     STAGE_NAMES[step["to"]], f"{step['before']:+.1f}", f"{step['after']:+.1f}",
                     f"{step['shift']:+.1f}", f"{step['margin']:g}", reached(step), str(step["needed"]),
                     step["result"]])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    title = f"{number}  {level}"
    # make signoff leaves the run unnamed; the record then names the build
    run = figures["run"] or "the build that this record was written from"
    text = (f"The margins below were in effect in {run}, which also measured the shifts. "
            "A setup or hold step passes when the next stage starts with non-negative slack after "
            "its shift and the margin covers the loss of this run and of every run recorded for it in "
            "the level's settings file. Reached tells whether the stage's repair ended at or above its "
            "margin. The port hold step passes when its margin covers what the input paths lose beyond "
            "other paths, here and in the recorded runs.")
    lines = [title, "-" * len(title), ""] + textwrap.wrap(text, 76, break_on_hyphens=False) + [""]
    return lines + table(rows, widths) + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the stage margin record from the levels' figures.")
    parser.add_argument("--level", action="append", required=True, help="figures of one level (JSON)")
    parser.add_argument("--constraints", required=True, help="folder of the sign-off constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        levels = [json.loads(Path(path).read_text()) for path in args.level]
        found = uncertainties(args.constraints)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL margin_record: {error}")
        return 1

    status = 0
    extra = [entry for entry in found
             if entry[2] != (SETUP_UNCERTAINTY if entry[1] == "setup" else HOLD_UNCERTAINTY)]
    for name, kind, value in extra:
        print(f"FAIL margin_record: {name} sets {kind} uncertainty {value:g} ps")
        status = 1

    lines = [
        ".. " + "=" * 75,
        ".. stage_margins.rst : setup and hold margins of each stage",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/margin_record.py (make stage-margins); edit the script, not this file.",
        "",
        "Stage margins",
        "=============",
        "",
    ] + textwrap.wrap(
        "Each stage of the flow repairs setup and hold to a margin above zero, so that the slack "
        "lost before the next timing leaves that timing at zero or above. Every margin is derived "
        "by scripts/stage_margins.py from the shifts measured on this level and written to the "
        "level's stage_margins.mk, which names the run it came from. Setup is at SS in the "
        "functional mode and hold at FF. Sign-off carries no margin of its own: its constraints "
        f"hold {SETUP_UNCERTAINTY:g} ps of setup and {HOLD_UNCERTAINTY:g} ps of hold uncertainty, "
        "the specification's figures, and no other.", 76) + [""]
    for number, figures in enumerate(levels, start=1):
        try:
            lines += level_section(number, figures)
        except (InputError, KeyError) as error:
            print(f"FAIL margin_record: {error}")
            return 1
        if figures.get("status"):
            failed = [step["setting"] for step in figures["steps"] + [figures.get("port") or {}]
                      if step.get("result") == "fail"]
            print(f"FAIL margin_record: {figures['level']} failed {', '.join(failed) or 'a step'}")
            status = 1
    Path(args.out).write_text("\n".join(lines))
    print(f"record written to {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
