#!/usr/bin/env python3
# ===========================================================================
# kit_setup.py : corners, cell lists and rules from the kit
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_views  # noqa: E402
import sram_views  # noqa: E402


PLATFORM_NAMES = [
    "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_DIR",
    "WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "TC_NLDM_LIB_FILES",
    "DONT_USE_CELLS", "PRIMARY_VT_TAG", "TAP_CELL_NAME", "FILL_CELLS",
    "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER",
]

# Cells that only this project bars; every one must exist in the kit
ADDED_DONT_USE = ["DFFHQx4_ASAP7_75t_*"]

CLOCK_BUFFER_SIZES = ["BUFx4", "BUFx8", "BUFx12f"]
CLOCK_ROOT_SIZE = "BUFx12f"
HOLD_BUFFER_CELLS = [("BUFx2", "RVT"), ("BUFx2", "LVT")]

SLVT_MAX_SHARE = 0.25
LOW_VT = "LVT"
CAPPED_VT = "SLVT"


def vt_tag(vt):
    return vt[:-2]


def cell_suffix(vt):
    return f"_ASAP7_75t_{vt_tag(vt)}"


def barred(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def fail(message):
    raise SystemExit(f"kit: {message}")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Generate the kit set-up.")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--level", nargs="+", required=True,
                        help="NAME:TOP_LAYER for each level")
    parser.add_argument("--digest-only", action="store_true",
                        help="rewrite inputs.sha256 only if the inputs changed")
    return parser.parse_args()


def input_files(platform, arguments, macro_libs, macro_lefs):
    files = [Path(arguments.platform_dir) / "config.mk", platform["TECH_LEF"][0],
             *platform["SC_LEF"], *platform["ADDITIONAL_LEFS"],
             *platform["WC_NLDM_LIB_FILES"], *platform["BC_NLDM_LIB_FILES"],
             *platform["TC_NLDM_LIB_FILES"], *macro_libs, *macro_lefs]
    files += sorted(Path(__file__).resolve().parent.glob("*.py"))
    return files


def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    platform_dir = Path(arguments.platform_dir).resolve()
    platform = kit_views.platform_variables(platform_dir, PLATFORM_NAMES, arguments.vt)

    # Macro views
    macro_libs = []
    macro_lefs = []
    for macro in arguments.macro:
        lib = Path(platform["LIB_DIR"][0]) / f"{macro}.lib"
        lef = platform_dir / "lef" / f"{macro}.lef"
        for path in (lib, lef):
            if not path.is_file():
                fail(f"no view {path} for macro {macro}")
        macro_libs.append(str(lib))
        macro_lefs.append(str(lef))

    # Content digest
    inputs = input_files(platform, arguments, macro_libs, macro_lefs)
    for path in inputs:
        if not Path(path).is_file():
            fail(f"input {path} is missing")
    digest = kit_views.digest(inputs) + "\n"
    if arguments.digest_only:
        write_if_changed(out / "inputs.sha256", digest)
        return

    # Kit cells
    slow_libs = platform["WC_NLDM_LIB_FILES"]
    cells = {}
    for lib in slow_libs:
        cells.update(kit_views.liberty_cells(lib))
    lef_cells = {}
    for lef in platform["SC_LEF"] + platform["ADDITIONAL_LEFS"]:
        lef_cells.update(kit_views.lef_macros(lef))
    for vt in arguments.vt:
        if not any(name.endswith(cell_suffix(vt)) for name in cells):
            fail(f"no {vt} cells in the slow libraries")

    # Don't-use list
    dont_use = list(platform["DONT_USE_CELLS"])
    for pattern in ADDED_DONT_USE:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in cells):
            fail(f"don't-use pattern {pattern} matches no kit cell")
        if pattern not in dont_use:
            dont_use.append(pattern)
    barred_cells = sorted(name for name in cells if barred(name, dont_use))
    usable = sorted(name for name in cells if name not in barred_cells)

    # Clock and hold buffers
    primary = platform["PRIMARY_VT_TAG"][0]
    clock_buffers = [f"{size}_ASAP7_75t_{primary}" for size in CLOCK_BUFFER_SIZES]
    clock_root = f"{CLOCK_ROOT_SIZE}_ASAP7_75t_{primary}"
    hold_buffers = [f"{size}{cell_suffix(vt)}" for size, vt in HOLD_BUFFER_CELLS]
    for name in clock_buffers + [clock_root] + hold_buffers:
        if name not in cells:
            fail(f"buffer {name} is not in the kit")
        if name in barred_cells:
            fail(f"buffer {name} is on the don't-use list")

    # Scan twins
    scan_map = {}
    for name in usable:
        match = re.match(r"DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$", name)
        if not match:
            continue
        twin = f"SDF{match.group(1)}{match.group(2)}{match.group(3)}"
        if twin not in cells:
            fail(f"flop {name} has no scan twin {twin}")
        scan_map[name] = twin
    unswappable = [name for name in usable
                   if re.match(r"DFF", name) and name not in scan_map]

    # Threshold-voltage twins
    capped_suffix = cell_suffix(CAPPED_VT)
    low_suffix = cell_suffix(LOW_VT)
    vt_twins = {}
    for name in usable:
        if not name.endswith(capped_suffix):
            continue
        twin = name[: -len(capped_suffix)] + low_suffix
        if twin not in cells or twin in barred_cells:
            continue
        if name in lef_cells and twin in lef_cells \
                and lef_cells[name]["size"] != lef_cells[twin]["size"]:
            continue
        vt_twins[name] = twin
    physical = sorted(name for name, view in lef_cells.items()
                      if view["class"] in ("CORE WELLTAP", "CORE SPACER"))
    physical += [name for name in platform["FILL_CELLS"] if name not in physical]

    # Layer limits
    layers = [name for name, _ in kit_views.lef_layers(platform["TECH_LEF"][0])]
    min_layer = platform["MIN_ROUTING_LAYER"][0]
    min_clock_layer = platform["MIN_CLK_ROUTING_LAYER"][0]
    kit_top = platform["MAX_ROUTING_LAYER"][0]
    level_tops = {}
    for level in arguments.level:
        name, _, top = level.partition(":")
        if top not in layers:
            fail(f"layer {top} of level {name} is not in the technology LEF")
        if layers.index(top) > layers.index(kit_top):
            fail(f"layer {top} of level {name} is above the kit's {kit_top}")
        if layers.index(top) <= layers.index(min_clock_layer):
            fail(f"layer {top} of level {name} leaves no clock layers")
        level_tops[name] = top

    # SRAM views by corner
    # The kit characterises its SRAMs at typical only, so their slow and fast
    # views are scaled from it by the kit's own corner ratios
    macro_views = {"slow": [], "fast": []}
    if macro_libs:
        try:
            macro_views = sram_views.write_views(
                macro_libs, platform["TC_NLDM_LIB_FILES"],
                {"slow": slow_libs, "fast": platform["BC_NLDM_LIB_FILES"]}, arguments.vt, out)
        except sram_views.ViewError as error:
            fail(f"SRAM views: {error}")

    # Corners
    corners = {
        "slow": slow_libs + macro_views["slow"],
        "fast": platform["BC_NLDM_LIB_FILES"] + macro_views["fast"],
        "typ": platform["TC_NLDM_LIB_FILES"] + macro_libs,
    }
    for corner, files in corners.items():
        write_if_changed(out / f"{corner}_libs.txt", "\n".join(files) + "\n")

    # Cell lists
    write_if_changed(out / "dont_use.txt", "\n".join(dont_use) + "\n")
    write_if_changed(out / "dont_use_cells.txt", "\n".join(barred_cells) + "\n")
    write_if_changed(out / "clock_buffers.txt", "\n".join(clock_buffers) + "\n")
    write_if_changed(out / "hold_buffers.txt", "\n".join(hold_buffers) + "\n")
    write_if_changed(out / "scan_map.txt",
                     "".join(f"{a} {b}\n" for a, b in sorted(scan_map.items())))

    # Threshold-voltage rule
    rule = [
        "# Generated by flow/kit/kit_setup.py; do not edit",
        f"set ::vt_cap_share {SLVT_MAX_SHARE}",
        f"set ::vt_cap_pattern *{capped_suffix}",
        f"set ::vt_cap_physical {{{' '.join(physical)}}}",
        "set ::vt_cap_twins {",
    ]
    rule += [f"  {a} {b}" for a, b in sorted(vt_twins.items())]
    rule += ["}"]
    write_if_changed(out / "vt_rule.tcl", "\n".join(rule) + "\n")

    # Make include
    def assign(name, values):
        if isinstance(values, str):
            values = [values]
        return f"{name:<32} = {' '.join(values)}\n"

    make = ["# Generated by flow/kit/kit_setup.py; do not edit\n"]
    make.append(assign("KIT_PLATFORM_DIR", str(platform_dir)))
    make.append(assign("KIT_USE_VT", arguments.vt))
    make.append(assign("KIT_TECH_LEF", platform["TECH_LEF"]))
    make.append(assign("KIT_CELL_LEFS", platform["SC_LEF"] + platform["ADDITIONAL_LEFS"]))
    make.append(assign("KIT_MACRO_LEFS", macro_lefs))
    make.append(assign("KIT_MACRO_LIBS", macro_libs))
    make.append(assign("KIT_SLOW_MACRO_LIBS", macro_views["slow"]))
    make.append(assign("KIT_FAST_MACRO_LIBS", macro_views["fast"]))
    for corner, files in corners.items():
        make.append(assign(f"KIT_{corner.upper()}_LIB_FILES", files))
    make.append(assign("KIT_DONT_USE_CELLS", dont_use))
    make.append(assign("KIT_CLOCK_BUFFERS", clock_buffers))
    make.append(assign("KIT_CLOCK_ROOT_BUFFER", clock_root))
    make.append(assign("KIT_HOLD_BUFFERS", hold_buffers))
    make.append(assign("KIT_TAP_CELL", platform["TAP_CELL_NAME"]))
    make.append(assign("KIT_MIN_ROUTING_LAYER", min_layer))
    make.append(assign("KIT_MIN_CLK_ROUTING_LAYER", min_clock_layer))
    for name, top in level_tops.items():
        make.append(assign(f"KIT_{name.upper()}_MAX_ROUTING_LAYER", top))
    make.append(assign("KIT_SLVT_MAX_SHARE", str(SLVT_MAX_SHARE)))
    make.append(assign("KIT_VT_RULE", str(out.absolute() / "vt_rule.tcl")))
    make.append(assign("KIT_SCAN_MAP", str(out.absolute() / "scan_map.txt")))
    write_if_changed(out / "kit.mk", "".join(make))

    # Summary
    summary = [
        f"platform            {platform_dir}",
        f"threshold voltages  {' '.join(arguments.vt)}",
        f"slow corner         {len(corners['slow'])} Liberty files",
        f"SRAM views          {' '.join(Path(path).name for corner in macro_views.values() for path in corner) or 'none'}",
        f"kit cells           {len(cells)}",
        f"barred cells        {len(barred_cells)}",
        f"scan twins          {len(scan_map)}",
        f"flops without twin  {' '.join(unswappable) or 'none'}",
        f"SLVT twins          {len(vt_twins)}",
        f"layers              " + " ".join(f"{n}:{min_layer}-{t}" for n, t in level_tops.items()),
    ]
    write_if_changed(out / "summary.txt", "\n".join(summary) + "\n")
    write_if_changed(out / "inputs.sha256", digest)

    # kit.mk is dated again only when an output changed, since both levels
    # are synthesized again after it. The digest takes the date of kit.mk,
    # so that make sees the set-up as current.
    kit_mk = out / "kit.mk"
    outputs = [path for path in out.iterdir() if path.name not in ("inputs.sha256", "kit.mk")]
    if any(path.stat().st_mtime_ns > kit_mk.stat().st_mtime_ns for path in outputs):
        kit_mk.touch()
    kit_mk_time = kit_mk.stat().st_mtime_ns
    os.utime(out / "inputs.sha256", ns=(kit_mk_time, kit_mk_time))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
