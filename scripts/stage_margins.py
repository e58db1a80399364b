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

MARGINS = [step[0] for step in STEPS] + [PORT_STEP[0]]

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

# Record above each margin in the settings: the signed shift of every run
# that the margin covers, the port's as the shift beyond other paths
RECORD_LIKE = re.compile(r"#\s*shift\b.*\bby run\b", re.IGNORECASE)
RECORD = re.compile(r"#\s*shift(?P<port> beyond other paths)? by run \(ps\):(?P<runs>.*)")
RUN_SHIFT = r"([A-Za-z][\w.-]*){}([+-]\d+(?:\.\d+)?)"
SETTING = re.compile(r"\s*export\s+(\w+_MARGIN|ROUTE_SETUP_SLACK_FLOOR)\b(.*)")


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


def run_shifts(text, separator, where):
    """[(run, shift)] of runs and signed shifts, one pair between commas."""
    runs = []
    for item in text.split(","):
        match = re.fullmatch(RUN_SHIFT.format(separator), item.strip())
        if not match:
            raise InputError(f"{where}: unreadable run and signed shift '{item.strip()}'")
        if match[1] in (run for run, _ in runs):
            raise InputError(f"{where}: run {match[1]} is given twice")
        runs.append((match[1], float(match[2])))
    return runs


def margins_in_effect(path):
    """Settings, and the shift by run recorded above each margin."""
    values = {}
    records = {}
    lines = need(path, "margin settings").read_text().splitlines()
    for index, line in enumerate(lines):
        match = SETTING.match(line)
        if match:
            value = re.fullmatch(r"\s*=\s*(-?\d+(?:\.\d+)?)\s*", match[2])
            if not value:
                raise InputError(f"{path}: unreadable setting '{line.strip()}'")
            if match[1] in values:
                raise InputError(f"{path} sets {match[1]} twice")
            values[match[1]] = float(value[1])
            continue
        if not RECORD_LIKE.match(line.strip()):
            continue
        record = RECORD.fullmatch(line.strip())
        if not record:
            raise InputError(f"{path}: unreadable record '{line.strip()}'")
        below = SETTING.match(lines[index + 1]) if index + 1 < len(lines) else None
        if below is None or below[1] not in MARGINS:
            raise InputError(f"{path}: record '{line.strip()}' is not followed by the margin it covers")
        name = below[1]
        if (record["port"] is not None) != (name == PORT_STEP[0]):
            kind = "shifts beyond other paths" if record["port"] else "plain shifts"
            raise InputError(f"{path}: the record above {name} gives {kind}, which {name} does not take")
        if name in records:
            raise InputError(f"{path} records {name} twice")
        records[name] = run_shifts(record["runs"], " ", f"{path}, record of {name}")
    return values, records


def worst_runs(entries, run_id):
    """{setting: [(run, shift)]} of --worst SETTING=RUN:SHIFT,..."""
    found = {}
    for entry in entries:
        name, _, text = entry.partition("=")
        if name not in MARGINS or not text:
            raise InputError(f"unreadable --worst {entry}")
        if name in found:
            raise InputError(f"--worst gives {name} twice")
        found[name] = run_shifts(text, ":", f"--worst {entry}")
        if run_id in (run for run, _ in found[name]):
            raise InputError(f"--worst {entry} names the run measured, {run_id}")
    return found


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
    port = {"setting": name, "check": "input hold", "corner": "fast", "from": start, "to": end}
    inputs = [rows.get((stage, "fast"), {}).get("input_hold") for stage in (start, end)]
    if None in inputs:
        reason = f"{args.stage_summary} has no input hold figures for {name}"
        if not args.partial or name not in in_effect:
            raise InputError(reason)
        port.update(kept=in_effect[name], reason=reason)
    else:
        every = slack_at(rows, place, signoff, end, "hold", "fast", args.stage_summary) - \
            slack_at(rows, place, signoff, start, "hold", "fast", args.stage_summary)
        port.update(before=inputs[0], after=inputs[1], shift=inputs[1] - inputs[0],
                    beyond=min(0.0, inputs[1] - inputs[0]) - min(0.0, every))
    return steps, port


def covers(shift):
    """Whole ps of margin that a shift needs; a gain needs none."""
    return max(0, math.ceil(-shift - 1e-9))


def measured(step):
    return step["beyond"] if "beyond" in step else step["shift"]


def ps(value, signed=False):
    text = f"{value:+.3f}" if signed else f"{value:.3f}"
    text = text.rstrip("0")
    return text + "0" if text.endswith(".") else text


def shortfalls(step, margin, record):
    """Every shift of this run or of the record that the margin does not cover."""
    beyond = " beyond other paths" if step["setting"] == PORT_STEP[0] else ""
    reasons = []
    if "kept" not in step and margin < covers(measured(step)):
        reasons.append(f"margin {margin:g} ps does not cover the {ps(-measured(step))} ps lost{beyond} "
                       f"in this run")
    if record is None:
        reasons.append(f"no shift by run is recorded above {step['setting']}")
        return reasons
    for run, shift in record:
        if margin < covers(shift):
            reasons.append(f"margin {margin:g} ps does not cover the {ps(-shift)} ps lost{beyond} in run {run}")
    return reasons


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def derive(steps, port, run_id, worst, records):
    """Margin and shift by run of every step, for the settings."""
    for step in steps + [port]:
        name = step["setting"]
        if "kept" in step:
            if name in worst:
                raise InputError(f"--worst gives {name}, which this run did not measure")
            if name not in records:
                raise InputError(f"{name} is kept, but no shift by run is recorded above it")
            step["derived"] = step["kept"]
            step["runs"] = records[name]
            continue
        step["runs"] = worst.get(name, []) + [(run_id, round(measured(step), 3))]
        step["derived"] = max([covers(measured(step))] + [covers(shift) for _, shift in step["runs"]])


def comment(text):
    return [f"# {line}" for line in textwrap.wrap(text, 73, break_on_hyphens=False)]


def write_settings(path, level, run, note, steps, port, floor_kept):
    lines = [
        "# " + "=" * 75,
        f"# {path.name.removesuffix('.new')} : stage margins of {level}",
        "# " + "=" * 75,
        "",
    ]
    lines += comment("Generated by scripts/stage_margins.py (make stage-margins-derive); edit the "
                     "script's inputs, not this file.")
    lines.append(f"# Shifts measured on {run}.")
    if note:
        lines += comment(note)
    lines += comment("Each margin covers the largest loss among the shifts listed by run above it, "
                     "rounded up to whole ps, and a gain needs none. The port hold margin covers what "
                     "the input paths lose beyond other paths.")
    lines.append("")

    for step in steps + [port]:
        if "kept" in step:
            lines += comment(f"{step['check']} at {step['corner']}: {STAGE_NAMES[step['from']]} to "
                             f"{STAGE_NAMES[step['to']]} not measured in that run ({step['reason']}), so "
                             f"the earlier setting is kept")
        else:
            lines.append(f"# {step['check']} at {step['corner']}: {STAGE_NAMES[step['from']]} "
                         f"{step['before']:+.1f} ps to {STAGE_NAMES[step['to']]} {step['after']:+.1f} ps")
        beyond = " beyond other paths" if step is port else ""
        runs = ", ".join(f"{run} {ps(shift, signed=True)}" for run, shift in step["runs"])
        lines.append(f"# shift{beyond} by run (ps): {runs}")
        lines.append(f"export {step['setting']:<20} = {step['derived']:g}")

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
    parser.add_argument("--run-id", help="short name of the run measured, under which --derive records it")
    parser.add_argument("--extracted-stage", default="routed",
                        help="first stage timed on extracted parasitics after detailed routing")
    parser.add_argument("--note", default="", help="a line on how the run was measured, for the settings")
    parser.add_argument("--worst", action="append", default=[], metavar="NAME=RUN:PS,...",
                        help="signed shifts of earlier runs that the derived margin must also cover")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        if args.derive and not (args.run_id and re.fullmatch(r"[A-Za-z][\w.-]*", args.run_id)):
            raise InputError("--derive needs --run-id, a short name such as X3")
        worst = worst_runs(args.worst, args.run_id)
        in_effect, records = margins_in_effect(args.margins)
        steps, port = measure(args, in_effect)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL stage_margins {args.level}: {error}")
        return 1

    status = 0
    for step in steps + [port]:
        margin = in_effect.get(step["setting"])
        if margin is None:
            print(f"FAIL stage_margins {args.level}: {args.margins} does not set {step['setting']}")
            status = 1
            continue
        record = records.get(step["setting"])
        step["recorded"] = [{"run": run, "shift": shift} for run, shift in record or []]
        reasons = shortfalls(step, margin, record)

        # The next stage must start with non-negative slack after the shift
        if "kept" not in step and "beyond" not in step and step["after"] < 0.0:
            reasons.append(f"{STAGE_NAMES[step['to']]} starts {step['check']} at {step['after']:+.1f} ps")
        if "kept" in step:
            print(f"KEPT {step['setting']} {args.level}: {step['reason']}")
        else:
            step["margin"] = margin
            step["needed"] = covers(measured(step))
            step["next_start"] = None if "beyond" in step else step["after"]
            step["result"] = "fail" if reasons else "pass"
            worst_recorded = min(record or [], key=lambda item: item[1], default=None)
            print(f"{step['result'].upper()} {step['setting']} {args.level}: {step['check']} "
                  f"{STAGE_NAMES[step['from']]} {step['before']:+.1f} ps to {STAGE_NAMES[step['to']]} "
                  f"{step['after']:+.1f} ps, shift {step['shift']:+.1f} ps, margin {margin:g} ps, "
                  f"needed {step['needed']} ps"
                  + (f", worst recorded {worst_recorded[0]} {ps(worst_recorded[1], signed=True)} ps"
                     if worst_recorded else ""))
        for reason in reasons:
            print(f"FAIL {step['setting']} {args.level}: {reason}")
            status = 1

    if args.derive:
        path = Path(args.derive)
        written = False
        try:
            derive(steps, port, args.run_id, worst, records)
            write_settings(path, args.level, args.run, args.note, steps, port,
                           in_effect.get("ROUTE_SETUP_SLACK_FLOOR", 0.0))
            written = True

            # The written settings must pass the check on this run
            values, written_records = margins_in_effect(path)
            for step in steps + [port]:
                reasons = shortfalls(step, values[step["setting"]], written_records.get(step["setting"]))
                if reasons:
                    raise InputError(f"{path}: {step['setting']}: {reasons[0]}")
        except (InputError, OSError) as error:
            if written:
                path.unlink()
            print(f"FAIL stage_margins {args.level}: {error}")
            return 1
        print(f"margins of {args.level} derived from {args.run} written to {args.derive}")

    Path(args.json).write_text(json.dumps({"level": args.level, "run": args.run, "steps": steps,
                                           "port": port, "status": status}, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
