#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path
from string import Template

ROOT = Path(__file__).resolve().parents[2]
LIBRARY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
THREADS = 4


def libraries():
    folder = Path(os.environ["FLOW_HOME"]).resolve() / "platforms" / "asap7" / "lib" / "NLDM"
    files = [folder / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in ("LVT", "SLVT") for group in LIBRARY_GROUPS]
    files.append(folder / "fakeram_256x128.lib")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"FAIL: libraries not found: {', '.join(missing)}")
    return files


def sources(listing=None):
    listing = listing or ROOT / "rtl" / "ccm.f"
    if not listing.is_file():
        sys.exit(f"FAIL: {listing} not found")
    names = [line.strip() for line in listing.read_text().splitlines()]
    return [str(ROOT / name) for name in names if name and not name.startswith(("#", "//"))]


def drop_scan_outputs(netlist, copy):
    """Copy the netlist with scan_out turned into a wire, as the reference lacks it, and without physical cells."""
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+ccm\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"FAIL: no module ccm in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"FAIL: {netlist} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, declarations = re.subn(r"\boutput(\s+(?:wire\s+)?\[15:0\]\s+)scan_out\s*;", r"wire\1scan_out;", text)
    if declarations != 1:
        sys.exit(f"FAIL: {netlist} declares scan_out {declarations} times as a 16-bit output")

    # Drop taps, fill and decap cells, which have no Liberty view and no logic
    text, physical = re.subn(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\)\s*;", "", text, flags=re.M)
    if physical:
        print(f"left out {physical} physical cells", flush=True)
    copy.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of ccm equal to the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--name", required=True, help="folder under BUILD/eqcheck")
    parser.add_argument("--stages", type=Path, help="stages of the synthesis run, as hints")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--lanes", help="LANES of a trial synthesis; the RTL default otherwise")
    parser.add_argument("--rtl-list", type=Path, help="file list of another RTL, such as an ECO's patched copy, "
                        "with paths from the repository's root")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="module that synthesis kept as a black box; the reference keeps it too, and its cells "
                             "in the netlist are put back into a box, so that the synthesis stages match")
    args = parser.parse_args()

    # Work in the real folder, since the checker refuses paths through links
    build = Path(os.environ.get("BUILD", ROOT / "build"))
    if not build.is_absolute():
        build = ROOT / build
    work = build.resolve() / "eqcheck" / args.name
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    print(f"working in {work}", flush=True)

    # Write the reference
    if not args.netlist.is_file():
        sys.exit(f"FAIL: netlist {args.netlist} not found")
    library_files = libraries()
    command = ["gatesyn", "ref", "--top", "ccm", "--threads", str(THREADS), "--remove-port", "scan_out",
               "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for path in library_files:
        command += ["--lib", str(path)]
    if args.lanes:
        command += ["-G", f"LANES={args.lanes}"]
    for module in args.blackbox:
        command += ["--blackbox", module]
    print("writing the reference", flush=True)
    rtl_list = None
    if args.rtl_list:
        rtl_list = args.rtl_list if args.rtl_list.is_absolute() else ROOT / args.rtl_list
    print(f"reference from {rtl_list or ROOT / 'rtl' / 'ccm.f'}", flush=True)
    result = subprocess.run(command + sources(rtl_list), cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"FAIL: reference not written (exit {result.returncode})")
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit("FAIL: the reference was refused, see ref.findings")
    golden_x = "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"

    # Copy the netlist and the hints
    netlist = args.netlist
    if args.blackbox:
        netlist = inputs / "boxed.v"
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "link_boxes.py"), "--unlink",
                                 "--netlist", str(args.netlist), "--sources", str(rtl_list or ROOT / "rtl" / "ccm.f"),
                                 "--out", str(netlist)] + [word for module in args.blackbox for word in ("--module", module)])
        if result.returncode != 0:
            sys.exit(f"FAIL: the boxes' cells were not put back into boxes (exit {result.returncode})")
    drop_scan_outputs(netlist, inputs / "net.v")
    hints = ""
    if args.stages:
        if not args.stages.is_dir():
            sys.exit(f"FAIL: stages folder {args.stages} not found")
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = "'in/stages'"

    # Write the job
    template = Template((Path(__file__).parent / "job.yaml.in").read_text())
    job = template.substitute(
        liberty_files=", ".join(f"'{path}'" for path in library_files),
        golden_x=golden_x, hints=hints, threads=THREADS, budget_wall_s=args.budget)
    (work / "job.yaml").write_text(job)

    # Run the check
    print(f"checking {args.netlist} (golden_x {golden_x}, budget {args.budget} s)", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "PASS: equivalent", 1: "FAIL: not equivalent", 2: "FAIL: no answer"}
    print(verdict.get(result.returncode, f"FAIL: eqcheck could not judge (exit {result.returncode})"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
