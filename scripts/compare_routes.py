#!/usr/bin/env python3
# Routed wiring compared between two DEF files

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"compare routes: FAIL {message}", flush=True)
    sys.exit(1)


def read_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_nets(path, section):
    # Split each net into its connections and its wiring, statement by statement
    nets = {}
    for statement in read_section(path.read_text(), section).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split(None, 2)
        name = head[1]
        body = statement[len(head[0]) + 1 + len(name):]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        connections = body[:routed.start()] if routed else body
        wiring = body[routed.start():] if routed else ""
        wiring = re.split(r"\n\s*\+ (?:USE|PROPERTY|SOURCE|WEIGHT)\b", wiring)[0]
        nets[name] = (" ".join(connections.split()), " ".join(wiring.split()))
    return nets


def layers_of(wiring):
    # Name every metal and via that a wiring statement uses
    layers = Counter(re.findall(r"\b(M\d+|V\d+)\b", wiring))
    layers.update(re.findall(r"\b(VIA\w+|\w+_VIA\w*|\w*via\w*)\b", wiring))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Count the nets whose connections or wiring differ between two DEFs.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    args = parser.parse_args()

    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(args.before, section)
        after = read_nets(args.after, section)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        rewired = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
        rerouted = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
        print(f"{section.lower()}: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
              f"{len(rewired)} with other connections, {len(rerouted)} with other wiring", flush=True)
        for label, names in (("added", added), ("removed", removed), ("connections changed", rewired)):
            for name in names[:20]:
                print(f"  {label}: {name}")
        changed_layers = Counter()
        for name in rerouted + added:
            old = layers_of(before[name][1]) if name in before else Counter()
            new = layers_of(after[name][1])
            for layer in set(old) | set(new):
                if old[layer] != new[layer]:
                    changed_layers[layer] += 1
            print(f"  wiring changed: {name} on {', '.join(sorted(new))}")
        if changed_layers:
            print(f"  layers with changed wiring (nets): "
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(changed_layers.items())), flush=True)


if __name__ == "__main__":
    main()
