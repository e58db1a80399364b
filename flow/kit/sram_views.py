# ===========================================================================
# sram_views.py : slow and fast SRAM views from the typical one
# ===========================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

import kit_views


# An SRAM read is a clocked output, so the corner ratios are taken from the
# clock-to-output arcs of the kit's flops, in every threshold voltage in use
RATIO_CELLS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "DFFLQNx1", "DFFLQNx2",
               "SDFHx1", "SDFHx2"]
CLOCKED_ARCS = ("rising_edge", "falling_edge")

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty groups
# ---------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError("unbalanced braces")


def groups(text, kind):
    """(name, start, end) of each group 'kind (name) { ... }' at any depth."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        found.append((match.group(1).strip(), match.start(), group_end(text, match.start())))
    return found


def numbers(text, what):
    values = []
    for item in re.split(r"[,\s\\\"]+", text):
        if not item:
            continue
        if not re.fullmatch(NUMBER, item):
            raise ViewError(f"{what}: '{item}' is not a number")
        values.append(float(item))
    return values


def table(body, what):
    """Indices and values of one lookup table group."""
    entries = {}
    for key in ("index_1", "index_2", "values"):
        match = re.search(rf"\b{key}\s*\((.*?)\)", body, re.S)
        if match:
            entries[key] = numbers(match.group(1), f"{what} {key}")
    if "values" not in entries or not entries["values"]:
        raise ViewError(f"{what}: no values")
    return entries


def timing_tables(cell_text, kinds):
    """Tables of the given kinds in each timing group of a cell, by pin and arc."""
    tables = {}
    for pin, pin_start, pin_end in groups(cell_text, "pin"):
        pin_text = cell_text[pin_start:pin_end]
        for _, start, end in groups(pin_text, "timing"):
            body = pin_text[start:end]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", body)
            arc_type = re.search(r"timing_type\s*:\s*(\w+)", body)
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
            arc = (pin, related.group(1) if related else "",
                   arc_type.group(1) if arc_type else "combinational",
                   when.group(1) if when else "")
            for kind in kinds:
                for _, table_start, table_end in groups(body, kind):
                    tables.setdefault(arc + (kind,), []).append(
                        table(body[table_start:table_end], f"{pin} {kind}"))
    return tables


# ---------------------------------------------------------------------------
# Corner ratios
# ---------------------------------------------------------------------------

def library_cells(paths, names):
    """Text of each named cell, from the Liberty files given."""
    cells = {}
    for path in paths:
        with kit_views.open_text(path) as handle:
            text = handle.read()
        for name in names:
            start = max(text.find(f"cell ({name})"), text.find(f'cell ("{name}")'))
            if start >= 0:
                cells[name] = text[start:group_end(text, start)]
    return cells


def corner_ratios(typical_libs, corner_libs, vts, cells):
    """Ratios of the corner's delays and transitions to the typical ones.

    Every table entry of every clock-to-output arc of the cells is compared
    at the same slew and load, so both libraries must use the same indices."""
    names = [f"{cell}_ASAP7_75t_{vt[:-2]}" for cell in cells for vt in vts]
    typical = library_cells(typical_libs, set(names))
    corner = library_cells(corner_libs, set(names))
    missing = [name for name in names if name not in typical or name not in corner]
    if missing:
        raise ViewError(f"ratio cells missing from a corner: {' '.join(missing)}")
    samples = {"delay": [], "transition": []}
    arcs = 0
    for name in names:
        typical_tables = timing_tables(typical[name], DELAY_TABLES + TRANSITION_TABLES)
        corner_tables = timing_tables(corner[name], DELAY_TABLES + TRANSITION_TABLES)
        if not typical_tables:
            raise ViewError(f"{name}: no delay tables")
        clocked = {key: value for key, value in typical_tables.items() if key[2] in CLOCKED_ARCS}
        if not clocked:
            raise ViewError(f"{name}: no clock-to-output arc")
        for key, typical_list in clocked.items():
            if key not in corner_tables or len(corner_tables[key]) != len(typical_list):
                raise ViewError(f"{name}: arc {'/'.join(key)} differs between corners")
            quantity = "delay" if key[4] in DELAY_TABLES else "transition"
            arcs += quantity == "delay"
            for before, after in zip(typical_list, corner_tables[key]):
                for index in ("index_1", "index_2"):
                    if before.get(index) != after.get(index):
                        raise ViewError(f"{name}: {key[4]} of {key[0]} has other indices at the corner")
                for value_before, value_after in zip(before["values"], after["values"]):
                    if value_before > 0:
                        samples[quantity].append(value_after / value_before)
    ratios = {}
    for quantity, values in samples.items():
        if not values:
            raise ViewError(f"no {quantity} entries to compare")
        spread = statistics.quantiles(values, n=20) if len(values) > 1 else values * 19
        ratios[quantity] = {
            "ratio": statistics.median(values),
            "low": spread[0],
            "high": spread[-1],
            "entries": len(values),
        }
    ratios["cells"] = names
    ratios["arcs"] = arcs
    return ratios


# ---------------------------------------------------------------------------
# Scaled view
# ---------------------------------------------------------------------------

def scale_values(body, factor, floor_at_typical, kind):
    """The values of one table group multiplied by factor; with floor_at_typical
    no value falls below the typical one."""
    match = re.search(r"(\bvalues\s*\()(.*?)(\))", body, re.S)
    if not match:
        raise ViewError(f"{kind} without values")
    numbers(match.group(2), f"{kind} values")

    def scaled(number):
        value = float(number.group(0))
        new = value * factor
        if floor_at_typical:
            new = max(new, value)
        return f"{new:.4f}"

    inner = re.sub(NUMBER, scaled, match.group(2))
    return body[:match.start(2)] + inner + body[match.end(2):]


def scale_simple(text, attribute, factor):
    def scaled(match):
        value = float(match.group(2))
        return f"{match.group(1)}{max(value, value * factor):.4f}"
    return re.sub(rf"(\b{attribute}\s*:\s*)({NUMBER})", scaled, text)


def scaled_view(typical_text, ratios, corner_conditions, suffix):
    """A view of the SRAM at another corner.

    Clock to output and output transition follow the corner's ratios. Setup,
    hold, minimum period and pulse width are scaled by the delay ratio but
    never fall below the typical figures, so no view is looser than the
    typical one. Power, pin capacitance and limits are kept."""
    delay = ratios["delay"]["ratio"]
    transition = ratios["transition"]["ratio"]
    library = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", typical_text)
    if not library:
        raise ViewError("no library group")
    out = []
    position = 0
    arcs = {"output": 0, "constraint": 0}
    for _, start, end in groups(typical_text, "timing"):
        body = typical_text[start:end]
        arc_type = re.search(r"timing_type\s*:\s*(\w+)", body)
        arc_type = arc_type.group(1) if arc_type else "combinational"
        if arc_type in ("rising_edge", "falling_edge"):
            kinds = {kind: delay for kind in DELAY_TABLES}
            kinds.update({kind: transition for kind in TRANSITION_TABLES})
            floor = False
            arcs["output"] += 1
        elif re.match(r"(setup|hold|recovery|removal)_", arc_type):
            kinds = {kind: delay for kind in CONSTRAINT_TABLES}
            floor = True
            arcs["constraint"] += 1
        else:
            raise ViewError(f"timing type {arc_type} is not handled")
        for kind, factor in kinds.items():
            for _, table_start, table_end in reversed(groups(body, kind)):
                body = body[:table_start] + scale_values(body[table_start:table_end], factor, floor, kind) \
                    + body[table_end:]
        out.append(typical_text[position:start])
        out.append(body)
        position = end
    out.append(typical_text[position:])
    text = "".join(out)
    if arcs["output"] == 0:
        raise ViewError("no clock-to-output arc")
    if arcs["constraint"] == 0:
        raise ViewError("no setup or hold arc")

    text = scale_simple(text, "min_period", delay)
    text = scale_simple(text, "min_pulse_width_high", delay)
    text = scale_simple(text, "min_pulse_width_low", delay)

    name = library.group(1)
    text = text[:library.start()] + f"library({name}_{suffix})" + text[library.end():]
    conditions = re.search(r"\boperating_conditions\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    if conditions:
        text = re.sub(rf"\b{re.escape(conditions.group(1))}\b", suffix, text)
    for attribute, value in corner_conditions.items():
        text = re.sub(rf"(\bnom_{attribute}\s*:\s*){NUMBER}", rf"\g<1>{value}", text)
        text = re.sub(rf"(\n\s*{attribute}\s*:\s*){NUMBER}(\s*;)", rf"\g<1>{value}\g<2>", text)
    return text, arcs


def corner_conditions(path):
    """Nominal process, temperature and voltage of a kit Liberty file."""
    conditions = {}
    with kit_views.open_text(path) as handle:
        for line in handle:
            match = re.match(rf"\s*nom_(process|temperature|voltage)\s*:\s*({NUMBER})", line)
            if match:
                conditions[match.group(1)] = match.group(2)
            if len(conditions) == 3:
                return conditions
    raise ViewError(f"no nominal conditions in {path}")


# ---------------------------------------------------------------------------
# Set-up step
# ---------------------------------------------------------------------------

def write_views(macro_libs, typical_libs, corner_libs, vts, out, cells=None):
    """Slow and fast views of each macro, and a record of the ratios.

    corner_libs maps 'slow' and 'fast' to the kit's cell libraries. Returns
    the new views by corner, in the order of macro_libs."""
    out = Path(out)
    views = {}
    record = ["# Generated by flow/kit/sram_views.py; do not edit",
              "# corner, quantity, median ratio, 5th and 95th percentile, table entries"]
    for corner, libs in corner_libs.items():
        ratios = corner_ratios(typical_libs, libs, vts, cells or RATIO_CELLS)
        for quantity in ("delay", "transition"):
            ratio = ratios[quantity]["ratio"]
            if corner == "slow" and ratio < 1:
                raise ViewError(f"slow {quantity} ratio {ratio:.3f} is below 1")
            if corner == "fast" and ratio > 1:
                raise ViewError(f"fast {quantity} ratio {ratio:.3f} is above 1")
            record.append(f"{corner} {quantity} {ratio:.4f} {ratios[quantity]['low']:.4f} "
                          f"{ratios[quantity]['high']:.4f} {ratios[quantity]['entries']}")
        conditions = corner_conditions(libs[0])
        views[corner] = []
        for macro_lib in macro_libs:
            with kit_views.open_text(macro_lib) as handle:
                typical_text = handle.read()
            try:
                text, arcs = scaled_view(typical_text, ratios, conditions, corner)
            except ViewError as error:
                raise ViewError(f"{macro_lib}: {error}") from None
            path = out / f"{Path(macro_lib).name.split('.')[0]}_{corner}.lib"
            header = f"/* Generated by flow/kit/sram_views.py from {macro_lib}; do not edit */\n"
            if not path.exists() or path.read_text() != header + text:
                path.write_text(header + text)
            views[corner].append(str(path.absolute()))
            record.append(f"# {path.name}: {arcs['output']} clock-to-output and "
                          f"{arcs['constraint']} constraint arcs scaled")
        record.append(f"# {corner} cells: {' '.join(ratios['cells'])} ({ratios['arcs']} delay tables)")
    kit_record = out / "sram_ratios.txt"
    text = "\n".join(record) + "\n"
    if not kit_record.exists() or kit_record.read_text() != text:
        kit_record.write_text(text)
    return views


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write slow and fast SRAM views.")
    parser.add_argument("--macro", nargs="+", required=True, help="typical SRAM views")
    parser.add_argument("--typical", nargs="+", required=True, help="typical cell libraries")
    parser.add_argument("--slow", nargs="+", required=True, help="slow cell libraries")
    parser.add_argument("--fast", nargs="+", required=True, help="fast cell libraries")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--cells", nargs="+", default=RATIO_CELLS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    try:
        write_views(arguments.macro, arguments.typical,
                    {"slow": arguments.slow, "fast": arguments.fast},
                    arguments.vt, arguments.out, arguments.cells)
    except ViewError as error:
        sys.exit(f"sram views: {error}")
    print((Path(arguments.out) / "sram_ratios.txt").read_text(), end="")


if __name__ == "__main__":
    main()
