# ===========================================================================
# kit_views.py : platform, Liberty and LEF readers for the kit set-up
# ===========================================================================

import gzip
import hashlib
import re
import subprocess
from pathlib import Path


# ---------------------------------------------------------------------------
# Platform variables
# ---------------------------------------------------------------------------

def platform_variables(platform_dir, names, use_vt):
    """Evaluate variables of the platform's own config.mk with make."""
    makefile = (
        f"PLATFORM_DIR := {platform_dir}\n"
        f"ASAP7_USE_VT := {' '.join(use_vt)}\n"
        "include $(PLATFORM_DIR)/config.mk\n"
        "$(foreach v,$(NAMES),$(info $(v)=$($(v))))\n"
        "all: ; @:\n"
    )
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "-", f"NAMES={' '.join(names)}"],
        input=makefile, capture_output=True, text=True, check=True,
        env={"PATH": "/usr/bin:/bin", "FLOW_HOME": str(Path(platform_dir).parents[1])},
    )
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"kit: platform does not define {' '.join(missing)}")
    return values


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(path):
    """Cell names and areas of one Liberty file."""
    cells = {}
    current = None
    with open_text(path) as text:
        for line in text:
            match = CELL.match(line)
            if match:
                current = match.group(1)
                cells[current] = None
                continue
            if current and cells[current] is None:
                match = AREA.match(line)
                if match:
                    cells[current] = float(match.group(1))
    return cells


def library_name(path):
    with open_text(path) as text:
        for line in text:
            match = re.match(r"^\s*library\s*\(\s*\"?([A-Za-z0-9_.]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    raise SystemExit(f"kit: no library name in {path}")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def lef_macros(path):
    """Macro names with their size and class."""
    macros = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def lef_layers(path):
    """Routing layers of a technology LEF in order, with their direction."""
    layers = []
    name = None
    kind = None
    direction = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name, kind, direction = words[1], None, None
            elif name and words[0] == "TYPE":
                kind = words[1]
            elif name and words[0] == "DIRECTION":
                direction = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind == "ROUTING":
                    layers.append((name, direction))
                name = None
    return layers


# ---------------------------------------------------------------------------
# Content digest
# ---------------------------------------------------------------------------

def digest(paths):
    """Content digest of the inputs, keyed by file name, so that the same
    files reached by another path or from another checkout give the same
    digest."""
    entries = []
    for path in set(str(p) for p in paths):
        content = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                content.update(block)
        entries.append(f"{Path(path).name} {content.hexdigest()}\n")
    return hashlib.sha256("".join(sorted(entries)).encode()).hexdigest()
