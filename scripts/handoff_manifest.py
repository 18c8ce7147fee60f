#!/usr/bin/env python3
"""Manifest of a hand-off folder"""

import argparse
import fnmatch
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder of one level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", action="append", required=True,
                        help="GLOB=STAGE: the stage that built the files that match, the first match counts")
    parser.add_argument("--out", required=True, help="manifest, written into the folder")
    parser.add_argument("--changed-masks", help="mask list of a metal-only revision, whose changed masks are named")
    return parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = parse_arguments()
    folder = Path(args.dir)
    out = Path(args.out)
    stages = []
    for entry in args.stage:
        pattern, _, stage = entry.partition("=")
        if not stage:
            raise SystemExit(f"handoff_manifest: --stage {entry} names no stage")
        stages.append((pattern, stage))
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            cwd=Path(__file__).resolve().parent)
    if commit.returncode != 0 or not commit.stdout.strip():
        raise SystemExit(f"handoff_manifest: git describe failed: {commit.stderr.strip()}")

    # List every file with the stage that built it
    files = []
    used = set()
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.resolve() != out.resolve()):
        name = path.relative_to(folder).as_posix()
        stage = next((stage for pattern, stage in stages if fnmatch.fnmatch(name, pattern)), None)
        if stage is None:
            raise SystemExit(f"handoff_manifest: {name} in {folder} was built by no listed stage")
        used.update(pattern for pattern, _ in stages if fnmatch.fnmatch(name, pattern))
        files.append({"file": name, "bytes": path.stat().st_size, "sha256": digest(path), "stage": stage})
        print(f"  {files[-1]['bytes']:>12d}  {name:40s}  {stage}")
    missing = [pattern for pattern, _ in stages if pattern not in used]
    if missing:
        raise SystemExit(f"handoff_manifest: no file in {folder} matches {', '.join(missing)}")

    manifest = {"design": args.design, "commit": commit.stdout.strip(), "written_by": "scripts/handoff_manifest.py",
                "files": files}

    # Name the masks that a metal-only revision changes
    if args.changed_masks:
        masks = json.loads(Path(args.changed_masks).read_text()).get("changed_masks")
        if not isinstance(masks, list):
            raise SystemExit(f"handoff_manifest: {args.changed_masks} lists no changed masks")
        manifest["changed_masks"] = masks
        print(f"handoff_manifest: changed masks {', '.join(masks)}")
    out.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"handoff_manifest: {len(files)} files of {args.design} at {manifest['commit']}, listed in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("handoff_manifest: FAIL")
            sys.exit(1)
        raise
