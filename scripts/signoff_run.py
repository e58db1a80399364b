#!/usr/bin/env python3
# ===========================================================================
# signoff_run.py : whether a sign-off run judged the present layout
# ===========================================================================

import hashlib
import json
import re
import sys
from pathlib import Path

PLACEMENT = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def placements(path):
    """Digest of every placed instance's master, place and orientation, names aside."""
    found = []
    inside = False
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACEMENT.match(line)
                if match:
                    found.append(" ".join(match.groups()))
    return hashlib.sha256("\n".join(sorted(found)).encode()).hexdigest(), len(found)


def stale(run, layout):
    """None when the run judged the layout as it now stands, else the reason."""
    run = Path(run)
    report = run / "report.json"
    layout = Path(layout)
    if not report.is_file():
        return f"{report} does not exist"
    if not layout.is_file():
        return f"{layout} does not exist"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError):
        return f"{report} lists no inputs"
    named = [digest for name, digest in inputs.items() if Path(name).name == layout.name]
    if not named:
        return f"{report} does not list {layout.name} among its inputs"
    if sha256(layout) not in named:
        return f"{run} judged an older {layout.name} than the one in {layout.parent}"

    # The report lists its inputs as they are when it is written, so a layout
    # written again during the run is compared with the run's own copy
    marker = run / ".signoff"
    if marker.is_file() and layout.stat().st_mtime > marker.stat().st_mtime:
        copy = run / "layout" / "final.def"
        if not copy.is_file():
            return f"{layout} was written after {run} began, and the run kept no copy to compare"
        if placements(copy) != placements(layout):
            return f"{layout} was written again after {run} began, with other placements"
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_run.py RUN_FOLDER LAYOUT_DEF")
        return 2
    reason = stale(sys.argv[1], sys.argv[2])
    if reason:
        print(reason)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
