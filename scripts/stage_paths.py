#!/usr/bin/env python3
# ===========================================================================
# stage_paths.py : setup paths side by side across stages
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def read_spef(path, nets):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets."""
    wanted = set(nets)
    names = {}
    result = {}
    current = None
    section = None
    c_scale = r_scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                name = names.get(index, index).replace("\\", "")
                current = name if name in wanted else None
                section = "net"
                if current:
                    result[current] = [float(total) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = "between"
            elif current and section == "res" and line.strip():
                result[current][1] += float(line.split()[3]) * r_scale
    return result


def read_lengths(path):
    """Per-net length (um) on each layer, for the global and drawn routes."""
    lengths = {"grt": {}, "drt": {}}
    header = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tool":
            header = fields
            continue
        tool = fields[0].rstrip(":")
        if tool not in lengths or header is None or len(fields) != len(header):
            raise SystemExit(f"unparsed line in {path}: {line}")
        row = dict(zip(header[1:], fields[1:]))
        layers = {key[:-3]: float(value) for key, value in row.items()
                  if key.endswith("_wl") and key != "total_wl" and key != "Pad_wl" and float(value) > 0}
        lengths[tool][row["net"].replace("\\", "")] = layers
    return lengths


def layer_text(layers):
    if not layers:
        return "-"
    return " ".join(f"{name}:{value:.0f}" for name, value in sorted(layers.items()))


def stage_points(check):
    """One row per driver on the data path: its input and output and the net."""
    points = check["source_path"]
    rows = []
    for position, point in enumerate(points):
        if "capacitance" not in point:
            continue
        incoming = points[position - 1] if position > 0 else None
        following = points[position + 1] if position + 1 < len(points) else None
        rows.append({
            "instance": point["instance"],
            "cell": point["cell"],
            "pin": point["pin"],
            "net": point.get("net", ""),
            "input_slew": (incoming["slew"] * 1e12) if incoming else None,
            "load": point["capacitance"] * 1e15,
            "cell_delay": ((point["arrival"] - incoming["arrival"]) * 1e12) if incoming else point["arrival"] * 1e12,
            "wire_delay": ((following["arrival"] - point["arrival"]) * 1e12) if following else 0.0,
            "to_pin": following["pin"] if following else "",
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Set the same setup paths side by side across stages.")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FOLDER:SPEF",
                        help="stage folder from stage_paths.tcl and the parasitics it timed with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, rest = item.split("=", 1)
        folder, spef = rest.split(":", 1)
        folder = Path(folder)
        nets = (folder / "nets.txt").read_text().split()
        stages.append({
            "name": name,
            "folder": folder,
            "parasitics": read_spef(spef, nets),
            "lengths": read_lengths(folder / "lengths.txt"),
            "ends": (folder / "ends.txt").read_text().split("\n") if (folder / "ends.txt").exists() else None,
        })

    count = len(list(stages[0]["folder"].glob("path_*.json")))
    if count == 0:
        raise SystemExit(f"no paths in {stages[0]['folder']}")
    lines = []
    summary = []
    for index in range(count):
        checks = {}
        for stage in stages:
            path = stage["folder"] / f"path_{index}.json"
            data = json.loads(path.read_text())["checks"]
            if not data:
                raise SystemExit(f"{path} holds no path")
            checks[stage["name"]] = data[0]
        first = checks[stages[0]["name"]]
        lines.append(f"Path {index + 1}: {first['startpoint']} -> {first['endpoint']}")
        head = f"  {'':<26}" + "".join(f"{stage['name']:>14}" for stage in stages)
        lines.append(head)
        for label, key, scale in (("slack (ps)", "slack", 1e12), ("arrival (ps)", "data_arrival_time", 1e12),
                                  ("required (ps)", "required_time", 1e12), ("crpr (ps)", "crpr", 1e12)):
            lines.append(f"  {label:<26}" + "".join(f"{checks[stage['name']][key] * scale:14.1f}" for stage in stages))
        launch = {name: check["source_clock_path"][-1]["arrival"] * 1e12 if check["source_clock_path"] else 0.0
                  for name, check in checks.items()}
        capture = {name: check["target_clock_path"][-1]["arrival"] * 1e12 if check["target_clock_path"] else 0.0
                   for name, check in checks.items()}
        lines.append(f"  {'launch clock (ps)':<26}" + "".join(f"{launch[s['name']]:14.1f}" for s in stages))
        lines.append(f"  {'capture clock (ps)':<26}" + "".join(f"{capture[s['name']]:14.1f}" for s in stages))
        summary.append((index + 1, first["startpoint"], first["endpoint"],
                        [checks[s["name"]]["slack"] * 1e12 for s in stages]))

        rows = {stage["name"]: stage_points(checks[stage["name"]]) for stage in stages}
        nets_seen = []
        for stage in stages:
            for row in rows[stage["name"]]:
                if row["net"] and row["net"] not in nets_seen:
                    nets_seen.append(row["net"])
        for net in nets_seen:
            lines.append(f"  net {net}")
            for stage in stages:
                match = [row for row in rows[stage["name"]] if row["net"] == net]
                parasitics = stage["parasitics"].get(net.replace("\\", ""))
                grt = stage["lengths"]["grt"].get(net.replace("\\", ""))
                drt = stage["lengths"]["drt"].get(net.replace("\\", ""))
                if not match:
                    lines.append(f"    {stage['name']:<12} not on this stage's path")
                    continue
                row = match[0]
                slew = f"{row['input_slew']:.1f}" if row["input_slew"] is not None else "-"
                wire = f"C {parasitics[0]:.2f} fF R {parasitics[1]:.0f} ohm" if parasitics else "no parasitics"
                lines.append(
                    f"    {stage['name']:<12} {row['instance']} {row['cell']} slew_in {slew} load {row['load']:.2f} fF "
                    f"cell {row['cell_delay']:.1f} wire {row['wire_delay']:.1f} ps, {wire}, "
                    f"guides {layer_text(grt)}, drawn {layer_text(drt)}")
        lines.append("")

    table = ["Worst paths and their slack (ps) at each stage", ""]
    table.append(f"  {'#':>2}  " + "".join(f"{stage['name']:>12}" for stage in stages) + "  start -> end")
    for number, start, end, slacks in summary:
        table.append(f"  {number:>2}  " + "".join(f"{value:12.1f}" for value in slacks) + f"  {start} -> {end}")
    Path(args.out).write_text("\n".join(table + [""] + lines) + "\n")
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
