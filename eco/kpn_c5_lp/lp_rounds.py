#!/usr/bin/env python3
# ==============================================================================
# lp_rounds.py : Vt steps of the leakage recovery, in timed rounds
# ==============================================================================
import argparse
import json
import math
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lp_cells  # noqa: E402

SESSIONS = (("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift"))
NEXT = {"SL": "L", "L": "R"}


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
def run_sessions(args, work, steps):
    """Time the start database with the steps applied, in the four sessions."""
    os.makedirs(work, exist_ok=True)
    step_file = os.path.join(work, "steps.txt")
    text = "".join(f"{name} {steps[name]}\n" for name in sorted(steps))
    outputs = [os.path.join(work, f"{corner}_{mode}.tsv") for corner, mode in SESSIONS]
    timed = (os.path.exists(step_file) and open(step_file).read() == text
             and all(os.path.exists(path) for path in outputs))
    with open(step_file, "w") as out:
        out.write(text)
    processes = []
    for corner, mode in SESSIONS:
        if timed:
            break
        session = f"{corner}_{mode}"
        env = dict(os.environ, DEF=args.start_def, SDC=args.sdc_func if mode == "func" else args.sdc_shift,
                   PLATFORM_DIR=args.platform, CORNER=corner, MODE=mode, SWAPS=step_file,
                   SLACK_FLOOR=str(args.floor), OUT=os.path.join(work, session + ".tsv"))
        log = open(os.path.join(work, session + ".log"), "w")
        command = ["openroad", "-threads", str(args.threads), "-no_splash", "-exit", args.timing_script]
        processes.append((session, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT)))
    for session, process in processes:
        if process.wait() != 0:
            raise SystemExit(f"recovery: timing session {session} failed, see {work}/{session}.log")
    return {session: read_session(os.path.join(work, session + ".tsv"), len(steps))
            for session in (f"{c}_{m}" for c, m in SESSIONS)}


def number(text):
    return math.inf if text in ("INF", "Inf", "inf") else (-math.inf if text in ("-INF", "-Inf") else float(text))


def read_session(path, step_count):
    data = {"pins": {}, "arrivals": {}, "failures": [], "released_slew": {}, "complete": False}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "#":
            if int(fields[-1]) != step_count:
                raise SystemExit(f"recovery: {path} was timed with {fields[-1]} steps, not {step_count}")
        elif tag == "P":
            pin, direction = fields[1], fields[2]
            data["pins"][pin] = (direction, number(fields[3]), number(fields[4]), number(fields[5]), fields[7] == "1")
            data["arrivals"][pin] = (direction, 0, 0, 0, 0, number(fields[6]))
        elif tag in ("VS", "VH"):
            if "{" in line or "}" in line:
                raise SystemExit(f"recovery: unreadable line in {path}: {line.strip()}")
            cells = [item.rsplit("=", 1)[0] for item in fields[3:]]
            data["failures"].append((tag, fields[1], number(fields[2]), cells))
        elif tag == "S":
            data["released_slew"][fields[1]] = number(fields[2])
        elif tag == "END":
            data["complete"] = True
        else:
            raise SystemExit(f"recovery: unreadable line in {path}: {line.strip()}")
    if not data["complete"]:
        raise SystemExit(f"recovery: {path} ends early")
    cap_file = path + ".cap"
    if not os.path.exists(cap_file):
        cap_file = None
    data["cap_violations"] = read_cap_violations(cap_file) if cap_file else None
    return data


def read_cap_violations(path):
    pins = set()
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and "/" in fields[0] and fields[-1] == "(VIOLATED)":
            pins.add(fields[0])
    return pins


# ------------------------------------------------------------------------------
# Cell figures
# ------------------------------------------------------------------------------
def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def cell_figures(timing):
    """Per cell: worst setup through its outputs, worst hold at any pin, register checks, output slews."""
    figures = {}

    def entry(name):
        return figures.setdefault(name, {"setup": math.inf, "hold": math.inf, "checks_setup": math.inf,
                                         "checks_hold": math.inf, "slew": {}, "inputs": []})

    for session, data in timing.items():
        for pin, (direction, setup, hold, slew, _) in data["pins"].items():
            if "/" not in pin:
                continue
            figure = entry(cell_of(pin))
            figure["hold"] = min(figure["hold"], hold)
            name = pin.rsplit("/", 1)[1]
            if direction == "output" and session.startswith("SS"):
                figure["setup"] = min(figure["setup"], setup)
            if direction == "input" and name in ("D", "SI", "SE"):
                if session.startswith("SS"):
                    figure["checks_setup"] = min(figure["checks_setup"], setup)
                figure["checks_hold"] = min(figure["checks_hold"], hold)
    for pin, slew in timing["SS_func"]["released_slew"].items():
        if "/" in pin and timing["SS_func"]["pins"].get(pin, ("",))[0] == "output":
            entry(cell_of(pin))["slew"][pin] = slew
    return figures


# ------------------------------------------------------------------------------
# Proposals
# ------------------------------------------------------------------------------
class Graph:
    """Timing graph of the netlist: a node for each combinational cell, and a
    launch node (name/Q) and a capture node (name/D) for each register."""

    def __init__(self, instances, excluded):
        self.successors = {}
        self.predecessors = {}
        drivers = {}
        loads = {}
        for name, (cell, pins) in instances.items():
            if excluded.get(name) in ("clock network", "physical", "tie") or cell.startswith("fakeram"):
                continue
            register = lp_cells.FLOP.match(cell) is not None
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in lp_cells.OUTPUT_PINS:
                    drivers.setdefault(net, []).append(name + "/Q" if register else name)
                elif register and pin in ("D", "SI", "SE"):
                    loads.setdefault(net, []).append(name + "/D")
                elif not register:
                    loads.setdefault(net, []).append(name)
        for net, sources in drivers.items():
            for source in sources:
                for sink in loads.get(net, []):
                    self.successors.setdefault(source, []).append(sink)
                    self.predecessors.setdefault(sink, []).append(source)
        self.cost = {}
        self.forward = {}
        self.backward = {}

    def arrival_in(self, node):
        return max((self.forward.get(source, 0.0) for source in self.predecessors.get(node, [])), default=0.0)

    def through(self, node, cost):
        """Largest charge of any path through node if node takes cost."""
        return self.arrival_in(node) + cost + self.backward.get(node, 0.0)

    def charge(self, node, cost):
        self.cost[node] = self.cost.get(node, 0.0) + cost
        pending = [node]
        while pending:
            current = pending.pop()
            value = self.arrival_in(current) + self.cost.get(current, 0.0)
            if value > self.forward.get(current, 0.0) + 1e-9 or current == node:
                self.forward[current] = value
                pending.extend(self.successors.get(current, []))
        pending = [node]
        while pending:
            current = pending.pop()
            for source in self.predecessors.get(current, []):
                value = self.cost.get(current, 0.0) + self.backward.get(current, 0.0)
                if value > self.backward.get(source, 0.0) + 1e-9:
                    self.backward[source] = value
                    pending.append(source)


def cell_delays(timing):
    """Each cell's delay on its worst path at SS in func mode: output arrival
    less the latest input arrival (the clock pin's for a register)."""
    inputs = {}
    outputs = {}
    clocks = {}
    for pin, (direction, _, _, _, _, arrival) in timing["SS_func"]["arrivals"].items():
        if "/" not in pin or not math.isfinite(arrival):
            continue
        name = cell_of(pin)
        if direction == "output":
            outputs[name] = max(outputs.get(name, -math.inf), arrival)
        elif pin.endswith("/CLK"):
            inputs[name] = math.inf if name not in inputs else inputs[name]
            clocks[name] = arrival
        else:
            inputs[name] = max(inputs.get(name, -math.inf), arrival)
    inputs.update(clocks)
    return {name: max(outputs[name] - inputs[name], 1.0) for name in outputs if name in inputs}


def propose(args, masters, steps, refused, excluded, library, timing, start_slew, graph_source):
    figures = cell_figures(timing)
    delays = cell_delays(timing)
    graph = Graph(*graph_source)
    ss = library["SS"]
    ff = library["FF"]

    candidates = []
    for name, master in masters.items():
        if name in excluded or name in refused:
            continue
        current = steps.get(name, master)
        flavour = lp_cells.flavour(current)
        if flavour not in NEXT:
            continue
        target = current[: -len(flavour)] + NEXT[flavour]
        if current not in ss or target not in ss:
            continue
        figure = figures.get(name)
        if figure is None or name not in delays:
            continue
        ratio = ss[target]["delay"] / ss[current]["delay"]
        saved = ss[current]["leakage"] - ss[target]["leakage"]
        register = ss[current]["setup"] is not None
        setup_rise = hold_rise = 0.0
        if register:
            setup_rise = max(ss[target]["setup"] - ss[current]["setup"], 0.0)
            hold_rise = max(ss[target]["hold"] - ss[current]["hold"], ff[target]["hold"] - ff[current]["hold"], 0.0)
            if figure["checks_hold"] - hold_rise < args.floor:
                continue

        # The slew at its outputs, grown by the same ratio
        slew_ok = True
        for pin, slew in figure["slew"].items():
            grown = slew * (1.0 + (ratio - 1.0) * args.safety)
            if grown > args.slew_limit and grown > start_slew.get(pin, 0.0):
                slew_ok = False
        if not slew_ok:
            continue

        cost = (ratio - 1.0) * delays[name] * args.safety
        charges = [(name + "/Q", cost, figure["setup"]), (name + "/D", setup_rise * args.safety,
                                                         figure["checks_setup"])] if register else \
                  [(name, cost, figure["setup"])]
        candidates.append((saved / max(cost + setup_rise * args.safety, 0.05), name, target, charges))

    candidates.sort(key=lambda item: (-item[0], item[1]))
    chosen = {}
    for _, name, target, charges in candidates:
        if all(slack == math.inf or graph.through(node, cost) <= slack - args.floor - args.margin
               for node, cost, slack in charges):
            for node, cost, _ in charges:
                if cost > 0:
                    graph.charge(node, cost)
            chosen[name] = target
    return chosen, len(candidates)


# ------------------------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------------------------
def failures(args, timing, start_slew, start_caps, loads_of):
    """Cells to blame for each endpoint or pin that breaks the rule."""
    blamed = []
    for session, data in timing.items():
        for tag, endpoint, slack, cells in data["failures"]:
            blamed.append((f"{session} {'setup' if tag == 'VS' else 'hold'} {endpoint} {slack:.2f}",
                           set(cells) | {cell_of(endpoint)}))
    released = timing["SS_func"]["released_slew"]
    for pin, slew in released.items():
        if slew > args.slew_limit and slew > start_slew.get(pin, 0.0) + 0.01:
            name = cell_of(pin) if "/" in pin else pin
            blamed.append((f"slew {pin} {slew:.1f}", {name} | loads_of(pin)))
    caps = timing["SS_func"]["cap_violations"]
    if caps is None:
        raise SystemExit("recovery: no capacitance report from SS_func")
    for pin in caps - start_caps:
        blamed.append((f"capacitance {pin}", {cell_of(pin)} | loads_of(pin)))
    return blamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--floor", type=float, default=5.0)
    parser.add_argument("--period", type=float, default=970.0)
    parser.add_argument("--slew-limit", type=float, default=272.0)
    parser.add_argument("--safety", type=float, default=1.6)
    parser.add_argument("--late-safety", type=float, default=1.25)
    parser.add_argument("--late-after", type=int, default=1000)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--least-kept", type=int, default=50)
    parser.add_argument("--takebacks", type=int, default=4)
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()

    library = json.load(open(args.library))
    masters = lp_cells.read_def_masters(args.start_def)
    instances = lp_cells.read_netlist(args.netlist)
    excluded = lp_cells.excluded_cells(instances)
    net_loads = {}
    pin_net = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            pin_net[f"{name}/{pin}"] = net
            if pin not in lp_cells.OUTPUT_PINS:
                net_loads.setdefault(net, set()).add(name)

    def loads_of(pin):
        return net_loads.get(pin_net.get(pin, pin), set())

    summary = {"rounds": [], "excluded": {}}
    for reason in sorted(set(excluded.values())):
        summary["excluded"][reason] = sum(1 for value in excluded.values() if value == reason)

    steps = {}
    refused = set()
    timing = run_sessions(args, os.path.join(args.work, "round_0"), steps)
    start_slew = dict(timing["SS_func"]["released_slew"])
    start_caps = set(timing["SS_func"]["cap_violations"])
    start = failures(args, timing, start_slew, start_caps, loads_of)
    if start:
        raise SystemExit(f"recovery: the start database breaks the rule: {start[0][0]}")
    summary["start"] = session_summary(timing, figures_only=True)

    for round_number in range(1, args.rounds + 1):
        chosen, candidate_count = propose(args, masters, steps, refused, excluded, library, timing, start_slew,
                                          (instances, excluded))
        trial = dict(steps)
        trial.update(chosen)
        taken_back = []
        for attempt in range(args.takebacks + 1):
            work = os.path.join(args.work, f"round_{round_number}_{attempt}")
            timing_trial = run_sessions(args, work, trial)
            blamed = failures(args, timing_trial, start_slew, start_caps, loads_of)
            if not blamed:
                break
            back = set()
            for reason, cells in blamed:
                round_cells = {name for name in cells if name in chosen and name in trial and trial[name] == chosen[name]}
                if not round_cells:
                    round_cells = {name for name in cells if name in trial}
                back |= round_cells
            worst = min(blamed, key=lambda item: float(item[0].split()[-1]) if item[0][0] in "SF" else 0.0)
            print(f"round {round_number}.{attempt}: {len(blamed)} failing paths or pins, the worst {worst[0]}; "
                  f"{len(back)} steps taken back")
            if not back:
                raise SystemExit(f"recovery: round {round_number} fails with no step to take back: {blamed[0][0]}")
            for name in back:
                # A step of this round goes back to the cell's state before
                # the round, and one of an earlier round to the start cell.
                if name in chosen and trial.get(name) == chosen[name] and name in steps:
                    trial[name] = steps[name]
                else:
                    trial.pop(name, None)
                refused.add(name)
                taken_back.append(name)
        else:
            # A round that the take-backs cannot clear is dropped, and the
            # recovery ends on the last round that met the rule.
            print(f"round {round_number}: still failing after {args.takebacks} take-backs, dropped")
            summary["dropped_round"] = round_number
            break
        kept = sum(1 for name, master in trial.items() if steps.get(name) != master)
        steps = trial
        timing = timing_trial
        record = {"round": round_number, "factor": args.safety, "candidates": candidate_count, "proposed": len(chosen),
                  "taken_back": len(taken_back), "kept": kept, "steps": len(steps)}
        record.update(session_summary(timing))
        summary["rounds"].append(record)
        print(json.dumps(record))
        with open(args.steps + ".partial", "w") as out:
            for name in sorted(steps):
                out.write(f"{name} {masters[name]} {steps[name]}\n")
        if args.safety != args.late_safety and kept < args.late_after:
            # The first factor left the rounds clean, so they go on with the
            # median factor and the take-backs as the guard.
            print(f"round {round_number}: fewer than {args.late_after} steps kept, factor {args.late_safety} from here")
            args.safety = args.late_safety
        elif kept < args.least_kept:
            break

    with open(args.steps + ".new", "w") as out:
        for name in sorted(steps):
            out.write(f"{name} {masters[name]} {steps[name]}\n")
    os.replace(args.steps + ".new", args.steps)
    json.dump(summary, open(args.summary, "w"), indent=1)


def session_summary(timing, figures_only=False):
    """Worst slack of each session and the worst register checks."""
    record = {}
    for session, data in timing.items():
        worst_setup = min((setup for direction, setup, _, _, _ in data["pins"].values()), default=math.inf)
        worst_hold = min((hold for _, _, hold, _, _ in data["pins"].values()), default=math.inf)
        register_setup = min((values[1] for pin, values in data["pins"].items()
                              if pin.rsplit("/", 1)[-1] in ("D", "SI", "SE") and values[0] == "input"),
                             default=math.inf)
        register_hold = min((values[2] for pin, values in data["pins"].items()
                             if pin.rsplit("/", 1)[-1] in ("D", "SI", "SE") and values[0] == "input"),
                            default=math.inf)
        record[session] = {"setup": round(worst_setup, 2), "hold": round(worst_hold, 2),
                           "register_setup": round(register_setup, 2), "register_hold": round(register_hold, 2)}
    return record


if __name__ == "__main__":
    main()
