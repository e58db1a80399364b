#!/usr/bin/env python3
# ===========================================================================
# vt_share.py : threshold-voltage mix of a netlist or DEF
# ===========================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

# The specification caps SLVT cells at a quarter of each level's cells
SLVT_MAX_PCT = 25.0

# Taps, fillers and decaps are physical cells, not logic, as in the flow's
# own cap; a DEF lists them and a netlist does not
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def def_cells(path):
    masters = {}
    design = layout_db.read_def(path, masters, with_nets=False)
    return [component.master for component in design.components.values()]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each Vt flavour and hold SLVT to its cap.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or placed design (.def)")
    args = parser.parse_args()

    path = args.design
    is_def = path.endswith((".def", ".def.gz"))
    masters = def_cells(path) if is_def else layout_db.netlist_cells(path)
    physical = [name for name in masters if name.startswith(PHYSICAL_PREFIXES)]
    masters = [name for name in masters if not name.startswith(PHYSICAL_PREFIXES)]
    flavours = Counter(layout_db.flavour(name) for name in masters)
    others = flavours.pop(None, 0)
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL vt_share: no kit cells found in {path}")
        return 1

    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{name:5} {flavours.get(name, 0):8d} {100.0 * flavours.get(name, 0) / cells:6.2f}%")
    print(f"{'other':5} {others:8d}  (macros and hardened blocks, not counted)")
    print(f"{'phys.':5} {len(physical):8d}  (taps, fillers and decaps, not counted)")
    share = 100.0 * flavours.get("SLVT", 0) / cells
    passed = share <= SLVT_MAX_PCT
    print(f"{'PASS' if passed else 'FAIL'} vt_share: SLVT {share:.2f}% of {cells} cells, cap {SLVT_MAX_PCT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
