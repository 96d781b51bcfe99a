#!/usr/bin/env python3
# ==============================================================================
# lp_report.py : recovery report of the leakage-recovery level
# ==============================================================================
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lp_cells  # noqa: E402

SLACK_BINS = ((None, 30), (30, 50), (50, 100), (100, 200), (200, None))


def units(instances):
    """Unit of every cell: its own hierarchy, else that of the nearest named cell it feeds."""
    unit = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"(u_\w+)", name)
        if match:
            unit[name] = match.group(1)
        for pin, net in pins.items():
            if pin in lp_cells.OUTPUT_PINS and net:
                drivers.setdefault(net, []).append(name)
    frontier = collections.deque(sorted(unit))
    while frontier:
        name = frontier.popleft()
        for pin, net in instances[name][1].items():
            if pin in lp_cells.OUTPUT_PINS:
                continue
            for driver in drivers.get(net, []):
                if driver not in unit:
                    unit[driver] = unit[name]
                    frontier.append(driver)
    return unit


def start_slack(path):
    worst = {}
    for line in open(path):
        if not line.startswith("P "):
            continue
        fields = line.split()
        if fields[2] != "output":
            continue
        value = math.inf if fields[3] in ("INF", "Inf") else float(fields[3])
        name = fields[1].rsplit("/", 1)[0]
        worst[name] = min(worst.get(name, math.inf), value)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--rounds", required=True)
    parser.add_argument("--start-timing", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    library = json.load(open(args.library))["SS"]
    start = lp_cells.read_def_masters(args.start_def)
    final = lp_cells.read_def_masters(args.final_def)
    instances = lp_cells.read_netlist(args.netlist)
    excluded = lp_cells.excluded_cells(instances)
    unit = units(instances)
    rounds = json.load(open(args.rounds))
    slack = start_slack(args.start_timing)

    # Steps and their kinds
    kinds = collections.Counter()
    stepped = []
    for name, master in start.items():
        if lp_cells.PHYSICAL.match(master):
            continue
        if name not in final:
            failures.append(f"{name} is missing from the final DEF")
            continue
        after = final[name]
        if after == master:
            continue
        before_base, before_vt = master.rsplit("_", 1)
        after_base, after_vt = after.rsplit("_", 1)
        if before_base != after_base:
            failures.append(f"{name} changed from {master} to {after}, not a Vt step")
            continue
        if lp_cells.FLAVOURS.index(after_vt) < lp_cells.FLAVOURS.index(before_vt):
            failures.append(f"{name} stepped down from {before_vt} to {after_vt}")
        if name in excluded:
            failures.append(f"{name} ({excluded[name]}) stepped from {master} to {after}")
        kinds[f"{before_vt} to {after_vt}"] += 1
        stepped.append(name)
    for name, master in final.items():
        if name not in start and not lp_cells.PHYSICAL.match(master):
            failures.append(f"{name} is not in the start DEF")

    say("Recovery report of kpn_c5_lp")
    say()
    say("Excluded cells")
    for reason, count in sorted(collections.Counter(excluded.values()).items()):
        say(f"  {reason:16s} {count:7d}")
    say()
    say("Steps")
    for kind in ("SL to L", "L to R", "SL to R"):
        say(f"  {kind:16s} {kinds.get(kind, 0):7d}")
    say(f"  {'total':16s} {len(stepped):7d}")
    say()

    # Leakage by Vt and by unit, Liberty at SS averaged over states, in uW
    def leakage(masters):
        by_vt = collections.Counter()
        by_unit = collections.Counter()
        for name, master in masters.items():
            if master not in library or lp_cells.PHYSICAL.match(master):
                continue
            value = library[master]["leakage"] * 1e-6
            by_vt[lp_cells.flavour(master)] += value
            by_unit[unit.get(name, "unassigned")] += value
        return by_vt, by_unit

    vt_before, unit_before = leakage(start)
    vt_after, unit_after = leakage(final)
    say("Standard-cell leakage at SS (Liberty, averaged over states), uW")
    say(f"  {'Vt':16s} {'before':>9s} {'after':>9s}")
    for vt in lp_cells.FLAVOURS:
        say(f"  {vt:16s} {vt_before[vt]:9.1f} {vt_after[vt]:9.1f}")
    say(f"  {'total':16s} {sum(vt_before.values()):9.1f} {sum(vt_after.values()):9.1f}")
    say()
    say(f"  {'unit':16s} {'before':>9s} {'after':>9s}")
    for name in sorted(unit_before, key=lambda key: -unit_before[key]):
        say(f"  {name:16s} {unit_before[name]:9.1f} {unit_after[name]:9.1f}")
    say()

    # Setup slack of the stepped cells in the start database
    say("Stepped cells by their setup slack at SS in func mode before the recovery")
    histogram = collections.Counter()
    for name in stepped:
        value = slack.get(name, math.inf)
        for low, high in SLACK_BINS:
            if (low is None or value >= low) and (high is None or value < high):
                histogram[(low, high)] += 1
    for low, high in SLACK_BINS:
        label = f"under {high} ps" if low is None else (f"{low} ps and more" if high is None else f"{low} to {high} ps")
        say(f"  {label:16s} {histogram[(low, high)]:7d}")
    say()

    # Rounds
    say("Rounds, worst slack (ps) and worst register checks (D, SI, SE) after each")
    say(f"  {'':5s} {'':8s} {'':6s} {'':6s} {'':6s}  {'setup':>8s} {'hold':>8s} {'hold':>8s} "
        f"{'hold':>8s} {'hold':>8s}  {'register':>9s} {'register':>8s}")
    say(f"  {'round':>5s} {'proposed':>8s} {'back':>6s} {'kept':>6s} {'steps':>6s}  "
        f"{'SS func':>8s} {'SS func':>8s} {'FF func':>8s} {'SS shift':>8s} {'FF shift':>8s}  {'setup':>9s} "
        f"{'hold':>8s}")
    for record in rounds["rounds"]:
        register_setup = min(record[s]["register_setup"] for s in ("SS_func", "SS_shift"))
        register_hold = min(record[s]["register_hold"] for s in ("SS_func", "FF_func", "SS_shift", "FF_shift"))
        say(f"  {record['round']:5d} {record['proposed']:8d} {record['taken_back']:6d} {record['kept']:6d} "
            f"{record['steps']:6d}  {record['SS_func']['setup']:8.1f} {record['SS_func']['hold']:8.1f} "
            f"{record['FF_func']['hold']:8.1f} "
            f"{record['SS_shift']['hold']:8.1f} {record['FF_shift']['hold']:8.1f}  {register_setup:9.1f} "
            f"{register_hold:8.1f}")
    if not rounds["rounds"]:
        failures.append("no round recorded")
    say()

    for failure in failures:
        say(f"FAILED {failure}")
    say("RECOVERY PASS" if not failures else f"RECOVERY FAIL: {len(failures)} faults")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
