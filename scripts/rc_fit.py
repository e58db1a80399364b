#!/usr/bin/env python3
# ===========================================================================
# rc_fit.py : layer RC fitted to sign-off extraction
# ===========================================================================

import argparse
import json
import os
import re
import statistics
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from rc_compare import CAP_TOLERANCE, LONG_NET_UM, InputError, need, net_lengths, plain  # noqa: E402
from signoff_run import stale  # noqa: E402

# A layer carrying less of the estimated length than this keeps the
# platform's value, because its fit is not determined by the nets
LAYER_SHARE_MIN = 0.01

COUPLING_CLASSES = [(0.0, 0.3), (0.3, 0.45), (0.45, 0.6), (0.6, 1.01)]

# Probe values that scripts/rc_fit_lengths.tcl sets, per um and per cut
PROBE_CAPACITANCE_FF = 1.0
PROBE_VIA_OHMS = 1000.0


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF), summed resistance (ohm) and coupling capacitance (fF) of each net."""
    scales = {"PF": 1000.0, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1000.0}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    section = None
    net = None
    with layout_db.open_text(need(path, "SPEF")) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                if cap_unit is None or res_unit is None:
                    raise InputError(f"{path} gives no *C_UNIT or *R_UNIT before its nets")
                net = [float(words[2]) * cap_unit, 0.0, 0.0]
                nets[plain(names.get(words[1], words[1]))] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = net = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*CONN"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and not line.startswith("*"):
                    section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    net[2] += float(words[3]) * cap_unit
                elif len(words) != 3:
                    raise InputError(f"{path}: unreadable capacitor '{line.strip()}'")
            elif section == "res":
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}: unreadable resistor '{line.strip()}'")
                net[1] += float(words[3]) * res_unit
    if not nets:
        raise InputError(f"{path} holds no net")
    return nets


def stock_values(path):
    """The platform's set_layer_rc and set_wire_rc values, by layer, via and wire kind."""
    layers, vias, wires = {}, {}, {}
    for line in need(path, "platform layer values").read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        else:
            raise InputError(f"{path}: unreadable line '{line.strip()}'")
    if not layers or not vias or set(wires) != {"signal", "clock"}:
        raise InputError(f"{path} lacks layer, via or wire values")
    return layers, vias, wires


def signoff_cuts(path):
    """Cut resistances in ohms that sign-off set before its extraction."""
    match = re.search(r"cuts\s+\[list\s+([^\]]*)\]", need(path, "sign-off extraction script").read_text())
    if not match:
        raise InputError(f"{path} sets no cut resistances")
    words = [word.strip('"') for word in match[1].split()]
    return {name: float(ohms) for name, ohms in zip(words[0::2], words[1::2])}


def pin_counts(path):
    """Pin count of each net, from the detailed-route rows of the length report."""
    counts = {}
    for line in need(path, "net length report").open():
        words = line.split()
        if words and words[0] == "drt:":
            counts[plain(words[1])] = int(words[3])
    return counts


def drawn_vias(path):
    """Cut count of each net's detailed route, from the length report."""
    counts = {}
    for line in need(path, "net length report").open():
        words = line.split()
        if words and words[0] == "drt:":
            counts[plain(words[1])] = int(words[4])
    return counts


def probes(folder, extracted):
    """Estimated length by layer and cut count by via layer of each net, from the probe SPEFs."""
    folder = Path(folder)
    files = sorted(folder.glob("grt_*.spef"))
    if not files:
        raise InputError(f"{folder} holds no probe SPEF")
    layers = [path.stem[4:] for path in files]
    lengths, cuts = {}, {}
    for index, path in enumerate(files):
        for name, (cap, res, _) in read_spef(path).items():
            lengths.setdefault(name, [0.0] * len(files))[index] = cap / PROBE_CAPACITANCE_FF
            cuts.setdefault(name, [0.0] * len(files))[index] = res / PROBE_VIA_OHMS
    placed = {name: values[0] / PROBE_CAPACITANCE_FF for name, values in read_spef(folder / "placement.spef").items()}
    clocks = {plain(line.strip()) for line in need(folder / "clock_nets.txt", "clock net list").open() if line.strip()}
    if not clocks:
        raise InputError(f"{folder}/clock_nets.txt lists no clock net")
    drawn, drawn_layers = net_lengths(folder / "lengths.txt")
    missing = [layer for layer in layers if layer not in drawn_layers]
    if missing:
        raise InputError(f"{folder}/lengths.txt gives no drawn length on {', '.join(missing)}")
    columns = [drawn_layers.index(layer) for layer in layers]
    pins = pin_counts(folder / "lengths.txt")
    vias = drawn_vias(folder / "lengths.txt")
    long_nets = [name for name, kinds in drawn.items() if "drt" in kinds and kinds["drt"][0] > LONG_NET_UM]
    fitted = [name for name in long_nets if name in lengths and name in placed and extracted.get(name, (0,))[0] > 0]
    if len(fitted) < 0.99 * len(long_nets) or not fitted:
        raise InputError(f"only {len(fitted)} of {len(long_nets)} nets over {LONG_NET_UM:g} um have both "
                         "probes and an extraction")
    return {"layers": layers, "nets": fitted,
            "length": numpy.array([lengths[name] for name in fitted]),
            "cuts": numpy.array([cuts[name] for name in fitted]),
            "drawn": numpy.array([[drawn[name]["drt"][1][column] for column in columns] for name in fitted]),
            "drawn_vias": numpy.array([vias[name] for name in fitted]),
            "placed": numpy.array([placed[name] for name in fitted]),
            "clock": numpy.array([name in clocks for name in fitted]),
            "pins": numpy.array([pins[name] for name in fitted]),
            "coupling": numpy.array([extracted[name][2] / extracted[name][0] for name in fitted]),
            "cap": numpy.array([extracted[name][0] for name in fitted]),
            "res": numpy.array([extracted[name][1] for name in fitted])}


# ---------------------------------------------------------------------------
# Fits
# ---------------------------------------------------------------------------

def spread(estimate, reference):
    errors = numpy.sort(estimate / reference - 1.0)
    return {"nets": len(errors), "share": float(numpy.mean(numpy.abs(errors) <= CAP_TOLERANCE)),
            "median": float(statistics.median(errors)),
            "p10": float(errors[len(errors) // 10]), "p90": float(errors[(9 * len(errors)) // 10])}


def fit_columns(matrix, target, columns):
    """Least-squares values of the given columns; the rest stay zero."""
    values = numpy.zeros(matrix.shape[1])
    values[columns] = numpy.linalg.lstsq(matrix[:, columns], target, rcond=None)[0]
    if numpy.any(values[columns] <= 0):
        raise InputError("a fitted layer value is not positive")
    return values


def fit_level(data, stock, cuts):
    layers = data["layers"]
    length = data["length"]
    share = length.sum(axis=0) / length.sum()
    free = [index for index, value in enumerate(share) if value >= LAYER_SHARE_MIN]
    kept = [index for index in range(len(layers)) if index not in free]

    # Capacitance per um
    fixed_cap = length[:, kept] @ numpy.array([stock[layers[index]][1] for index in kept])
    cap = fit_columns(length, data["cap"] - fixed_cap, free)
    for index in kept:
        cap[index] = stock[layers[index]][1]

    # Resistance per um of drawn wire
    # The global router picks each net's layers by their resistance, and the
    # detailed router lifts long runs that the global routes leave on M3 to
    # M5 and M7. Fitted per um of global route, M3 took half its own
    # resistance and M6 half as much again, which drew critical nets onto
    # the wrong layers. Each layer's value is therefore fitted to the drawn
    # wire, with one value per cut taken along.
    via_ohms = numpy.array([cuts.get(f"V{layer[1:]}", 0.0) for layer in layers])
    drawn = numpy.column_stack([data["drawn"], data["drawn_vias"]])
    drawn_share = data["drawn"].sum(axis=0) / data["drawn"].sum()
    drawn_free = [index for index, value in enumerate(drawn_share) if value >= LAYER_SHARE_MIN]
    drawn_kept = [index for index in range(len(layers)) if index not in drawn_free]
    fixed_res = data["drawn"][:, drawn_kept] @ numpy.array([1000.0 * stock[layers[index]][0] for index in drawn_kept])
    values = fit_columns(drawn, data["res"] - fixed_res, drawn_free + [len(layers)])
    res = values[:len(layers)] / 1000.0
    drawn_via_ohms = float(values[len(layers)])
    for index in drawn_kept:
        res[index] = stock[layers[index]][0]

    # Placement estimates, per kind of net
    wires = {}
    for kind, nets in (("signal", ~data["clock"]), ("clock", data["clock"])):
        placed = data["placed"][nets]
        wires[kind] = (float(data["res"][nets] @ placed / (placed @ placed)) / 1000.0,
                       float(data["cap"][nets] @ placed / (placed @ placed)))

    # Models that a layer table cannot hold, for the record
    estimate = length @ cap
    alternatives = []
    extra = numpy.column_stack([length[:, free], data["pins"], data["cuts"].sum(axis=1)])
    terms = numpy.linalg.lstsq(extra, data["cap"] - fixed_cap, rcond=None)[0]
    alternatives.append({"model": "layer values with a term per pin and per cut",
                         "figures": spread(extra @ terms + fixed_cap, data["cap"])})
    apart = estimate.copy()
    for nets in (data["clock"], ~data["clock"]):
        values = numpy.linalg.lstsq(length[nets][:, free], (data["cap"] - fixed_cap)[nets], rcond=None)[0]
        apart[nets] = length[nets][:, free] @ values + fixed_cap[nets]
    alternatives.append({"model": "layer values fitted apart for clock and signal nets",
                         "figures": spread(apart, data["cap"])})

    # Spread of the fitted estimate against the share of coupling
    errors = estimate / data["cap"] - 1.0
    coupling = []
    for low, high in COUPLING_CLASSES:
        nets = (data["coupling"] >= low) & (data["coupling"] < high)
        if nets.any():
            coupling.append({"low": low, "high": high, **spread(estimate[nets], data["cap"][nets])})

    stock_cap = numpy.array([stock[layer][1] for layer in layers])
    stock_res = numpy.array([1000.0 * stock[layer][0] for layer in layers])
    stock_via = numpy.array([1000.0 * stock_vias for stock_vias in data["stock_vias"]])
    return {
        "layers": [{"layer": layer, "share": float(share[index]), "fitted": index in free,
                    "capacitance": float(cap[index]), "resistance": float(res[index]),
                    "stock_capacitance": stock[layer][1], "stock_resistance": stock[layer][0]}
                   for index, layer in enumerate(layers)],
        "wires": wires,
        "capacitance": {"stock": spread(length @ stock_cap, data["cap"]),
                        "fitted": spread(length @ cap, data["cap"])},
        "resistance": {"stock": spread(length @ stock_res + data["cuts"] @ stock_via, data["res"]),
                       "fitted": spread(1000.0 * length @ res + data["cuts"] @ via_ohms, data["res"])},
        "drawn_via_ohms": drawn_via_ohms,
        "drawn_share": {layer: float(drawn_share[index]) for index, layer in enumerate(layers)},
        "cap_vector": cap,
        "alternatives": alternatives,
        "coupling": coupling,
        "coupling_correlation": float(numpy.corrcoef(errors, data["coupling"])[0, 1]),
    }


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def shown(path):
    """A path as the repository sees it, where it lies below the working folder."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def number(value):
    return f"{value:.5E}"


def percent(value, sign=False):
    return f"{100 * value:+.1f}%" if sign else f"{100 * value:.1f}%"


def write_table(path, level, source, inputs, result, stock_layers, stock_vias, cuts, pooled):
    rule = "# " + "=" * 75
    lines = [rule, f"# {Path(path).name} : layer RC of {level} before extraction", rule, "",
             "# Generated by scripts/rc_fit.py (make rc-fit); edit the fit, not this file.",
             f"# Fitted to {source}:"]
    lines += [f"#   {name:<10} {value}" for name, value in inputs]
    lines += ["", "# " + "-" * 75, "# Routing layers, kohm/um and fF/um", "# " + "-" * 75, ""]
    fitted = {row["layer"]: row for row in result["layers"]}
    for layer, (res, cap) in stock_layers.items():
        row = fitted.get(layer)
        if row and row["fitted"]:
            res, cap = row["resistance"], row["capacitance"]
        lines.append(f"set_layer_rc -layer {layer:<3} -resistance {number(res)} -capacitance {number(cap)}")

    lines += ["", "# Cuts, kohm each, as sign-off sets them", ""]
    for via, res in stock_vias.items():
        lines.append(f"set_layer_rc -via {via:<5} -resistance {number(cuts.get(via, 1000.0 * res) / 1000.0)}")

    lines += ["", "# Placement estimates", ""]
    for kind in ("signal", "clock"):
        res, cap = result["wires"][kind]
        lines.append(f"set_wire_rc -{kind:<6}       -resistance {number(res)} -capacitance {number(cap)}")

    lines += ["", "# " + "-" * 75, "# Fit", "# " + "-" * 75, "",
              f"# Nets over {LONG_NET_UM:g} um of detailed route, estimated on their global routes against",
              f"# the extraction ({result['capacitance']['fitted']['nets']:,} nets). Layers under "
              f"{100 * LAYER_SHARE_MIN:g}% of the length keep",
              "# the platform's values. Capacitance is fitted per um of global route,",
              "# resistance per um of detailed route with one value per cut taken along",
              f"# ({result['drawn_via_ohms']:.1f} ohm), so that the global router weighs each layer by its own",
              "# resistance.", "#",
              f"#   {'layer':<6} {'global':>7} {'drawn':>7} {'fF/um':>7} {'platform':>8} {'kohm/um':>9} {'platform':>9}"]
    for row in result["layers"]:
        lines.append(f"#   {row['layer']:<6} {percent(row['share']):>7} {percent(result['drawn_share'][row['layer']]):>7} "
                     f"{row['capacitance']:>7.4f} {row['stock_capacitance']:>8.4f} {row['resistance']:>9.5f} "
                     f"{row['stock_resistance']:>9.5f}")
    lines += ["#", f"#   {'':<22} {'within 10%':>10} {'median':>8} {'10th pct.':>9} {'90th pct.':>9}"]
    for quantity in ("capacitance", "resistance"):
        for name, figures in (("platform", result[quantity]["stock"]), ("fitted", result[quantity]["fitted"])):
            lines.append(f"#   {quantity + ', ' + name:<22} {percent(figures['share']):>10} "
                         f"{percent(figures['median'], True):>8} {percent(figures['p10'], True):>9} "
                         f"{percent(figures['p90'], True):>9}")
    lines.append(f"#   {'capacitance, pooled':<22} {percent(pooled['share']):>10} "
                 f"{percent(pooled['median'], True):>8} {percent(pooled['p10'], True):>9} "
                 f"{percent(pooled['p90'], True):>9}")
    lines += ["#", "# The pooled row takes one value a layer, fitted to both levels together.", ""]
    if result["alternatives"]:
        lines[-1:-1] = ["#", "# Models that this table cannot hold, on the same nets:"] + [
            f"#   {entry['model']}: {percent(entry['figures']['share'])} within 10%, "
            f"median {percent(entry['figures']['median'], True)}" for entry in result["alternatives"]]
    Path(path).write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit each routing layer's resistance and capacitance for the "
                                                 "estimates before extraction to sign-off's extraction.")
    parser.add_argument("--stock", required=True, help="the platform's layer values")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--probes", action="append", required=True, help="folder of scripts/rc_fit_lengths.tcl")
    parser.add_argument("--extracted", action="append", required=True, help="sign-off's SS extraction")
    parser.add_argument("--cuts", action="append", required=True, help="sign-off's extraction script")
    parser.add_argument("--database", action="append", required=True, help="the routed database probed")
    parser.add_argument("--layout", action="append", required=True, help="its DEF, which sign-off must have judged")
    parser.add_argument("--source", action="append", required=True, help="the sign-off run, in words")
    parser.add_argument("--table", action="append", required=True, help="layer table to write")
    parser.add_argument("--alternative", action="append", default=[], metavar="LEVEL:MODEL=SPEF",
                        help="an estimate made otherwise, scored on the same nets")
    parser.add_argument("--json", help="figures of the fit for the layer RC record")
    args = parser.parse_args()

    lists = [args.level, args.probes, args.extracted, args.cuts, args.database, args.layout, args.source, args.table]
    if len({len(values) for values in lists}) != 1:
        print("FAIL rc_fit: give --probes, --extracted, --cuts, --database, --layout, --source and --table once "
              "per --level")
        return 1

    try:
        stock_layers, stock_vias, _ = stock_values(Path(args.stock))
        data, results, cuts = {}, {}, {}
        for level, folder, spef, script, layout in zip(args.level, args.probes, args.extracted, args.cuts,
                                                       args.layout):
            reason = stale(Path(spef).resolve().parent.parent, layout)
            if reason:
                raise InputError(reason)
            cuts[level] = signoff_cuts(Path(script))
            data[level] = probes(folder, read_spef(spef))
            missing = [layer for layer in data[level]["layers"] if layer not in stock_layers]
            if missing:
                raise InputError(f"{args.stock} gives no value for {', '.join(missing)}")
            data[level]["stock_vias"] = [stock_vias.get(f"V{layer[1:]}", 0.0) for layer in data[level]["layers"]]
            results[level] = fit_level(data[level], stock_layers, cuts[level])

        for entry in args.alternative:
            head, _, spef = entry.partition("=")
            level, _, model = head.partition(":")
            if level not in data or not model or not spef:
                raise InputError(f"--alternative '{entry}' names no fitted level, model and SPEF")
            estimate = read_spef(spef)
            missing = [name for name in data[level]["nets"] if name not in estimate]
            if missing:
                raise InputError(f"{spef} lacks {len(missing)} of the fitted nets")
            values = numpy.array([estimate[name][0] for name in data[level]["nets"]])
            results[level]["alternatives"].append({"model": model, "spef": spef,
                                                   "figures": spread(values, data[level]["cap"])})

        # One value a layer for both levels, for comparison
        layers = sorted({layer for level in data for layer in data[level]["layers"]}, key=lambda name: int(name[1:]))
        rows, targets = [], []
        for level in data:
            columns = [layers.index(layer) for layer in data[level]["layers"]]
            block = numpy.zeros((len(data[level]["nets"]), len(layers)))
            block[:, columns] = data[level]["length"]
            rows.append(block)
            targets.append(data[level]["cap"])
        matrix = numpy.vstack(rows)
        share = matrix.sum(axis=0) / matrix.sum()
        pooled = fit_columns(matrix, numpy.concatenate(targets), [i for i, v in enumerate(share) if v >= LAYER_SHARE_MIN])
        for level, block in zip(data, rows):
            results[level]["pooled"] = spread(block @ pooled, data[level]["cap"])
    except (InputError, OSError, ValueError, KeyError, numpy.linalg.LinAlgError) as error:
        print(f"FAIL rc_fit: {error}")
        return 1

    for level, spef, database, source, table in zip(args.level, args.extracted, args.database, args.source,
                                                    args.table):
        result = results[level]
        inputs = [("database", shown(database)), ("extraction", shown(spef))]
        write_table(table, level, source, inputs, result, stock_layers, stock_vias, cuts[level], result["pooled"])
        fitted, stock, pooled_figures = (result["capacitance"]["fitted"], result["capacitance"]["stock"],
                                         result["pooled"])
        print(f"INFO rc_fit {level}: {fitted['nets']} nets over {LONG_NET_UM:g} um, capacitance within "
              f"{100 * CAP_TOLERANCE:.0f}% {percent(stock['share'])} with the platform's values, "
              f"{percent(fitted['share'])} fitted, {percent(pooled_figures['share'])} pooled; wrote {table}")
        result.pop("cap_vector")
        result.update({"source": source, "table": str(table), "database": shown(database), "extracted": shown(spef)})

    # The figures are committed beside the tables, so that the layer RC
    # record keeps its fit section when a clean build writes it again
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        record = {"generator": "scripts/rc_fit.py (make rc-fit); edit the fit, not this file", "levels": results}
        Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
