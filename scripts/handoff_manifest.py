#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py : hand-off manifest with digests and origins
# ===========================================================================

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

EXTRACTION_NOTE = ("The asap7 platform has one extraction rule set (rcx_patterns.rules), so each level has one "
                   "SPEF, extracted from its routed layout, and it serves the slow, typical and fast corners.")
SDC_NOTE = ("Each mode's SDC was written by the layout tool from the routed database at the slow corner, "
            "after the mode's constraints were read over the built clock tree. The port budgets refer to the "
            "clock arrival of the register named by -reference_pin, and no file is sourced.")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", str(repository), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest: every file with its digest, "
                                                 "its source and the run that wrote it, and the commit.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--sources", required=True, type=Path, help="lines of file, source and run, tab-separated")
    parser.add_argument("--repository", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Views and tables
    entries = []
    listed = set()
    for number, line in enumerate(arguments.sources.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"handoff_manifest: {arguments.sources}:{number} is not file, source and run")
        name, source, run = fields
        path = arguments.handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        if name in listed:
            sys.exit(f"handoff_manifest: {name} is listed twice")
        listed.add(name)
        run_path = Path(run)
        entry = {"file": name, "sha256": digest(path), "bytes": path.stat().st_size, "source": source,
                 "run": run}
        if run_path.is_file():
            entry["run_written"] = written(run_path)
        entries.append(entry)

    for level in arguments.levels:
        for suffix in (".gds", ".lef", "_slow.lib", "_typ.lib", "_fast.lib", ".v", ".spef",
                       "_func.sdc", "_shift.sdc", "_capture.sdc", "layer_rc.tcl"):
            name = f"{level}/{suffix}" if suffix == "layer_rc.tcl" else f"{level}/{level}{suffix}"
            if name not in listed:
                sys.exit(f"handoff_manifest: the hand-off lacks {name}")

    # Logs and session outputs of the hand-off itself
    records = []
    for path in sorted(arguments.handoff.rglob("*")):
        name = path.relative_to(arguments.handoff).as_posix()
        if path.is_file() and name not in listed and path != arguments.out:
            records.append({"file": name, "sha256": digest(path), "bytes": path.stat().st_size})

    changed = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line.strip()]
    manifest = {
        "generator": "scripts/handoff_manifest.py",
        "commit": git(arguments.repository, "rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed_paths": len(changed),
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "extraction": EXTRACTION_NOTE,
        "constraints": SDC_NOTE,
        "files": entries,
        "records": records,
    }
    arguments.out.write_text(json.dumps(manifest, indent=2) + "\n")

    print(f"manifest: {arguments.out}")
    print(f"commit {manifest['commit']}{' with local changes' if changed else ''}")
    for entry in entries:
        print(f"  {entry['file']:<36} {entry['sha256'][:16]}  {entry['bytes']:>11}")


if __name__ == "__main__":
    main()
