#!/usr/bin/env python3
# ===========================================================================
# flat_inputs.py : top netlist and SPEF with plain block names
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402


def block_instances(netlist, master):
    """Instance names of the master in a flat Verilog netlist, as written there."""
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    names = []
    with layout_db.open_text(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                names.append(match[1])
    return names


def plain(name):
    return re.sub(r"\W", "_", name.lstrip("\\").strip())


def spef_escaped(name):
    """The name as SPEF spells it, with its brackets and dots escaped."""
    return re.sub(r"([\[\].])", r"\\\1", name.lstrip("\\").strip())


def main():
    parser = argparse.ArgumentParser(description="Write copies of the top's netlist and parasitics in which every "
                                                 "instance of the hardened block has a name without escapes.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--master", required=True, help="module name of the hardened block")
    parser.add_argument("--out", required=True, help="folder for the copies and the list of instances")
    args = parser.parse_args()

    for path in (args.netlist, args.spef):
        if not Path(path).is_file():
            print(f"FAIL flat_inputs: {path} does not exist")
            return 1
    names = block_instances(args.netlist, args.master)
    if not names:
        print(f"FAIL flat_inputs: {args.netlist} has no instance of {args.master}")
        return 1
    renamed = {name: plain(name) for name in names}
    if len(set(renamed.values())) != len(names):
        print(f"FAIL flat_inputs: two instances of {args.master} get the same plain name")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlist: only the instance statements change
    netlist_out = out / Path(args.netlist).name.replace(".gz", "")
    declaration = re.compile(rf"^(\s*{re.escape(args.master)}\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")
    changed = 0
    with layout_db.open_text(args.netlist) as source, open(netlist_out, "w") as target:
        for line in source:
            match = declaration.match(line)
            if match:
                line = f"{match[1]}{renamed[match[2]]} {match[3].lstrip()}{line[match.end():]}"
                changed += 1
            target.write(line)

    # Parasitics: the instance names in the name map and in pin references
    spef_names = {spef_escaped(name): new for name, new in renamed.items()}
    # A name counts only whole, before a pin's colon or at the end of a word
    alternatives = "|".join(re.escape(name) for name in sorted(spef_names, key=len, reverse=True))
    token = re.compile(rf"(?<![\w\\/.])({alternatives})(?=[:\s]|$)")
    spef_out = out / Path(args.spef).name.replace(".gz", "")
    references = 0
    with layout_db.open_text(args.spef) as source, open(spef_out, "w") as target:
        for line in source:
            if token.search(line):
                line, count = token.subn(lambda match: spef_names[match[1]], line)
                references += count
            target.write(line)
    if references == 0:
        print(f"FAIL flat_inputs: {args.spef} never names an instance of {args.master}")
        return 1

    with open(out / "blocks.txt", "w") as listing:
        for name in names:
            listing.write(f"{renamed[name]}\n")
    with open(out / "sources.txt", "w") as listing:
        listing.write(f"netlist {Path(args.netlist).resolve()}\nspef {Path(args.spef).resolve()}\n")
    print(f"flat_inputs: {changed} instances of {args.master} renamed in {netlist_out.name}, "
          f"{references} references in {spef_out.name}")
    for name in names:
        print(f"  {name.strip()} -> {renamed[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
