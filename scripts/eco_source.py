#!/usr/bin/env python3
# Patched source copy of an ECO

import argparse
import fcntl
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIED = ["rtl", "model", "tests", "doc", "design.json"]


def fail(message):
    print(f"eco source: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen sources and apply the ECO's patches to the copy.")
    parser.add_argument("--dest", required=True, type=Path, help="folder of the copy, inside the build folder")
    parser.add_argument("--patch", action="append", default=[], type=Path, help="patch for patch -p1, in order")
    args = parser.parse_args()
    dest = args.dest if args.dest.is_absolute() else ROOT / args.dest
    if not args.patch:
        fail("no patch given")

    # Hold a lock beside the copy while it is built, since two makes may want the same copy at once
    dest.parent.mkdir(parents=True, exist_ok=True)
    lock = open(dest.with_name(dest.name + ".lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # Build the copy in a scratch folder beside it, so that the copy itself changes only where content does
    scratch = dest.with_name(dest.name + ".new")
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)

    # Copy the frozen sources
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, scratch / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        elif source.is_file():
            shutil.copy2(source, scratch / name)
        else:
            fail(f"{source} not found")
    print(f"eco source: copied {', '.join(COPIED)} to {scratch}", flush=True)

    # Apply each patch, and stop on any hunk that does not apply cleanly
    for patch in args.patch:
        path = patch if patch.is_absolute() else ROOT / patch
        if not path.is_file():
            fail(f"patch {patch} not found")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(scratch), "-i", str(path)], capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode != 0 or "offset" in result.stdout or list(scratch.rglob("*.rej")):
            fail(f"{patch} does not apply exactly to the frozen sources:\n{result.stderr}")
        print(f"eco source: applied {patch}", flush=True)

    # Write the case files of the patched model and generator
    result = subprocess.run([sys.executable, str(scratch / "tests" / "gen_cases.py"), "--out", str(scratch / "tests" / "cases")],
                            capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode != 0:
        fail(f"case generation failed:\n{result.stderr}")

    # Point the design description at the copy
    # The sign-off command reads every path from the repository's root, so each one gets the copy's folder in
    # front, and the bench reads its case files from the copy through a define.
    prefix = os.path.relpath(dest, ROOT)
    design_file = scratch / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["defines"] = [f'CCM_CASES="{prefix}/tests/cases/"']
    design["spec"] = f"{prefix}/{design['spec']}"
    design["model"] = f"{prefix}/{design['model']}"
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    # List the RTL from the repository's root, for synthesis and the equivalence check
    listing = (scratch / "rtl" / "ccm.f").read_text().splitlines()
    names = [line.strip() for line in listing if line.strip() and not line.strip().startswith(("#", "//"))]
    (scratch / "rtl" / "ccm_root.f").write_text("".join(f"{prefix}/{name}\n" for name in names))
    print(f"eco source: wrote design.json and rtl/ccm_root.f ({len(names)} files)", flush=True)

    # Write into the copy only the files whose content changed, and remove those that went
    # An unchanged file keeps its date, so that a document edit does not start synthesis and layout again.
    written = 0
    for path in sorted(scratch.rglob("*")):
        if path.is_dir() or "__pycache__" in path.parts:
            continue
        target = dest / path.relative_to(scratch)
        if target.is_file() and target.read_bytes() == path.read_bytes():
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        written += 1
    removed = 0
    if dest.exists():
        for path in sorted(dest.rglob("*"), reverse=True):
            if "__pycache__" in path.parts:
                continue
            if not (scratch / path.relative_to(dest)).exists():
                if path.is_dir():
                    shutil.rmtree(path)
                else:
                    path.unlink()
                removed += 1
    shutil.rmtree(scratch)
    print(f"eco source: {written} files written and {removed} removed in {dest}", flush=True)
    fcntl.flock(lock, fcntl.LOCK_UN)
    lock.close()


if __name__ == "__main__":
    main()
