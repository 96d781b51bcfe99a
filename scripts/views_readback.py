#!/usr/bin/env python3
# ==============================================================================
# views_readback.py : hand-off Liberty and SDC read back in OpenSTA
# ==============================================================================
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
LIBERTY_CORNERS = ["ss", "tt", "ff"]
FIGURES = ["clk_to_m_axis_tvalid_late", "clk_to_m_axis_tvalid_early",
           "s_axis_tvalid_setup", "s_axis_tvalid_hold"]

# Port groups reported in each mode
GROUPS = {
    "func": ["s_axis_in", "s_axis_tready", "m_axis_tready", "m_axis_out", "apb_in", "apb_out"],
    "shift": ["s_axis_in", "s_axis_tready", "m_axis_tready", "m_axis_out", "apb_in", "apb_out",
              "scan_in", "scan_out"],
}
PROJECT_SDC = {"func": "constraints/kpn_func.sdc", "shift": "constraints/kpn_shift.sdc"}


def run(session, arguments):
    name, environment = session
    log = os.path.join(arguments.out, name + ".log")
    env = dict(os.environ, VIEWS_DIR=os.path.abspath(arguments.views), OUT_DIR=os.path.abspath(arguments.out),
               PLATFORM_DIR=arguments.platform, **environment)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as handle:
        return name, status, handle.read().splitlines()


def sessions(arguments):
    for corner in LIBERTY_CORNERS:
        yield "liberty_" + corner, {"READBACK": "liberty", "CORNER": corner}
    for mode in GROUPS:
        for corner in ("ss", "ff"):
            yield f"{mode}_{corner}_project", {"READBACK": "sdc", "CORNER": corner, "CLOCK_TREE_BUILT": "1",
                                               "SDC": os.path.abspath(PROJECT_SDC[mode])}
            yield f"{mode}_{corner}_standalone", {"READBACK": "sdc", "CORNER": corner,
                                                  "SDC": os.path.abspath(os.path.join(arguments.views,
                                                                                      f"kpn_top_{mode}.sdc"))}


def between(lines, step):
    """Log lines printed within one step of a session."""
    begin = [index for index, line in enumerate(lines) if line.startswith(f"READBACK {step} BEGIN")]
    end = [index for index, line in enumerate(lines) if line == f"READBACK {step} END"]
    if len(begin) != 1 or len(end) != 1:
        return None
    return lines[begin[0] + 1:end[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = {name: (status, lines) for name, status, lines in
                   pool.map(lambda session: run(session, arguments), list(sessions(arguments)))}

    failures = []
    report = []

    # Sessions
    for name, (status, lines) in results.items():
        if status != 0 or "READBACK DONE" not in lines:
            failures.append(f"{name}: session ended with status {status} before its last report")

    # Liberty figures
    figures = {}
    for corner in LIBERTY_CORNERS:
        status, lines = results["liberty_" + corner]
        for line in lines:
            if line.startswith("READBACK FIGURE "):
                _, _, key, value = line.split()
                figures[(corner, key)] = float(value)
    report.append("Liberty views (ps), from the clk pin, 10 fF load")
    report.append(f"  {'figure':30s}" + "".join(f"{corner.upper():>9s}" for corner in LIBERTY_CORNERS))
    for key in FIGURES:
        values = [figures.get((corner, key)) for corner in LIBERTY_CORNERS]
        if None in values:
            failures.append(f"liberty: no figure {key} at every corner")
            continue
        report.append(f"  {key:30s}" + "".join(f"{value:9.1f}" for value in values))
    for key in ("clk_to_m_axis_tvalid_late", "clk_to_m_axis_tvalid_early", "s_axis_tvalid_setup"):
        values = [figures.get((corner, key)) for corner in LIBERTY_CORNERS]
        if None not in values and not values[0] > values[1] > values[2]:
            failures.append(f"liberty: {key} does not fall from SS to TT to FF: {values}")

    # Lines printed while each SDC was read
    printed = {}
    for name, (status, lines) in results.items():
        if not name.startswith("liberty"):
            for step in ("SDC", "CHECK"):
                printed[(name, step)] = between(lines, step)
                if printed[(name, step)] is None:
                    failures.append(f"{name}: no {step} markers in the log")
    report.append("")
    report.append("Lines printed by read_sdc")
    for name in sorted(name for name, step in printed if step == "SDC"):
        lines = printed[(name, "SDC")] or []
        report.append(f"  {name}: {len(lines)} line(s)")
        report.extend("    " + line for line in lines)
        failures.extend(f"{name}: read_sdc: {line}" for line in lines)

    # check_setup after each read, whose findings the standalone SDC must share
    # with the project's
    report.append("")
    report.append("Findings of check_setup -verbose, project and standalone SDC")
    for mode in GROUPS:
        for corner in ("ss", "ff"):
            project = printed.get((f"{mode}_{corner}_project", "CHECK")) or []
            standalone = printed.get((f"{mode}_{corner}_standalone", "CHECK")) or []
            same = "same" if project == standalone else "DIFFERENT"
            report.append(f"  {mode} {corner}: {len(project)} and {len(standalone)} line(s), {same}")
            report.extend("    " + line for line in project if line.startswith("Warning"))
            if project != standalone:
                failures.append(f"{mode} {corner}: check_setup differs between project and standalone SDC")
                report.extend("    project:    " + line for line in project if line not in standalone)
                report.extend("    standalone: " + line for line in standalone if line not in project)

    # Port slacks
    slacks = {}
    for name, (status, lines) in results.items():
        for line in lines:
            if line.startswith("READBACK PORTS "):
                _, _, group, setup, hold = line.split()
                slacks[(name, group)] = (setup, hold)
    for mode, groups in GROUPS.items():
        report.append("")
        report.append(f"Port slacks (ps), {mode} mode: setup at SS, hold at FF")
        report.append(f"  {'group':14s}{'setup proj':>12s}{'setup sdc':>12s}{'hold proj':>12s}{'hold sdc':>12s}")
        for group in groups:
            row = []
            for corner, index in (("ss", 0), ("ff", 1)):
                for kind in ("project", "standalone"):
                    value = slacks.get((f"{mode}_{corner}_{kind}", group), ("none", "none"))[index]
                    if value == "none":
                        failures.append(f"{mode}: no {'setup' if index == 0 else 'hold'} path for {group} "
                                        f"at {corner} with the {kind} SDC")
                        row.append(f"{'none':>12s}")
                    else:
                        row.append(f"{float(value):12.1f}")
            report.append(f"  {group:14s}" + "".join(row))
        report.append(f"Port slacks (ps), {mode} mode, other corner: setup at FF, hold at SS")
        report.append(f"  {'group':14s}{'setup proj':>12s}{'setup sdc':>12s}{'hold proj':>12s}{'hold sdc':>12s}")
        for group in groups:
            row = []
            for corner, index in (("ff", 0), ("ss", 1)):
                for kind in ("project", "standalone"):
                    value = slacks.get((f"{mode}_{corner}_{kind}", group), ("none", "none"))[index]
                    row.append(f"{value:>12s}" if value == "none" else f"{float(value):12.1f}")
            report.append(f"  {group:14s}" + "".join(row))

    summary = "\n".join(report)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    if failures:
        print("\n".join("FAIL " + failure for failure in failures))
        print("READBACK FAIL")
        return 1
    print("READBACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
