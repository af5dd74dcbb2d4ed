#!/usr/bin/env python3
# Spare cluster check

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, Netlist, PASS_THROUGH, read_lef_sizes, read_settings  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FINDINGS_SHOWN = 20


def fail(message):
    print(f"spares: FAIL {message}", flush=True)
    sys.exit(1)


def read_lef_pins(files):
    """Signal pins of each cell and their directions, as {master: {pin: direction}}."""
    pins = {}
    for path in files:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[:1] == ["DIRECTION"] and pin:
                    direction = words[1]
                elif words[:1] == ["USE"] and pin:
                    use = words[1]
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        pins[macro][pin] = direction
                    pin = None
    return pins


def read_kinds(path):
    """Kinds, masters and counts of one cluster, from the flow settings."""
    match = re.search(r"^set spare_kinds \{(.*?)\}", open(path).read(), re.S | re.M)
    if not match:
        fail(f"no spare_kinds in {path}")
    words = match.group(1).split()
    return {words[k]: (words[k + 1], int(words[k + 2])) for k in range(0, len(words), 3)}


def read_record(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7:
                fail(f"{path} line {number} has no place: {line.strip()}")
            cluster, clock, name, master, x, y, orient = words
            entries.append({"cluster": cluster, "clock": clock, "name": name, "master": master,
                            "at": (float(x), float(y)), "orient": orient})
    if not entries:
        fail(f"{path} lists no spare cell")
    return entries


def trace_chains(netlist, count):
    """Flops on each scan chain, followed from its scan_in port through buffers to its scan_out port."""
    on_chain = set()
    broken = []
    for index in range(count):
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        seen = 0
        while net is not None and seen <= len(netlist.master):
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                broken.append(f"chain {index} has {len(loads)} scan loads after {seen} flops")
                break
            comp, pin = loads[0]
            if comp == "PIN":
                break
            on_chain.add(comp)
            seen += 1
            net = netlist.net_of.get((comp, "QN"))
        else:
            broken.append(f"chain {index} ends open after {seen} flops")
    return on_chain, broken


def clock_root(netlist, comp, settings):
    """The clock that a flop's CLK reaches through clock buffers alone, or the cell that stops the trace."""
    net = netlist.net_of.get((comp, "CLK"))
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None, "an undriven net"
        source, pin = netlist.driver[net]
        if source == "PIN":
            return ("clk", None) if pin == settings["clock_port"] else (None, f"port {pin}")
        if source == settings["divider_gate"]:
            return "ctl_clk", None
        master = netlist.master.get(source, "")
        if not CLOCK_BUFFER.match(master):
            return None, f"{source} ({master})"
        net = netlist.input_of(source)
    return None, "a trace of over 64 cells"


def centre(component, sizes, dbu):
    x, y = component["placed"]
    width, height = sizes[component["master"]]
    return x / dbu + width / 2, y / dbu + height / 2


def check(args):
    settings = read_settings(args.settings)
    kinds = read_kinds(args.settings)
    reach = float(settings["spare_reach"])
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(lef_dir, name) for name in settings["lef_files"]]
    sizes = read_lef_sizes(lef_files)
    pins = read_lef_pins(lef_files)
    outputs = {master: {pin for pin, way in found.items() if way == "OUTPUT"} for master, found in pins.items()}

    print(f"spares: reading {args.record} and {args.placed}", flush=True)
    record = read_record(args.record)
    layout = Layout(args.placed)
    # Take each net's connections from ahead of its first option, since a routed net's points look the same
    for words in layout.sections.get("NETS", []):
        head = words[:words.index("+")] if "+" in words else words
        layout.nets[words[1].replace("\\", "")] = [(head[k + 1].replace("\\", ""), head[k + 2])
                                                    for k in range(2, len(head) - 3)
                                                    if head[k] == "(" and head[k + 3] == ")"]
    netlist = Netlist(layout, outputs)
    components = {c["name"]: c for c in layout.components}
    for words in layout.sections.get("COMPONENTS", []):
        status = [word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")]
        components[words[1].replace("\\", "")]["status"] = status[0] if status else None
    dbu = layout.dbu
    findings = []
    shown = Counter()

    def finding(kind, name, detail):
        findings.append((kind, name))
        shown[kind] += 1
        if shown[kind] <= FINDINGS_SHOWN:
            print(f"finding {kind} {name}: {detail}", flush=True)

    # Hold the record to the cluster's make-up in the settings
    spares = [e for e in record if e["cluster"] != "revision"]
    clusters = defaultdict(list)
    for entry in spares:
        match = SPARE_NAME.match(entry["name"])
        if not match or match.group(1) != entry["cluster"] or match.group(2) not in kinds:
            fail(f"record names {entry['name']} in cluster {entry['cluster']}, which the naming does not allow")
        entry["kind"] = match.group(2)
        clusters[entry["cluster"]].append(entry)
    for cluster, members in clusters.items():
        made = Counter(e["kind"] for e in members)
        wanted = {kind: count for kind, (_, count) in kinds.items()}
        clocks = {e["clock"] for e in members}
        if made != wanted or len(clocks) != 1 or not clocks <= {"clk", "ctl_clk"}:
            fail(f"record of cluster {cluster} holds {dict(made)} on {sorted(clocks)}, against {wanted} on one clock")
        for entry in members:
            if entry["master"] != kinds[entry["kind"]][0]:
                fail(f"record gives {entry['name']} the master {entry['master']}")
    print(f"spares: record of {len(clusters)} clusters, {len(spares)} cells and "
          f"{len(record) - len(spares)} revision cells", flush=True)

    # Find every recorded cell, with its master and its place
    present = {}
    for entry in record:
        component = components.get(entry["name"])
        if component is None:
            finding("missing", entry["name"], f"cluster {entry['cluster']}, {entry['master']}")
            continue
        if component["master"] != entry["master"]:
            finding("master", entry["name"], f"{component['master']}, recorded {entry['master']}")
        placed = component["placed"]
        at = (round(entry["at"][0] * dbu), round(entry["at"][1] * dbu))
        if placed != at or component.get("orient") != entry["orient"] or component["status"] != "FIXED":
            where = "unplaced" if placed is None else \
                f"{placed[0] / dbu:.3f} {placed[1] / dbu:.3f} {component.get('orient')} {component['status']}"
            finding("moved", entry["name"],
                    f"{where}, recorded {entry['at'][0]:.3f} {entry['at'][1]:.3f} {entry['orient']} FIXED")
        present[entry["name"]] = entry

    # Tie every spare input to its cluster's tie net, and leave every spare output to the chains or open
    tie_outputs = sorted(outputs.get(kinds["tie"][0], ()))
    if len(tie_outputs) != 1:
        fail(f"tie cell {kinds['tie'][0]} has outputs {tie_outputs} in the LEF")
    tie_pin = tie_outputs[0]
    on_chain, broken = trace_chains(netlist, int(settings["scan_chain_count"]))
    for line in broken:
        print(f"spares: scan {line}", flush=True)
    for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0])):
        tie = [e["name"] for e in members if e["kind"] == "tie"][0]
        tie_net = netlist.net_of.get((tie, tie_pin))
        names = {e["name"] for e in members}
        if tie in present and tie_net is None:
            finding("rewired", tie, "tie output has no net")
        if tie_net is not None:
            strangers = [f"{comp}/{pin}" for comp, pin in netlist.loads.get(tie_net, []) if comp not in names]
            if strangers:
                finding("rewired", tie, f"tie net {tie_net} also reaches {', '.join(strangers[:3])}")
        for entry in members:
            name = entry["name"]
            if name not in present or entry["kind"] == "tie":
                continue
            master = components[name]["master"]
            for pin, way in sorted(pins.get(master, {}).items()):
                net = netlist.net_of.get((name, pin))
                if way == "OUTPUT" and entry["kind"] != "flop" and net is not None and \
                        len(layout.nets.get(net, [])) > 1:
                    finding("output", name, f"{pin} drives net {net}")
                elif way == "INPUT" and (entry["kind"] != "flop" or pin == "D") and (net is None or net != tie_net):
                    finding("rewired", name, f"{pin} on {net or 'no net'}, not on tie net {tie_net}")
            if entry["kind"] != "flop":
                continue
            root, stop = clock_root(netlist, name, settings)
            if root != entry["clock"]:
                finding("clock", name,
                        f"CLK reaches {root or stop}, not the {entry['clock']} root through clock buffers")
            if name not in on_chain:
                finding("chain", name, "not on any scan chain")
            logic = [f"{comp}/{pin}" for comp, pin in netlist.loads.get(netlist.net_of.get((name, "QN")), [])
                     if comp != "PIN" and pin != "SI" and not PASS_THROUGH.match(netlist.master.get(comp, ""))]
            if logic:
                finding("output", name, f"QN drives {', '.join(logic[:3])} beside the chain")

    # Count the spares found by cluster and kind
    found = Counter(e["kind"] for e in spares if e["name"] in present)
    by_clock = Counter(members[0]["clock"] for members in clusters.values())
    print(f"spares: {len(clusters)} clusters ({by_clock['clk']} on clk, {by_clock['ctl_clk']} on ctl_clk), "
          f"{sum(found.values())} of {len(spares)} cells found: "
          + ", ".join(f"{kind} {found[kind]}" for kind in kinds), flush=True)

    # Measure, for each clock, the worst distance from a register to both flops of a cluster of that clock
    flops = defaultdict(list)
    for cluster, members in clusters.items():
        spots = [centre(components[e["name"]], sizes, dbu) for e in members
                 if e["kind"] == "flop" and e["name"] in present]
        if len(spots) == kinds["flop"][1]:
            flops[members[0]["clock"]].append((cluster, spots))
    spare_names = {e["name"] for e in record}
    worst = {}
    unclocked = []
    for component in layout.components:
        if not REGISTER.match(component["master"]) or component["name"] in spare_names:
            continue
        clock = netlist.clock_domain(component["name"], settings["divider_gate"], settings["clock_port"])
        if clock is None:
            unclocked.append(component["name"])
            continue
        x, y = centre(component, sizes, dbu)
        best = min((max(abs(x - fx) + abs(y - fy) for fx, fy in spots), cluster) for cluster, spots in flops[clock]) \
            if flops[clock] else (float("inf"), None)
        if clock not in worst or best[0] > worst[clock][0]:
            worst[clock] = (best[0], best[1], component["name"])
    if unclocked:
        finding("unclocked", unclocked[0], f"{len(unclocked)} registers whose clock was not traced")
    for clock in ("clk", "ctl_clk"):
        if clock not in worst:
            finding("reach", clock, "no register found on this clock")
            continue
        distance, cluster, name = worst[clock]
        print(f"spares: {clock} worst reach {distance:.2f} um, from {name} to cluster {cluster} "
              f"(limit {reach:.1f} um)", flush=True)
        if distance > reach:
            finding("reach", clock, f"{name} has no {clock} cluster with both flops within {reach:.1f} um")

    # Report how far each open revision cell stands from its partner
    revision = defaultdict(list)
    for entry in record:
        match = re.search(r"u_bit(\d+)_(high|low)$", entry["name"])
        if entry["cluster"] == "revision" and match and entry["name"] in present:
            revision[match.group(1)].append(centre(components[entry["name"]], sizes, dbu))
    gaps = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in (pair for pair in revision.values() if len(pair) == 2)]
    if gaps:
        print(f"spares: {len(gaps)} revision pairs, centres {min(gaps):.2f} to {max(gaps):.2f} um apart", flush=True)

    for kind, count in sorted(shown.items()):
        if count > FINDINGS_SHOWN:
            print(f"spares: {count - FINDINGS_SHOWN} more {kind} findings not shown", flush=True)
    print(f"spares: {len(findings)} findings", flush=True)
    print(f"spares: {'FAIL' if findings else 'PASS'}", flush=True)
    return 1 if findings else 0


def write_broken(args):
    """Write a copy of the DEF with one spare gate removed, one rewired and one moved, and the findings expected."""
    record = [e for e in read_record(args.record) if e["cluster"] != "revision"]
    clusters = sorted({e["cluster"] for e in record}, key=int)
    if len(clusters) < 3:
        fail("the record holds fewer than three clusters to break")
    removed, rewired, moved = (f"spare_{clusters[k]}_{kind}_0" for k, kind in enumerate(("xor2", "nand2", "inv")))
    lines = open(args.placed).read().split("\n")
    section = None
    target = None
    out = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            if section == "COMPONENTS":
                line = f"COMPONENTS {int(words[1]) - 1} ;"
        elif words[:1] == ["END"]:
            section = None
        if skipping or (section == "COMPONENTS" and words[:2] == ["-", removed]):
            skipping = not line.rstrip().endswith(";")
            continue
        if section == "COMPONENTS" and words[:2] == ["-", moved]:
            line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 1080} {m.group(2)} )", line, 1)
        if section == "NETS":
            line = re.sub(rf"\s*\( {removed} \S+ \)", "", line)
            line = re.sub(rf"\s*\( {rewired} A \)", "", line)
            if target is None and words[:1] == ["-"] and re.search(r"\( \S+ QN \)", line) and "spare_" not in line:
                target = words[1]
                line = line.replace(f"- {target} ", f"- {target} ( {rewired} A ) ", 1)
        out.append(line)
    if target is None:
        fail(f"no register output net found in {args.placed} to rewire {rewired} onto")
    with open(args.write_broken, "w") as handle:
        handle.write("\n".join(out))
    with open(args.expect, "w") as handle:
        handle.write(f"missing {removed}\nmoved {moved}\nrewired {rewired}\n")
    print(f"spares: wrote {args.write_broken}, {removed} removed, {rewired}/A moved onto {target}, "
          f"{moved} shifted 1.08 um east", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed or final DEF")
    parser.add_argument("--record", required=True, help="spare record written by the placement stage")
    parser.add_argument("--settings", help="flow settings (Tcl)")
    parser.add_argument("--write-broken", help="write a broken copy of the DEF here instead of checking")
    parser.add_argument("--expect", help="with --write-broken, the findings that the copy must give")
    args = parser.parse_args()
    for path in (args.placed, args.record):
        if not os.path.exists(path):
            fail(f"{path} not found")
    if args.write_broken:
        if not args.expect:
            fail("--write-broken needs --expect")
        return write_broken(args)
    if not args.settings:
        fail("--settings is needed for a check")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
