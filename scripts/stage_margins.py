#!/usr/bin/env python3
# ===========================================================================
# stage_margins.py : stage slack shifts and the margins they set
# ===========================================================================

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_run import stale  # noqa: E402


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# Each margin covers the slack lost from the end of the stage that repairs
# to it up to the first timing of the next stage: (setting, check, corner,
# stage that repairs, next timing).
STEPS = [
    ("PLACE_SETUP_MARGIN", "setup", "slow", "placement", "cts_built"),
    ("CTS_SETUP_MARGIN",   "setup", "slow", "cts",       "grt_routed"),
    ("GRT_SETUP_MARGIN",   "setup", "slow", "grt",       "routed"),
    ("ECO_SETUP_MARGIN",   "setup", "slow", "final",     "signoff"),
    ("CTS_HOLD_MARGIN",    "hold",  "fast", "cts",       "grt_routed"),
    ("GRT_HOLD_MARGIN",    "hold",  "fast", "grt",       "routed"),
    ("ECO_HOLD_MARGIN",    "hold",  "fast", "final",     "signoff"),
]

# Input paths are repaired last on global routes, with the port hold margin
# on top of the stage's own; it covers what they lose beyond other paths.
PORT_STEP = ("PORT_HOLD_MARGIN", "grt", "final")

STAGE_NAMES = {
    "placement": "placement",
    "cts_built": "clock tree, built",
    "cts": "clock tree, repaired",
    "grt_routed": "global route, first",
    "grt": "global route, repaired",
    "routed": "detailed route, extracted",
    "final": "final",
    "signoff": "sign-off",
}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def need(path, what):
    if path is None or not Path(path).is_file():
        raise InputError(f"{what} {path or '(not given)'} does not exist")
    return Path(path)


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: unreadable row '{line.strip()}'") from None


def stage_summary(path):
    """{(stage, corner): {setup, hold, input_hold}} in ps."""
    rows = {}
    for line in need(path, "stage summary").read_text().splitlines():
        words = line.split()
        if not words or words[0] == "stage":
            continue
        if len(words) not in (10, 11):
            raise InputError(f"{path}: unreadable row '{line.strip()}'")
        rows[(words[0], words[1])] = {
            "setup": number(words[2], path, line),
            "hold": number(words[4], path, line),
            "input_hold": number(words[10], path, line) if len(words) == 11 else None,
        }
    return rows


def place_slack(path):
    for line in need(path, "placement repair report").read_text().splitlines():
        match = re.match(r"\s*after repair\s+(-?[\d.]+)", line)
        if match:
            return float(match[1])
    raise InputError(f"{path} has no slack after repair")


def signoff_slack(run, layout):
    reason = stale(Path(run), layout)
    if reason:
        raise InputError(reason)
    figures = json.loads(need(Path(run) / "report.json", "sign-off report").read_text()).get("figures", {})
    slack = {}
    for check, key in (("setup", "setup_slack_func_SS_ns"), ("hold", "hold_slack_func_FF_ns")):
        if figures.get(key) is None:
            raise InputError(f"{run}/report.json has no {key} figure")
        slack[check] = 1000.0 * figures[key]
    return slack


def margins_in_effect(path):
    values = {}
    for line in need(path, "margin settings").read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+_MARGIN|ROUTE_SETUP_SLACK_FLOOR)\s*=\s*(-?[\d.]+)", line)
        if match:
            values[match[1]] = float(match[2])
    return values


# ---------------------------------------------------------------------------
# Shifts
# ---------------------------------------------------------------------------

def slack_at(rows, place, signoff, stage, check, corner, path):
    if stage == "placement":
        return place
    if stage == "signoff":
        return signoff[check]
    row = rows.get((stage, corner))
    if row is None or row[check] is None:
        raise InputError(f"{path} has no {check} slack of stage {stage} at the {corner} corner")
    return row[check]


def measure(args, in_effect):
    rows = stage_summary(args.stage_summary)
    place = place_slack(args.place_report)
    signoff = signoff_slack(args.signoff, args.layout) if args.signoff else None
    steps = []
    for name, check, corner, start, end in STEPS:
        end = args.extracted_stage if end == "routed" else end
        try:
            if end == "signoff" and signoff is None:
                raise InputError("no sign-off run given")
            before = slack_at(rows, place, signoff, start, check, corner, args.stage_summary)
            after = slack_at(rows, place, signoff, end, check, corner, args.stage_summary)
        except InputError as error:
            # A run stopped short keeps the margins of the steps it did not reach
            if not args.partial or name not in in_effect:
                raise
            steps.append({"setting": name, "check": check, "corner": corner, "from": start, "to": end,
                          "kept": in_effect[name], "reason": str(error)})
            continue
        steps.append({"setting": name, "check": check, "corner": corner, "from": start, "to": end,
                      "before": before, "after": after, "shift": after - before})

    name, start, end = PORT_STEP
    inputs = [rows.get((stage, "fast"), {}).get("input_hold") for stage in (start, end)]
    if None in inputs:
        port = None
    else:
        every = slack_at(rows, place, signoff, end, "hold", "fast", args.stage_summary) - \
            slack_at(rows, place, signoff, start, "hold", "fast", args.stage_summary)
        port = {"setting": name, "check": "input hold", "corner": "fast", "from": start, "to": end,
                "before": inputs[0], "after": inputs[1], "shift": inputs[1] - inputs[0],
                "beyond": min(0.0, inputs[1] - inputs[0]) - min(0.0, every)}
    return steps, port


def needed(step):
    loss = -step["beyond"] if "beyond" in step else -step["shift"]
    return max(0, math.ceil(loss - 1e-9))


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def write_settings(path, level, run, note, steps, port, kept, floor_kept):
    lines = [
        "# " + "=" * 75,
        f"# {path.name.removesuffix('.new')} : stage margins of {level}",
        "# " + "=" * 75,
        "",
        "# Generated by scripts/stage_margins.py (make stage-margins); edit the",
        "# script's inputs, not this file.",
        f"# Shifts measured on {run}.",
    ]
    if note:
        lines += [f"# {line}" for line in textwrap.wrap(note, 73)]
    lines.append("")
    for step in steps + ([port] if port else []):
        if "kept" in step:
            lines += [f"# {line}" for line in textwrap.wrap(
                f"{step['check']} at {step['corner']}: {STAGE_NAMES[step['from']]} to "
                f"{STAGE_NAMES[step['to']]} not measured in that run ({step['reason']}), so the "
                f"earlier setting is kept", 73)]
            lines.append(f"export {step['setting']:<20} = {step['kept']:g}")
            continue
        lines.append(f"# {step['check']} at {step['corner']}: {STAGE_NAMES[step['from']]} "
                     f"{step['before']:+.1f} ps to {STAGE_NAMES[step['to']]} {step['after']:+.1f} ps")
        if "worst" in step and step["worst"][0] > needed(step):
            lines += [f"# {line}" for line in textwrap.wrap(
                f"The shift varies from run to run, so the margin covers the worst one measured: "
                f"{step['worst'][1]}.", 73)]
            lines.append(f"export {step['setting']:<20} = {step['worst'][0]}")
            continue
        lines.append(f"export {step['setting']:<20} = {needed(step)}")
    if port is None:
        value, reason = kept
        lines += [f"# {line}" for line in textwrap.wrap(f"input hold: {reason}", 73)]
        lines.append(f"export {PORT_STEP[0]:<20} = {value}")

    # Detailed routing may start below zero by what extraction gains
    grt = next(step for step in steps if step["setting"] == "GRT_SETUP_MARGIN")
    if "kept" in grt:
        lines.append("# routing gate: not measured in that run, so the earlier setting is kept")
        lines.append(f"export {'ROUTE_SETUP_SLACK_FLOOR':<20} = {floor_kept:g}")
    else:
        lines.append(f"# routing gate: setup gained {max(0.0, grt['shift']):.1f} ps from global route to extraction")
        lines.append(f"export {'ROUTE_SETUP_SLACK_FLOOR':<20} = {-math.floor(max(0.0, grt['shift']))}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Measure a level's slack shifts from stage to stage, "
                                                 "check them against the margins in effect, and derive "
                                                 "new margins from them.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage-summary", required=True)
    parser.add_argument("--place-report", required=True)
    parser.add_argument("--signoff", help="sign-off run folder of the present layout")
    parser.add_argument("--partial", action="store_true",
                        help="keep the margins of steps that the run did not reach")
    parser.add_argument("--layout", help="the level's routed DEF, which sign-off must have judged")
    parser.add_argument("--margins", required=True, help="the margin settings that the run used")
    parser.add_argument("--run", required=True, help="name and commit of the run measured")
    parser.add_argument("--derive", help="write margins derived from this run to this file")
    parser.add_argument("--extracted-stage", default="routed",
                        help="first stage timed on extracted parasitics after detailed routing")
    parser.add_argument("--note", default="", help="a line on how the run was measured, for the settings")
    parser.add_argument("--worst", action="append", default=[], metavar="NAME=PS:RUNS",
                        help="a margin set to the worst shift measured over several runs, which RUNS names")
    parser.add_argument("--keep-port", nargs=2, metavar=("VALUE", "REASON"),
                        help="port hold margin to keep where the run has no input hold figures")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        in_effect = margins_in_effect(args.margins)
        steps, port = measure(args, in_effect)
        if port is None and args.derive and not args.keep_port and args.partial and PORT_STEP[0] in in_effect:
            args.keep_port = (f"{in_effect[PORT_STEP[0]]:g}",
                              "not measured in that run, so the earlier setting is kept")
        if port is None and args.derive and not args.keep_port:
            raise InputError(f"{args.stage_summary} has no input hold figures for {PORT_STEP[0]}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL stage_margins {args.level}: {error}")
        return 1

    status = 0
    for step in steps + ([port] if port else []):
        if "kept" in step:
            print(f"KEPT {step['setting']} {args.level}: {step['reason']}")
            continue
        margin = in_effect.get(step["setting"])
        if margin is None:
            print(f"FAIL stage_margins {args.level}: {args.margins} does not set {step['setting']}")
            status = 1
            continue
        step["margin"] = margin
        step["needed"] = needed(step)
        # The next stage must start with non-negative slack after the shift
        if "beyond" in step:
            step["next_start"] = None
            passed = margin >= step["needed"]
        else:
            step["next_start"] = step["after"]
            passed = step["after"] >= 0.0
        step["result"] = "pass" if passed else "fail"
        print(f"{step['result'].upper()} {step['setting']} {args.level}: {step['check']} "
              f"{STAGE_NAMES[step['from']]} {step['before']:+.1f} ps to {STAGE_NAMES[step['to']]} "
              f"{step['after']:+.1f} ps, shift {step['shift']:+.1f} ps, margin {margin:g} ps, "
              f"needed {step['needed']} ps")
        if not passed:
            status = 1

    for entry in args.worst:
        name, _, rest = entry.partition("=")
        value, _, runs = rest.partition(":")
        step = next((step for step in steps + ([port] if port else []) if step["setting"] == name), None)
        if step is None or not runs:
            print(f"FAIL stage_margins {args.level}: unreadable --worst {entry}")
            return 1
        step["worst"] = (int(value), runs)

    if args.derive:
        write_settings(Path(args.derive), args.level, args.run, args.note, steps, port,
                       (args.keep_port[0], args.keep_port[1]) if args.keep_port else None,
                       in_effect.get("ROUTE_SETUP_SLACK_FLOOR", 0.0))
        print(f"margins of {args.level} derived from {args.run} written to {args.derive}")

    Path(args.json).write_text(json.dumps({"level": args.level, "run": args.run, "steps": steps,
                                           "port": port, "status": status}, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
