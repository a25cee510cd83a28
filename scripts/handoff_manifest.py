#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py: file list of the hand-off views
# ==============================================================================

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Sources by folder
# ------------------------------------------------------------------------------

SOURCES = [
    ("gds/",      "copy of build/flow/6_final.gds, the filled GDS that sign-off judged"),
    ("lef/",      "scripts/handoff_lef.tcl and handoff_lef.py on build/flow/6_final.odb"),
    ("lib/",      "scripts/handoff_lib.tcl (write_timing_model, mode func) on build/flow/6_final.odb and spef/"),
    ("netlist/",  "scripts/handoff_netlist.tcl (write_verilog) on build/flow/6_final.odb"),
    ("spef/",     "copy of sign-off's extraction, build/signoff/bdec/parasitics/"),
    ("sdc/",      "scripts/handoff_sdc.tcl (write_sdc) from constraints/ on build/flow/6_final.odb"),
    ("reports/bist/",     "copy of sign-off's drop and current, build/signoff/bdec/ir/ (memory BIST)"),
    ("reports/workload/", "copy of sign-off's drop and current, build/signoff/bdec-workload/ir/ (sustained MCS-9)"),
    ("reports/grid_check_", "scripts/grid_check.py on the sign-off folder of the workload"),
    ("grid/",     "make grid-report (scripts/grid.mk)"),
    ("check/",    "scratch files of the read-back"),
    ("readback.log", "make handoff-check, each view read back in OpenROAD"),
]


def source_of(name):
    for prefix, source in SOURCES:
        if name.startswith(prefix):
            return source
    return None


def digest(path):
    hash_value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_value.update(block)
    return hash_value.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    try:
        verdict = json.loads(args.report.read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"handoff_manifest: no verdict in {args.report}: {error}")

    rows = []
    for path in sorted(args.handoff.rglob("*")):
        name = path.relative_to(args.handoff).as_posix()
        if not path.is_file() or name == "MANIFEST.txt" or name.startswith("check/") or path.name.startswith("."):
            continue
        source = source_of(name)
        if source is None:
            sys.exit(f"handoff_manifest: no source known for {name}")
        rows.append((name, path.stat().st_size, digest(path), source))
    if not rows:
        sys.exit(f"handoff_manifest: {args.handoff} holds no views")

    lines = ["bdec hand-off views", "",
             f"Built at commit {commit}" + (f", with local changes to {', '.join(changed)}." if changed else "."),
             f"Sign-off verdict of the database: SIGNOFF {verdict} ({args.report}).", "",
             f"{'File':46s} {'Bytes':>11s}  {'SHA-256':16s}  Source"]
    for name, size, sha, source in rows:
        lines.append(f"{name:46s} {size:11d}  {sha[:16]}  {source}")
    (args.handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files at {commit}")


if __name__ == "__main__":
    main()
