#!/usr/bin/env python3
# ===========================================================================
# sim_cells.py : LVT and SLVT cell models for netlist simulation
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def read_modules(path):
    """Module names of a source file, with each module's ports in order and their directions."""
    text = Path(path).read_text()
    modules = {}
    starts = list(MODULE.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        body = body[:body.find("endmodule")] if "endmodule" in body else body
        ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
        directions = {}
        for declaration in DIRECTION.finditer(body):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        modules[match.group(1)] = (ports, directions)
    return modules


def wrapper(name, twin, ports, directions):
    lines = [f"module {name} ({', '.join(ports)});" if ports else f"module {name};"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {twin} u_cell ({connections});" if ports else f"  {twin} u_cell ();")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write a model for every LVT or SLVT cell of the netlists as a wrapper of its RVT twin.")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists to be simulated")
    parser.add_argument("--sources", nargs="*", default=[], help="other sources that define modules (macros)")
    parser.add_argument("--out", required=True, help="Verilog file of wrappers")
    args = parser.parse_args()

    models = {}
    for path in args.models:
        models.update(read_modules(path))
    defined = set(models)
    for path in args.netlists + args.sources:
        defined.update(read_modules(path))

    used = set()
    for path in args.netlists:
        used.update(layout_db.netlist_cells(path))

    wrappers = []
    missing = []
    for name in sorted(used - defined):
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", name)
        if twin == name or twin not in models:
            missing.append(name)
            continue
        ports, directions = models[twin]
        if set(ports) - set(directions):
            missing.append(name)
            continue
        wrappers.append(wrapper(name, twin, ports, directions))

    if missing:
        print(f"FAIL sim_cells: no model for {len(missing)} cell types: {' '.join(missing[:20])}")
        return 1
    if not used:
        print("FAIL sim_cells: no cell instances found in the netlists")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(wrappers) + "\n")
    print(f"sim_cells: {len(used)} cell types used, {len(wrappers)} wrapped to their RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
