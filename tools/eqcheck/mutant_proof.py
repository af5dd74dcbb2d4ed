#!/usr/bin/env python3
"""Equivalence of a mutant with the patched RTL, from reset"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path
from string import Template

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_eqcheck import libraries  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
VARIANTS = ("patched", "survivor", "control")
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer"}

# Inputs held in each setting, weakest first
# scan_en stays 0 throughout, since it opens every clock gate and the sign-off command holds it so too.
ENVIRONMENTS = {
    "any": ("ccm", "scan_en: 0", "for any inputs"),
    "functional": ("ccm", "scan_en: 0, test_mode: 0", "in the functional mode"),
    "reset_rule": ("ccm_reset_rule", "scan_en: 0, test_mode: 0",
                   "in the functional mode while the resets keep the interface document's rule"),
}


def fail(message):
    print(f"mutant proof: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def copy_sources(source, dest, patch):
    """Copy the RTL of a patched copy and apply one mutant patch to it."""
    if dest.exists():
        shutil.rmtree(dest)
    shutil.copytree(source / "rtl", dest / "rtl")
    if patch is None:
        return
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-F", "0",
                             "-d", str(dest), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0 or "offset" in result.stdout or list(dest.rglob("*.rej")):
        fail(f"{patch.name} does not apply exactly to {source}:\n{result.stdout}{result.stderr}")
    print(f"applied {patch.name} to {dest}", flush=True)


def rtl_files(tree, extra):
    listing = tree / "rtl" / "ccm.f"
    names = [line.strip() for line in listing.read_text().splitlines()]
    return [str(tree / name) for name in names if name and not name.startswith(("#", "//"))] + extra


def write_reference(tree, extra, top, name, inputs, library_args, threads):
    findings = inputs / f"{name}.findings"
    command = ["gatesyn", "ref", "--top", top, "--threads", str(threads), "--findings", str(findings),
               "-o", str(inputs / f"{name}.v")] + library_args + rtl_files(tree, extra)
    if run(command, inputs / f"{name}.ref.log", tree) != 0:
        fail(f"reference {name} not written, see {inputs / name}.ref.log")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail(f"reference {name} was refused, see {findings}")
    return "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"


def synthesize(tree, extra, top, name, inputs, library_args, threads):
    # Keep every register and leave out rewrites that the checker finds hard
    stages = inputs / f"{name}_stages"
    if stages.exists():
        shutil.rmtree(stages)
    command = ["gatesyn", "--top", top, "--threads", str(threads), "--same-polarity", "--provable",
               "--registers", "keep", "--period", "1000", "--stages", str(stages),
               "-o", str(inputs / f"{name}_net.v")] + library_args + rtl_files(tree, extra)
    if run(command, inputs / f"{name}_net.log", tree) != 0:
        fail(f"netlist {name} not written, see {inputs / name}_net.log")


def check(work, job, golden, candidate, environment, golden_x, liberty, args):
    top, constants, _ = ENVIRONMENTS[environment]
    template = Template((Path(__file__).parent / "mutant_job.yaml.in").read_text())
    (work / f"{job}.yaml").write_text(template.substitute(
        golden=golden, candidate=f"{candidate}_net", hints=f"{candidate}_stages", top=top, constants=constants,
        golden_x=golden_x, liberty_files=liberty, threads=args.threads, budget_wall_s=args.budget, job=job))
    print(f"checking {job}: {golden} against the netlist of {candidate}", flush=True)
    code = run(["eqcheck", "--config", f"{job}.yaml"], work / f"{job}.out", work)
    report = work / f"{job}.json"
    if not report.is_file():
        return code, f"no report (exit {code})"
    data = json.loads(report.read_text())
    text = f"{data.get('verdict', '?')}: {data.get('why') or data.get('claim', '')}"
    differences = data.get("comparison", {}).get("differences", [])
    if differences:
        first = differences[0]
        text += (f"; output {first.get('golden')} in frame {first.get('frames')}, trace {work / job}.vcd"
                 f" (witness complete: {first.get('witness_complete')})")
    return code, text


def main():
    parser = argparse.ArgumentParser(description="Prove mutants of a patched copy equal to it from reset.")
    parser.add_argument("--source", action="append", required=True,
                        help="NAME=FOLDER of a patched copy; the first always runs, a later one only where its "
                             "mutated file differs from the first's")
    parser.add_argument("--survivor", required=True, type=Path, help="patch of the surviving mutant")
    parser.add_argument("--control", required=True, type=Path, help="patch of a mutant that the testbench sees")
    parser.add_argument("--rule", required=True, type=Path, help="wrapper that keeps the inputs to the "
                        "interface document's reset rule")
    parser.add_argument("--file", default="rtl/ccm_csr.sv", help="the file that the mutants change")
    parser.add_argument("--environment", action="append", choices=list(ENVIRONMENTS),
                        help="settings to run, all three by default")
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of each check in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Resolve the copies and patches
    sources = []
    for item in args.source:
        name, _, folder = item.partition("=")
        path = Path(folder) if Path(folder).is_absolute() else ROOT / folder
        if not (path / args.file).is_file():
            fail(f"{path / args.file} not found; build the copy first")
        sources.append((name, path.resolve()))
    patches = {"patched": None}
    for variant, patch in (("survivor", args.survivor), ("control", args.control)):
        path = patch if patch.is_absolute() else ROOT / patch
        if not path.is_file():
            fail(f"patch {patch} not found")
        patches[variant] = path
    rule = args.rule if args.rule.is_absolute() else ROOT / args.rule
    if not rule.is_file():
        fail(f"{rule} not found")

    # Run a later copy only where the mutated file differs
    first_name, first_path = sources[0]
    chosen = [sources[0]]
    for name, path in sources[1:]:
        if filecmp.cmp(path / args.file, first_path / args.file, shallow=False):
            print(f"{name}: {args.file} is the same as in {first_name}, not run", flush=True)
        else:
            print(f"{name}: {args.file} differs from {first_name}", flush=True)
            chosen.append((name, path))

    # Work in the real folder, since the checker refuses paths through links
    build = Path(os.environ.get("BUILD", ROOT / "build"))
    if not build.is_absolute():
        build = ROOT / build
    top_work = build.resolve() / "mutant_proof"
    library_files = libraries()
    library_args = [word for path in library_files for word in ("--lib", str(path))]
    liberty = ", ".join(f"'{path}'" for path in library_files)

    results = []
    for name, source in chosen:
        trees = {}
        for variant in VARIANTS:
            trees[variant] = top_work / name / "src" / variant
            copy_sources(source, trees[variant], patches[variant])

        for environment in args.environment or list(ENVIRONMENTS):
            top = ENVIRONMENTS[environment][0]
            extra = [str(rule)] if top != "ccm" else []
            work = top_work / name / environment
            if work.exists():
                shutil.rmtree(work)
            inputs = work / "in"
            inputs.mkdir(parents=True)
            print(f"{name}, inputs {environment}: working in {work}", flush=True)

            # Write the references and netlists
            golden_x = {}
            for variant in VARIANTS:
                golden_x[variant] = write_reference(trees[variant], extra, top, variant, inputs, library_args,
                                                    args.threads)
                synthesize(trees[variant], extra, top, variant, inputs, library_args, args.threads)
                print(f"wrote the reference and netlist of {variant}", flush=True)

            # Prove each netlist against its own RTL, then the mutants against the patched RTL
            jobs = [(f"link_{variant}", variant, variant, 0) for variant in VARIANTS]
            jobs += [("survivor", "patched", "survivor", 0), ("control", "patched", "control", 1)]
            for job, golden, candidate, expected in jobs:
                code, text = check(work, job, golden, candidate, environment, golden_x[golden], liberty, args)
                print(f"{name} {environment} {job}: {VERDICTS.get(code, f'exit {code}')}; {text}", flush=True)
                results.append((name, environment, job, code, expected, text))
                with open(work / "summary.txt", "a") as stream:
                    stream.write(f"{name} {environment} {job}: exit {code}; {text}\n")

    # Summarize
    summary = top_work / "summary.txt"
    lines = [f"{name} {environment} {job}: exit {code} ({VERDICTS.get(code, 'tool fault')}); {text}"
             for name, environment, job, code, expected, text in results]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary in {summary}")

    # Judge the setup first, then the survivor
    broken = [(name, environment, job) for name, environment, job, code, expected, text in results
              if job != "survivor" and code != expected]
    if broken:
        fail("the setup does not hold: " + ", ".join(" ".join(item) for item in broken))
    proved = [(name, environment) for name, environment, job, code, expected, text in results
              if job == "survivor" and code == 0]
    status = 0
    for name, _ in chosen:
        settings = [environment for copy, environment in proved if copy == name]
        if settings:
            print(f"PASS {name}: the survivor changes no output from reset {ENVIRONMENTS[settings[0]][2]}")
        else:
            print(f"FAIL {name}: the survivor is not proved equal to the patched RTL in any setting that was run")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
