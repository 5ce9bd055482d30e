#!/usr/bin/env python3
"""Hand-off views of one level and revision, with their manifest"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True).stdout.strip()
    return head + ("+changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # list the views, each of which must exist
    level = args.level
    wanted = {
        "gds": args.results / "final.gds",
        "def": args.results / "final.def",
        "netlist": args.results / "final.v",
        "lef": args.results / "views" / f"{level}.lef",
    }
    for corner in ("slow", "typical", "fast"):
        wanted[f"spef_{corner}"] = args.results / f"final_{corner}.spef"
        wanted[f"liberty_{corner}"] = args.results / "views" / f"{level}_{corner}.lib"
    for mode in args.modes:
        wanted[f"sdc_{mode}"] = args.results / "sdc" / f"{mode}.sdc"
    missing = [str(path) for path in wanted.values() if not path.is_file()]
    if missing:
        print(f"{level} {args.revision}: hand-off fails, missing " + ", ".join(missing))
        return 1

    # copy them; each mode's constraints were written from the final database and source no file
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    entries = []
    for kind, path in wanted.items():
        name = path.relative_to(args.results) if kind.startswith("sdc_") else Path(path.name)
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        entry = {"kind": kind, "file": str(name), "from": str(path), "sha256": sha256(target)}
        if kind.startswith("sdc_"):
            entry.update(kind="sdc", mode=kind[len("sdc_"):])
        entries.append(entry)

    # name the sign-off run that judged the layout, if its inputs are these files
    report_path = args.signoff / "report.json"
    run = {"report": str(report_path), "verdict": "no sign-off run", "judged_these_files": False}
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        judged = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
        same = all(judged.get(entry["file"]) == entry["sha256"] for entry in entries if entry["kind"] in ("gds", "def"))
        run = {"report": str(report_path), "verdict": report.get("verdict", "unknown"),
               "judged_these_files": same}
    manifest = {"revision": args.revision, "level": level, "commit": commit(), "signoff": run, "files": entries}
    (args.out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"{level} {args.revision}: {len(entries)} files in {args.out}, commit {manifest['commit']}, "
          f"sign-off {run['verdict']}" + ("" if run["judged_these_files"] else " (not on these files)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
