#!/usr/bin/env python3
"""Sequential equivalence of a retimed unit with its release 1.2 counterpart"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_eqcheck import libraries  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
VERDICTS = {0: "proved", 1: "failed", 2: "undecided"}


def fail(message):
    print(f"unit proof: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def resolve(names):
    paths = []
    for name in names:
        path = Path(name) if Path(name).is_absolute() else ROOT / name
        if not path.is_file():
            fail(f"{path} not found")
        paths.append(str(path))
    return paths


def write_reference(files, top, name, inputs, library_args, threads):
    findings = inputs / f"{name}.findings"
    command = ["gatesyn", "ref", "--top", top, "--threads", str(threads), "--findings", str(findings),
               "-o", str(inputs / f"{name}.v")] + library_args + files
    if run(command, inputs / f"{name}.ref.log", ROOT) != 0:
        fail(f"reference {name} not written, see {inputs / name}.ref.log")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail(f"reference {name} was refused, see {findings}")
    return "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"


def synthesize(files, top, name, inputs, library_args, threads):
    # Keep every register and leave out rewrites that the checker finds hard
    stages = inputs / f"{name}_stages"
    if stages.exists():
        shutil.rmtree(stages)
    command = ["gatesyn", "--top", top, "--threads", str(threads), "--same-polarity", "--provable",
               "--registers", "keep", "--period", "1000", "--stages", str(stages),
               "-o", str(inputs / f"{name}_net.v")] + library_args + files
    if run(command, inputs / f"{name}_net.log", ROOT) != 0:
        fail(f"netlist {name} not written, see {inputs / name}_net.log")


def check(work, job, golden, candidate, top, golden_x, liberty, clocks, args):
    lines = [
        "input_paths:",
        f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
        f"  - ['in/{candidate}_net.v', 'in/{golden}.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{liberty}]",
        "mode: settled",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in clocks)}]",
        f"hints: ['in/{candidate}_stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{job}.json'",
        f"log_file: '{job}.log'",
        f"trace_vcd: '{job}.vcd'",
    ]
    (work / f"{job}.yaml").write_text("\n".join(lines) + "\n")
    print(f"checking {job}: the netlist of {candidate} against {golden}, budget {args.budget} s", flush=True)
    code = run(["eqcheck", "--config", f"{job}.yaml"], work / f"{job}.out", work)
    report = work / f"{job}.json"
    if not report.is_file():
        return code, f"no report (exit {code}), see {work / job}.out"
    data = json.loads(report.read_text())
    return code, f"{data.get('verdict', '?')}: {data.get('why') or data.get('claim', '')}"


def main():
    parser = argparse.ArgumentParser(description="Prove a retimed unit equal to its release 1.2 counterpart over "
                                                 "the same latency, with free registers.")
    parser.add_argument("--name", required=True, help="folder under BUILD/unit_proof")
    parser.add_argument("--top", required=True, help="top module of both sides")
    parser.add_argument("--release", nargs="+", required=True, help="sources of the release 1.2 side")
    parser.add_argument("--grade", nargs="+", required=True, help="sources of the retimed side")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Work in the real folder, since the checker refuses paths through links
    build = Path(os.environ.get("BUILD", ROOT / "build"))
    if not build.is_absolute():
        build = ROOT / build
    work = build.resolve() / "unit_proof" / args.name
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    print(f"unit proof: working in {work}", flush=True)

    library_files = libraries()
    library_args = [word for path in library_files for word in ("--lib", str(path))]
    liberty = ", ".join(f"'{path}'" for path in library_files)
    release = resolve(args.release)
    grade = resolve(args.grade)

    # Write both references and the retimed side's netlist
    golden_x = write_reference(release, args.top, "release", inputs, library_args, args.threads)
    grade_x = write_reference(grade, args.top, "grade", inputs, library_args, args.threads)
    synthesize(grade, args.top, "grade", inputs, library_args, args.threads)
    print("unit proof: wrote both references and the netlist of the retimed side", flush=True)

    # Tie the netlist to its own RTL, then prove it against release 1.2, both with free registers
    # The references name their registers apart from the netlist's, so neither job pairs them by name.
    results = []
    for job, golden, x in (("link", "grade", grade_x), ("proof", "release", golden_x)):
        code, text = check(work, job, golden, "grade", args.top, x, liberty, args.clock, args)
        verdict = VERDICTS.get(code, f"tool fault (exit {code})")
        print(f"unit proof {args.name} {job}: {verdict}; {text}", flush=True)
        results.append((job, code, verdict, text))
    (work / "summary.txt").write_text("".join(f"{job}: exit {code} ({verdict}); {text}\n"
                                              for job, code, verdict, text in results))

    # Only a proof counts: an undecided or failed check fails the target
    link, proof = results
    if link[1] != 0:
        print(f"unit proof {args.name}: FAIL the netlist is not tied to the retimed RTL ({link[2]})")
        return 1
    if proof[1] != 0:
        print(f"unit proof {args.name}: FAIL {proof[2]} against release 1.2 within {args.budget} s")
        return 1 if proof[1] == 1 else 2
    print(f"unit proof {args.name}: PASS proved equal to release 1.2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
