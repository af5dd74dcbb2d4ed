#!/usr/bin/env python3
# Hand-off file list

import argparse
import hashlib
import os
import subprocess
import sys

TOP_MODULE = "ccm"

# Content of each file, by the end of its name after the cell name
CONTENTS = {
    ".gds": "layout of the block, with the cells as instances and the SRAM macros as outlines",
    ".lef": "abstract: outline, signal pins, obstructions and the M8 supply pins, with the reserved M7 bands free",
    "_ss.lib": "timing model at SS (0.63 V, 100 C), functional mode",
    "_ff.lib": "timing model at FF, functional mode",
    ".v": "final netlist with scan chains, without tap and filler cells",
    "_ss.spef": "parasitics extracted from the routed layout with the kit's one set of extraction rules, "
                "for timing at the slow corner",
    "_ff.spef": "the same extraction as {cell}_ss.spef, for timing at the fast corner",
    "_func.sdc": "constraints of the functional mode, as read after routing, with every value resolved",
    "_shift.sdc": "constraints of the scan shift mode, as read after routing, with every value resolved",
}

# Cell, title and the files whose content differs from release 1.0, of each release and derivative
RELEASES = {
    "1.0": ("ccm", "release 1.0", {}),
    "1.1": ("ccm", "release 1.1", {
        ".lef": "abstract: outline, signal pins and M8 supply pins as in release 1.0, with M1 to M6 obstructed over "
                "the whole block except the openings at the signal pins, and M7 outside the reserved bands",
    }),
    "ccm5": ("ccm5", "derivative ccm5", {
        ".gds": "layout of the block under the top cell ccm5, with the cells as instances and the SRAM macros as "
                "outlines",
        ".lef": "abstract: outline, signal pins and M8 supply pins, with M1 to M6 obstructed over the whole block "
                "except the openings at the signal pins, and M7 outside the reserved bands",
        ".v": "final netlist with scan chains, without tap and filler cells, with the top module named ccm5",
    }),
    "ccm-lp": ("ccm", "release 1.2 of ccm", {
        ".lef": "abstract: outline, signal pins, M8 supply pins and the obstructions on M1 to M7 as in release 1.1; "
                "the implant layers' obstructions follow the new placement",
    }),
    "ccm5-lp": ("ccm5", "release 1.2 of ccm5", {
        ".gds": "layout of the block under the top cell ccm5, with the cells as instances and the SRAM macros as "
                "outlines",
        ".lef": "abstract: outline, signal pins, M8 supply pins and the obstructions on M1 to M7 as in ccm5; the "
                "implant layers' obstructions follow the new placement",
        ".v": "final netlist with scan chains, without tap and filler cells, with the top module named ccm5",
    }),
    "ccm8k": ("ccm8k", "speed grade ccm8k", {
        ".gds": "layout of the block under the top cell ccm8k, with the cells as instances and the SRAM macros as "
                "outlines",
        ".lef": "abstract: outline, signal pins, M8 supply pins and the obstructions on M1 to M8 as in release 1.2 "
                "of ccm, under the cell name ccm8k; the implant layers' obstructions follow the new placement",
        ".v": "final netlist with scan chains, without tap and filler cells, with the top module named ccm8k",
    }),
    "ccm8k-spare": ("ccm8k", "release 1.3 of ccm8k", {
        ".gds": "layout of the block under the top cell ccm8k, with the spare clusters and revision cells, the "
                "cells as instances and the SRAM macros as outlines",
        ".lef": "abstract: outline, signal pins, M8 supply pins and the obstructions on M1 to M8 as in ccm8k; the "
                "implant layers' obstructions follow the new placement",
        ".v": "final netlist with scan chains, spare cells and revision cells, without tap and filler cells, with "
              "the top module named ccm8k",
    }),
    "ccm8k-eco": ("ccm8k", "release 1.4 of ccm8k", {
        ".gds": "layout of the block under the top cell ccm8k: release 1.3's cells in the same places, with the "
                "spares that STATUS.CLIPPED uses and the revision cells wired anew in metal and vias",
        ".lef": "abstract, equal to that of release 1.3 below its header line",
        ".v": "final netlist with scan chains, spare cells and revision cells, without tap and filler cells, with "
              "the top module named ccm8k",
    }),
}


def source_state(root):
    """Commit of the checkout and the files that differ from it, or None outside a git checkout."""
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError):
        return None, []
    return commit.stdout.strip(), [line[3:] for line in status.stdout.splitlines() if line.strip()]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sizes and checksums")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--command", required=True, help="make command that built the folder")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--root", default=".", help="source checkout")
    parser.add_argument("--release", default="1.0", choices=sorted(RELEASES),
                        help="release or derivative that the folder holds")
    args = parser.parse_args()

    cell, release_title, changes = RELEASES[args.release]
    print(f"handoff_manifest: listing {args.folder} as {release_title}, cell {cell}")
    contents = {cell + ending: text.format(cell=cell) for ending, text in dict(CONTENTS, **changes).items()}
    missing = []
    rows = []
    for name, content in contents.items():
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append((name, content, os.path.getsize(path), digest(path)))
        print(f"handoff_manifest: {name} {rows[-1][2]} bytes")
    extra = sorted(set(os.listdir(args.folder)) - set(contents) - {"MANIFEST.rst"})
    if missing or extra:
        if missing:
            print(f"handoff_manifest: FAIL missing or empty: {', '.join(missing)}")
        if extra:
            print(f"handoff_manifest: FAIL not expected: {', '.join(extra)}")
        return 1

    commit, changed = source_state(args.root)
    if commit is None:
        source = "The source folder was not a git checkout, so no commit is recorded."
    elif changed:
        source = (f"They come from commit ``{commit}`` with local changes to "
                  f"{', '.join(f'``{name}``' for name in changed)}.")
    else:
        source = f"They come from commit ``{commit}`` in a clean tree."

    if cell != TOP_MODULE:
        source += (f" Every file names the cell ``{cell}``, while the signed-off layout and netlist keep the top "
                   f"module ``{TOP_MODULE}``.")

    title = f"Borbalo-CCM {release_title} hand-off"
    lines = [
        title,
        "=" * len(title),
        "",
        f"These files were built by ``{args.command}`` in ``{os.path.abspath(args.build)}``.",
        source,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Content",
        "     - Bytes",
        "     - SHA-256",
    ]
    for name, content, size, checksum in rows:
        lines += [f"   * - ``{name}``", f"     - {content}", f"     - {size}", f"     - ``{checksum}``"]
    manifest = os.path.join(args.folder, "MANIFEST.rst")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: PASS {len(rows)} files, wrote {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
