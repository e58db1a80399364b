#!/usr/bin/env python3
# ===========================================================================
# rc_record.py : run record of layer RC and slack shifts
# ===========================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_compare import CAP_SHARE_MIN, CAP_TOLERANCE, GRT_SIGNOFF_MAX_PS, LONG_NET_UM  # noqa: E402


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pct(value, sign=False):
    return f"{100 * value:+.1f}%" if sign else f"{100 * value:.1f}%"


def bin_name(low, high):
    if low is None:
        return f"below {100 * high:+.0f}%"
    if high is None:
        return f"{100 * low:+.0f}% and above"
    return f"{100 * low:+.0f}% to {100 * high:+.0f}%"


def paragraph(text):
    # Literals stay on one line
    held = re.sub(r"``[^`]*``", lambda match: match[0].replace(" ", "\u00a0"), text)
    return textwrap.fill(held, width=76).replace("\u00a0", " ") + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def cause(level, caps, flow_caps):
    """Sentences on where the estimate departs from the extraction, from the figures alone."""
    side = "high" if caps["median"] > 0 else "low"
    sentences = [f"On {level} the estimate is {side} on most long nets, by {pct(abs(caps['median']))} at the median."]
    if flow_caps:
        if abs(flow_caps["median"] - caps["median"]) < 0.005:
            sentences.append(f"Against the flow's own extraction the median error is "
                             f"{pct(flow_caps['median'], True)} too, so the two extractions agree on these nets.")
        else:
            sentences.append(f"Against the flow's own extraction the median error is "
                             f"{pct(flow_caps['median'], True)}, so the two extractions differ on these nets.")
    if caps["route_ratio"]:
        sentences.append(f"The global routes of these nets are {pct(caps['route_ratio'] - 1)} longer than "
                         f"their detailed routes at the median.")
    apart = [(layer["extracted"] / layer["setting"] - 1, layer["layer"]) for layer in caps["layers"]
             if layer["setting"] and layer["share"] >= 0.05]
    if apart:
        worst, name = max(apart, key=lambda entry: abs(entry[0]))
        sentences.append(f"Per um of detailed route, the extraction fits {name} at {pct(worst, sign=True)} "
                         f"against the layer value that the estimate uses, the largest difference on a layer "
                         f"that carries at least 5% of the length.")
    return " ".join(sentences)


def fit_section(fit):
    """The fitted layer tables, the models tried and what drives the remaining spread."""
    out = [heading("5  Layer table fit", "-")]
    out.append(paragraph(
        "Each level's table was written by ``scripts/rc_fit.py`` (``make rc-fit``). It fits every routing "
        "layer's capacitance by least squares to the SS extraction of the level's sign-off run, against each "
        "net's length on each layer as the global-route estimate takes it, and each layer's resistance against "
        "the net's drawn length on the layer, since the global router chooses layers by it. Cuts keep the "
        "resistance that sign-off sets. The tables and their sources are listed below."))
    out.append(table(["Level", "Table", "Fitted to"],
                     [[level, f"``{result['table']}``", result["source"]] for level, result in fit.items()]) + "\n")

    out.append(paragraph(f"Each model was scored on the nets over {LONG_NET_UM:g} um against the same "
                         "extraction. Only the first three rows can be written as layer values."))
    rows = []
    for level, result in fit.items():
        models = [("platform values", result["capacitance"]["stock"]),
                  ("values fitted to this level", result["capacitance"]["fitted"]),
                  ("values fitted to both levels", result["pooled"])]
        models += [(entry["model"], entry["figures"]) for entry in result["alternatives"]]
        for model, figures in models:
            rows.append([level, model, pct(figures["share"]), pct(figures["median"], True),
                         pct(figures["p10"], True), pct(figures["p90"], True)])
    out.append(table(["Level", "Model", "Within 10%", "Median", "10th pct.", "90th pct."], rows) + "\n")

    out.append(paragraph(
        "The fitted values leave the median near zero, and the spread that remains follows the share of each "
        "net's capacitance that couples to its neighbours, which no value per layer can follow. The fitted "
        "estimate is given below by that share."))
    rows = []
    for level, result in fit.items():
        for entry in result["coupling"]:
            rows.append([level, f"{entry['low']:.2f} to {min(entry['high'], 1.0):.2f}", f"{entry['nets']:,}",
                         pct(entry["share"]), pct(entry["median"], True)])
    out.append(table(["Level", "Coupling share", "Nets", "Within 10%", "Median"], rows) + "\n")
    out.append(paragraph(" ".join(
        f"On {level} the error correlates with the coupling share at {result['coupling_correlation']:+.2f}."
        for level, result in fit.items())))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the run record of requirements 6 and 7 from the "
                                                 "figures of each level.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=JSON")
    parser.add_argument("--fit", required=True, help="figures of scripts/rc_fit.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="the runs whose layouts and sign-off reports were measured")
    args = parser.parse_args()

    try:
        fit = json.loads(Path(args.fit).read_text())["levels"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL rc_record: the fit's figures {args.fit} cannot be read: {error!r}")
        return 1

    levels = {}
    missing = []
    for entry in args.level:
        name, _, path = entry.partition("=")
        if path and Path(path).is_file():
            try:
                levels[name] = json.loads(Path(path).read_text())
                continue
            except ValueError:
                pass
        missing.append(name)

    out = []
    out.append(".. " + "=" * 75)
    out.append(".. rc_and_slack_shift.rst : layer RC and stage slack shifts")
    out.append(".. " + "=" * 75)
    out.append("")
    out.append(".. Generated by scripts/rc_record.py (make measure-rc) from the measurements and the fit's")
    out.append(f".. figures in {args.fit} (scripts/rc_fit.py, make rc-fit); edit the scripts, not this file.")
    out.append("")
    out.append(heading("Layer RC and slack shifts", "="))
    settings = sorted({Path(figures["inputs"]["settings"]).name for figures in levels.values()})
    out.append(paragraph(
        "Each routed level was estimated from its own global routes with the layer values that the flow "
        f"uses before extraction ({', '.join(f'``{name}``' for name in settings) or 'none measured'}), "
        "and compared with sign-off's extraction at SS. Slack figures are setup WNS "
        "at SS in the functional mode, from the flow's stage summary and the sign-off report. "
        f"Requirement 6 asks for {100 * CAP_SHARE_MIN:.0f}% of nets over {LONG_NET_UM:g} um within "
        f"{100 * CAP_TOLERANCE:.0f}% and a global-route WNS within {GRT_SIGNOFF_MAX_PS:g} ps of sign-off's. "
        "Requirement 7 asks for each stage's setup margin to cover the slack lost before the next stage."
        + (f" The layouts and reports measured are those of {args.run}." if args.run else "")))

    # Capacitance
    out.append(heading("1  Capacitance", "-"))
    out.append(paragraph(f"The share of nets whose estimated capacitance lies within {100 * CAP_TOLERANCE:.0f}% "
                         f"of the extraction is given below for every net longer than {LONG_NET_UM:g} um of "
                         "detailed route. Error is the estimate over the extraction, less one."))
    rows = []
    for name, figures in levels.items():
        caps = figures["capacitance"]
        rows.append([name, f"{caps['long_nets']:,}", f"{caps['compared']:,}", f"{caps['within']:,}",
                     pct(caps["share"]), pct(caps["median"], True), pct(caps["p10"], True), pct(caps["p90"], True),
                     "pass" if caps["share"] >= CAP_SHARE_MIN else "fail"])
    out.append(table(["Level", "Long nets", "Compared", "Within", "Share", "Median", "10th pct.", "90th pct.",
                      "Result"], rows) + "\n")

    out.append("The errors of the compared nets are spread as follows.\n")
    names = list(levels)
    rows = []
    if names:
        for index, entry in enumerate(levels[names[0]]["capacitance"]["histogram"]):
            rows.append([bin_name(entry["low"], entry["high"])] +
                        [f"{levels[name]['capacitance']['histogram'][index]['nets']:,}" for name in names])
        out.append(table(["Error"] + [f"Nets, {name}" for name in names], rows) + "\n")

    out.append(paragraph("A least-squares fit of each net's capacitance to its detailed-route length on each "
                         "layer gives the capacitance per um below, in fF, beside the layer value of the "
                         "estimate."))
    rows = []
    for name, figures in levels.items():
        for layer in figures["capacitance"]["layers"]:
            rows.append([name, layer["layer"], pct(layer["share"]),
                         "-" if layer["setting"] is None else f"{layer['setting']:.4f}",
                         f"{layer['estimate']:.4f}", f"{layer['extracted']:.4f}"])
    out.append(table(["Level", "Layer", "Length", "Layer value", "Estimate, fitted", "Extraction, fitted"], rows)
               + "\n")

    flow_rows = [[name, pct(figures["flow_capacitance"]["share"]), pct(figures["flow_capacitance"]["median"], True)]
                 for name, figures in levels.items() if figures.get("flow_capacitance")]
    if flow_rows:
        out.append(paragraph("Against the flow's own extraction (``6_final.spef``), for information, the same "
                             "nets compare as follows."))
        out.append(table(["Level", "Within", "Median"], flow_rows) + "\n")

    # Global route against sign-off
    out.append(heading("2  Global route against sign-off", "-"))
    out.append(paragraph("The last setup WNS on global routes, after their repair, is compared with sign-off's "
                         "below."))
    rows = []
    for name, figures in levels.items():
        difference = figures["grt_wns"] - figures["signoff_wns"]
        rows.append([name, f"{figures['grt_wns']:+.1f}", f"{figures['signoff_wns']:+.1f}",
                     f"{figures['final_wns']:+.1f}", f"{difference:+.1f}",
                     "pass" if abs(difference) <= GRT_SIGNOFF_MAX_PS else "fail"])
    out.append(table(["Level", "Global route (ps)", "Sign-off (ps)", "Flow final (ps)", "Difference (ps)",
                      "Result"], rows) + "\n")

    # Slack shifts
    out.append(heading("3  Slack shifts", "-"))
    out.append(paragraph("Each shift runs from the end of a stage, after its repair, to the first timing of the "
                         "next stage, before any repair there. A step passes when the next stage starts with "
                         "non-negative slack after the shift. Every margin, hold included, is derived and "
                         "checked in the stage margin record (make stage-margins)."))
    rows = []
    for name, figures in levels.items():
        for step in figures["shifts"]:
            rows.append([name, f"{step['from']} to {step['to']}", f"{step['before']:+.1f}", f"{step['after']:+.1f}",
                         f"{step['shift']:+.1f}", f"{step['margin']:.1f}", f"{step['needed']:.1f}",
                         "pass" if step["after"] >= 0.0 else "fail"])
    out.append(table(["Level", "Step", "Before (ps)", "After (ps)", "Shift (ps)", "Margin set (ps)", "Margin needed (ps)",
                      "Result"], rows) + "\n")

    # Cause and what was left out
    out.append(heading("4  Cause", "-"))
    for name, figures in levels.items():
        out.append(paragraph(cause(name, figures["capacitance"], figures.get("flow_capacitance"))))
    if not levels:
        out.append(paragraph("No level was measured."))
    out.append(fit_section(fit))
    out.append(heading("6  Not checked", "-"))
    notes = [f"{name} was not measured, because its figures were not produced (see ``make measure-rc``)."
             for name in missing]
    notes.append("Only setup at SS in the functional mode is compared. Hold, the fast corner and the test "
                 "modes are not.")
    out.append(paragraph(" ".join(notes)))

    Path(args.out).write_text("\n".join(out))
    print(f"rc_record: wrote {args.out} for {', '.join(levels) or 'no level'}"
          + (f"; not measured: {', '.join(missing)}" if missing else ""))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
