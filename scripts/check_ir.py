#!/usr/bin/env python3
# Static IR drop per rail

import argparse
import json
import os
import re
import sys

VALUE = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def main():
    parser = argparse.ArgumentParser(description="Hold each rail's static drop in the sign-off report to its limit")
    parser.add_argument("report", nargs="?", default="build/signoff/ccm",
                        help="report.json of a sign-off run, or the folder given to its --out")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop of each rail, in percent of the supply")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    path = args.report
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    print(f"check_ir: reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"check_ir: FAIL the report could not be read: {error}")
        return 1

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        print("check_ir: FAIL the report has no ir check; run sign-off with it")
        return 1
    print(f"check_ir: sign-off's ir check is {check.get('status')}")
    items = {item.get("name"): item for item in check.get("items", [])}

    failed = 0
    for rail in args.rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            print(f"check_ir: FAIL {rail}: no drop reported")
            failed += 1
            continue
        text = item.get("text", "")
        match = VALUE.match(text)
        if not match:
            print(f"check_ir: FAIL {rail}: no drop figure in '{text}'")
            failed += 1
            continue
        drop = float(match.group(1))
        verdict = "PASS" if drop <= args.limit else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"check_ir: {verdict} {rail}: {drop:.3f}% of the supply (limit {args.limit:g}%): {text}")

    if failed:
        print(f"check_ir: FAIL {failed} of {len(args.rails)} rails")
        return 1
    print(f"check_ir: PASS all {len(args.rails)} rails within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
