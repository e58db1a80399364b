#!/usr/bin/env python3
# ===========================================================================
# rc_compare.py : estimated against extracted parasitics and slack shifts
# ===========================================================================

import argparse
import json
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from signoff_run import stale  # noqa: E402

# ---------------------------------------------------------------------------
# Limits of requirements 6 and 7
# ---------------------------------------------------------------------------

LONG_NET_UM = 20.0
CAP_TOLERANCE = 0.10
CAP_SHARE_MIN = 0.90
GRT_SIGNOFF_MAX_PS = 25.0

# A long net missing from either side points at a cut or foreign file
MISSING_MAX_SHARE = 0.01

HISTOGRAM_EDGES = [-0.5, -0.4, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.4, 0.5]
MARGIN_SETTINGS = {"clock tree": "CTS_SETUP_MARGIN", "global route": "GRT_SETUP_MARGIN"}


class InputError(Exception):
    pass


def need(path, what):
    if path is None or not Path(path).is_file():
        raise InputError(f"{what} {path or '(not given)'} does not exist")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Parasitics and lengths
# ---------------------------------------------------------------------------

def spef_capacitance(path):
    """Total capacitance of each net in fF, by its plain name."""
    scale = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}
    unit = None
    names = {}
    caps = {}
    in_map = False
    with layout_db.open_text(need(path, "SPEF")) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if unit is None:
                    raise InputError(f"{path} gives no *C_UNIT before its nets")
                caps[plain(names.get(words[1], words[1]))] = float(words[2]) * unit
            elif in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and not line.startswith("*"):
                    in_map = False
    if not caps:
        raise InputError(f"{path} holds no net")
    return caps


def net_lengths(path):
    """{net: {"grt": (total, by layer), "drt": (total, by layer)}} and the layer names."""
    layers = None
    lengths = {}
    with open(need(path, "net length report")) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "tool":
                layers = [word[:-3] for word in words[5:] if word.endswith("_wl")]
                continue
            if words[0] not in ("grt:", "drt:") or layers is None:
                raise InputError(f"{path}: unreadable line '{line.strip()}'")
            try:
                by_layer = [float(value) for value in words[5:5 + len(layers)]]
                lengths.setdefault(plain(words[1]), {})[words[0][:-1]] = (float(words[2]), by_layer)
            except ValueError:
                raise InputError(f"{path}: unreadable line '{line.strip()}'") from None
    if not lengths:
        raise InputError(f"{path} lists no net")
    return lengths, layers


def layer_settings(path):
    """Capacitance per um of each layer that the settings file gives."""
    values = {}
    for line in need(path, "layer settings").read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)", line)
        if match:
            values[match[1]] = float(match[2])
    return values


def least_squares(rows, targets):
    """Coefficients c minimizing |rows c - targets|, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise InputError("the layer lengths do not determine a fit")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def compare_caps(estimate, extracted, lengths, layers):
    long_nets = [name for name, kinds in lengths.items() if "drt" in kinds and kinds["drt"][0] > LONG_NET_UM]
    compared = [name for name in long_nets if name in estimate and extracted.get(name, 0) > 0]
    if not compared:
        raise InputError(f"no net over {LONG_NET_UM:g} um has both an estimate and an extraction")
    if len(long_nets) - len(compared) > MISSING_MAX_SHARE * len(long_nets):
        raise InputError(f"{len(long_nets) - len(compared)} of {len(long_nets)} nets over {LONG_NET_UM:g} um lack "
                         "an estimate or an extraction")
    errors = sorted(estimate[name] / extracted[name] - 1.0 for name in compared)
    within = sum(abs(error) <= CAP_TOLERANCE for error in errors)

    bins = []
    edges = [None] + HISTOGRAM_EDGES + [None]
    for low, high in zip(edges[:-1], edges[1:]):
        count = sum((low is None or error >= low) and (high is None or error < high) for error in errors)
        bins.append({"low": low, "high": high, "nets": count})

    routed = [lengths[name]["grt"][0] / lengths[name]["drt"][0] for name in compared if "grt" in lengths[name]]
    used = [index for index in range(len(layers))
            if sum(lengths[name]["drt"][1][index] for name in compared) > 0]
    rows = [[lengths[name]["drt"][1][index] for index in used] for name in compared]
    fitted_extracted = least_squares(rows, [extracted[name] for name in compared])
    fitted_estimate = least_squares(rows, [estimate[name] for name in compared])
    total = sum(sum(row) for row in rows)
    return {
        "long_nets": len(long_nets),
        "compared": len(compared),
        "missing": len(long_nets) - len(compared),
        "within": within,
        "share": within / len(compared),
        "median": statistics.median(errors),
        "p10": errors[len(errors) // 10],
        "p90": errors[(9 * len(errors)) // 10],
        "histogram": bins,
        "route_ratio": statistics.median(routed) if routed else None,
        "layers": [{"layer": layers[index],
                    "share": sum(row[position] for row in rows) / total,
                    "extracted": fitted_extracted[position],
                    "estimate": fitted_estimate[position]}
                   for position, index in enumerate(used)],
    }


# ---------------------------------------------------------------------------
# Slack at each stage
# ---------------------------------------------------------------------------

def stage_rows(path):
    rows = {}
    for line in need(path, "stage summary").read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] != "stage":
            try:
                rows[(words[0], words[1])] = float(words[2])
            except ValueError:
                raise InputError(f"{path}: unreadable row '{line.strip()}'") from None
    return rows


def stage(rows, name, corner, path):
    if (name, corner) not in rows:
        raise InputError(f"{path} has no {name} row at the {corner} corner")
    return rows[(name, corner)]


def place_report(path):
    figures = {}
    for line in need(path, "placement repair report").read_text().splitlines():
        match = re.match(r"\s*(after repair|setup margin)\s+(-?[\d.]+)", line)
        if match:
            figures[match[1]] = float(match[2])
    if len(figures) != 2:
        raise InputError(f"{path} lacks the slack after repair or the setup margin")
    return figures


def flow_settings(config, names):
    """The values of the settings as make expands the level's configuration."""
    text = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "settings: ;\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "settings"],
                            input=text, capture_output=True, text=True)
    if result.returncode:
        raise InputError(f"make could not read {config}: {result.stderr.strip()[:300]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            if not value.strip():
                raise InputError(f"{config} does not set {name}")
            try:
                values[name] = float(value)
            except ValueError:
                raise InputError(f"{config} sets {name} to '{value}', not a number") from None
    if set(values) != set(names):
        raise InputError(f"{config} does not set {', '.join(sorted(set(names) - set(values)))}")
    return values


def signoff_setup(path):
    report = json.loads(need(path, "sign-off report").read_text())
    value = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if value is None:
        raise InputError(f"{path} has no setup_slack_func_SS_ns figure")
    return 1000.0 * value


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a level's estimated and extracted capacitance and "
                                                 "measure its setup slack shift from stage to stage.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True, help="SPEF estimated from the global routes")
    parser.add_argument("--extracted", required=True, help="sign-off extraction, the reference")
    parser.add_argument("--flow-extracted", help="the flow's own extraction, compared for information")
    parser.add_argument("--lengths", required=True, help="net lengths by layer, global and detailed routes")
    parser.add_argument("--settings", required=True, help="layer values that the estimate used")
    parser.add_argument("--stage-summary", required=True)
    parser.add_argument("--place-report", required=True)
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--signoff", required=True, help="the level's sign-off report.json")
    parser.add_argument("--layout", required=True, help="the level's routed DEF, which sign-off must have judged")
    parser.add_argument("--json", required=True, help="figures for the run record")
    args = parser.parse_args()

    failures = []
    try:
        reason = stale(Path(need(args.signoff, "sign-off report")).parent, args.layout)
        if reason:
            raise InputError(reason)
        lengths, layers = net_lengths(args.lengths)
        estimate = spef_capacitance(args.estimate)
        caps = compare_caps(estimate, spef_capacitance(args.extracted), lengths, layers)
        settings = layer_settings(need(args.settings, "layer settings"))
        for layer in caps["layers"]:
            layer["setting"] = settings.get(layer["layer"])
        flow_caps = None
        if args.flow_extracted:
            flow_caps = compare_caps(estimate, spef_capacitance(args.flow_extracted), lengths, layers)

        rows = stage_rows(args.stage_summary)
        place = place_report(args.place_report)
        margins = flow_settings(args.config, list(MARGIN_SETTINGS.values()))
        signoff = signoff_setup(args.signoff)
        summary = args.stage_summary
        grt = stage(rows, "grt", "slow", summary)
        steps = [
            ("placement", "clock tree", place["after repair"], stage(rows, "cts_built", "slow", summary),
             place["setup margin"]),
            ("clock tree", "global route", stage(rows, "cts", "slow", summary),
             stage(rows, "grt_routed", "slow", summary), margins["CTS_SETUP_MARGIN"]),
            ("global route", "sign-off", grt, signoff, margins["GRT_SETUP_MARGIN"]),
        ]
        final = stage(rows, "final", "slow", summary)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL rc_compare {args.level}: {error}")
        return 1

    # Requirement 6
    text = (f"{caps['within']} of {caps['compared']} nets over {LONG_NET_UM:g} um within "
            f"{100 * CAP_TOLERANCE:.0f}% ({100 * caps['share']:.1f}%), median error {100 * caps['median']:+.1f}%, "
            f"{caps['missing']} such nets without an estimate or extraction")
    passed = caps["share"] >= CAP_SHARE_MIN
    print(f"{'PASS' if passed else 'FAIL'} capacitance {args.level}: {text}, limit {100 * CAP_SHARE_MIN:.0f}%")
    if not passed:
        failures.append("capacitance")
    if flow_caps:
        print(f"INFO capacitance {args.level} against the flow's extraction: {flow_caps['within']} of "
              f"{flow_caps['compared']} within ({100 * flow_caps['share']:.1f}%), "
              f"median error {100 * flow_caps['median']:+.1f}%")

    difference = grt - signoff
    passed = abs(difference) <= GRT_SIGNOFF_MAX_PS
    print(f"{'PASS' if passed else 'FAIL'} grt_wns {args.level}: global route {grt:.1f} ps, sign-off "
          f"{signoff:.1f} ps, apart by {abs(difference):.1f} ps, limit {GRT_SIGNOFF_MAX_PS:.0f} ps")
    if not passed:
        failures.append("grt_wns")

    # Requirement 7
    shifts = []
    for start, end, before, after, margin in steps:
        shift = after - before
        needed = max(0.0, -shift)
        passed = after >= 0.0
        shifts.append({"from": start, "to": end, "before": before, "after": after, "shift": shift,
                       "margin": margin, "needed": needed})
        print(f"{'PASS' if passed else 'FAIL'} slack_shift {args.level}: {start} {before:.1f} ps to {end} "
              f"{after:.1f} ps, shift {shift:+.1f} ps, margin {margin:.1f} ps set at {start}")
        if not passed:
            failures.append(f"margin at {start}")

    figures = {"level": args.level, "capacitance": caps, "flow_capacitance": flow_caps,
               "grt_wns": grt, "signoff_wns": signoff, "final_wns": final, "shifts": shifts,
               "inputs": {name: str(Path(value).resolve()) for name, value in vars(args).items()
                          if value and name not in ("level", "json")},
               "failures": failures}
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
