#!/usr/bin/env python3
"""Clock figures against their limits."""

import argparse
import os
import re
import sys

# Limits in ps, or as a share of the clock's period
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0
SLEW_PS = 60.0
SKEW_SHARE = 0.10
BETWEEN_PS = 30.0


def read_figures(path):
    """Parse one corner's figures file; every line must be understood."""
    figures = {"latency": {}, "ports": {}, "period": {}}
    patterns = [
        (r"corner (\w+) stage (\S+)$", lambda m: figures.update(corner=m[1], stage=m[2])),
        (r"latency (\w+) registers (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew ([\d.]+) earliest (\S+) latest (\S+)$",
         lambda m: figures["latency"].__setitem__(m[1], {
             "count": int(m[2]), "min": float(m[3]), "mean": float(m[4]), "max": float(m[5]),
             "skew": float(m[6]), "earliest": m[7], "latest": m[8]})),
        (r"between clk ctl_clk mean (-?[\d.]+)$", lambda m: figures.update(between=float(m[1]))),
        (r"ports (\w+) registers (\d+) worst (-?[\d.]+) at (\S+)$",
         lambda m: figures["ports"].__setitem__(m[1], {"count": int(m[2]), "worst": float(m[3]), "pin": m[4]})),
        (r"slew ([\d.]+) at (\S+)$", lambda m: figures.update(slew=float(m[1]), slew_pin=m[2])),
        (r"period (\w+) ([\d.]+)$", lambda m: figures["period"].__setitem__(m[1], float(m[2]))),
    ]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            for pattern, store in patterns:
                match = re.match(pattern, line)
                if match:
                    store(match)
                    break
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with clock_SS.txt, clock_FF.txt and clock_TT.txt")
    args = parser.parse_args()

    rows = []
    failures = []

    def judge(corner, figure, value, limit, detail=""):
        passed = value is not None and limit is not None and abs(value) <= limit
        rows.append((corner, figure, "-" if value is None else f"{value:.1f}",
                     "-" if limit is None else f"{limit:.1f}", "pass" if passed else "FAIL", detail))
        if not passed:
            failures.append(f"{corner} {figure}")

    for corner in ("SS", "FF", "TT"):
        path = os.path.join(args.reports, f"clock_{corner}.txt")
        print(f"reading {path}", flush=True)
        figures = read_figures(path)
        if figures.get("corner") != corner:
            raise ValueError(f"{path} holds corner {figures.get('corner')}, not {corner}")

        # Slew is judged at the typical corner alone
        if corner == "TT":
            judge(corner, "clock pin slew", figures.get("slew"), SLEW_PS, figures.get("slew_pin", ""))
            continue

        for clock in ("clk", "ctl_clk"):
            latency = figures["latency"].get(clock)
            period = figures["period"].get(clock)
            if latency is None or period is None or latency["count"] == 0:
                judge(corner, f"{clock} latency", None, None, "no registers found")
                continue
            rows.append((corner, f"{clock} insertion min/mean/max",
                         f"{latency['min']:.1f}/{latency['mean']:.1f}/{latency['max']:.1f}", "-", "",
                         f"{latency['count']} registers"))
            judge(corner, f"{clock} skew", latency["skew"], SKEW_SHARE * period,
                  f"{latency['earliest']} to {latency['latest']}")
            ports = figures["ports"].get(clock)
            if ports is None or ports["count"] == 0:
                judge(corner, f"{clock} port registers", None, None, "no port registers found")
            else:
                judge(corner, f"{clock} port registers from mean", ports["worst"],
                      max(PORT_SHARE * period, PORT_FLOOR_PS), f"{ports['count']} registers, worst {ports['pin']}")
        judge(corner, "ctl_clk mean less clk mean", figures.get("between"), BETWEEN_PS)

    # Print the table
    header = ("corner", "figure", "ps", "limit", "result", "where")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(5)]
    for row in [header] + rows:
        print("  ".join(str(row[k]).ljust(widths[k]) for k in range(5)) + "  " + row[5])
    checked = sum(1 for row in rows if row[4])
    print(f"{checked - len(failures)} passed, {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  the check could not run: {error}", flush=True)
        sys.exit(1)
