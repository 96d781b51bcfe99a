#!/usr/bin/env python3
# ==============================================================================
# views_readback.py : hand-off Liberty and SDC read back in OpenSTA
# ==============================================================================
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
CORNERS = ["ss", "tt", "ff"]
FIGURES = ["clk_to_m_axis_tvalid_late", "clk_to_m_axis_tvalid_early",
           "s_axis_tvalid_setup", "s_axis_tvalid_hold"]
CLOCKS = ["clk", "pclk"]

# Port groups reported in each mode
GROUPS = {
    "func": ["s_axis_in", "s_axis_tready", "m_axis_tready", "m_axis_out", "apb_in", "apb_out"],
    "shift": ["s_axis_in", "s_axis_tready", "m_axis_tready", "m_axis_out", "apb_in", "apb_out",
              "scan_in", "scan_out"],
}
PROJECT_SDC = {"func": "constraints/kpn_func.sdc", "shift": "constraints/kpn_shift.sdc"}

# A standalone port slack may differ from the project's by the rounding of
# its budgets (up to 0.1 ps). A file made with another reference register near
# the mean was seen 0.2 to 0.7 ps away, and a wrong corner or side is 50 ps or
# more away.
TOLERANCE_PS = 0.5


def standalone_sdc(arguments, mode, corner):
    return os.path.abspath(os.path.join(arguments.views, f"kpn_top_{mode}_{corner}.sdc"))


def run(session, arguments):
    name, environment = session
    log = os.path.join(arguments.out, name + ".log")
    env = dict(os.environ, VIEWS_DIR=os.path.abspath(arguments.views), OUT_DIR=os.path.abspath(arguments.out),
               PLATFORM_DIR=arguments.platform, SESSION=name, **environment)
    with open(log, "w") as handle:
        try:
            timer = ["openroad", "-threads", "1"] if "CLOCK_TREE_BUILT" in environment else ["sta"]
            status = subprocess.run(timer + ["-no_splash", "-exit", SCRIPT], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log) as handle:
        return name, status, handle.read().splitlines()


def sessions(arguments):
    for corner in CORNERS:
        yield "liberty_" + corner, {"READBACK": "liberty", "CORNER": corner}
    for mode in GROUPS:
        for corner in CORNERS:
            yield f"{mode}_{corner}_project", {"READBACK": "sdc", "CORNER": corner, "CLOCK_TREE_BUILT": "1",
                                               "SDC": os.path.abspath(PROJECT_SDC[mode])}
            yield f"{mode}_{corner}_standalone", {"READBACK": "sdc", "CORNER": corner,
                                                  "SDC": standalone_sdc(arguments, mode, corner)}


def between(lines, step):
    """Log lines printed within one step of a session."""
    begin = [index for index, line in enumerate(lines) if line.startswith(f"READBACK {step} BEGIN")]
    end = [index for index, line in enumerate(lines) if line == f"READBACK {step} END"]
    if len(begin) != 1 or len(end) != 1:
        return None
    return lines[begin[0] + 1:end[0]]


def slack_text(value):
    return f"{'none':>9s}" if value is None else f"{value:9.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    report = []
    for mode in GROUPS:
        for corner in CORNERS:
            if not os.path.isfile(standalone_sdc(arguments, mode, corner)):
                failures.append(f"{mode} {corner}: no standalone SDC {standalone_sdc(arguments, mode, corner)}")

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = {name: (status, lines) for name, status, lines in
                   pool.map(lambda session: run(session, arguments), list(sessions(arguments)))}

    # Sessions
    for name, (status, lines) in results.items():
        if status != 0 or "READBACK DONE" not in lines:
            failures.append(f"{name}: session ended with status {status} before its last report")

    # Liberty figures
    figures = {}
    for corner in CORNERS:
        status, lines = results["liberty_" + corner]
        for line in lines:
            if line.startswith("READBACK FIGURE "):
                _, _, key, value = line.split()
                figures[(corner, key)] = float(value)
    report.append("Liberty views (ps), from the clk pin, 10 fF load")
    report.append(f"  {'figure':30s}" + "".join(f"{corner.upper():>9s}" for corner in CORNERS))
    for key in FIGURES:
        values = [figures.get((corner, key)) for corner in CORNERS]
        if None in values:
            failures.append(f"liberty: no figure {key} at every corner")
            continue
        report.append(f"  {key:30s}" + "".join(f"{value:9.1f}" for value in values))
    for key in ("clk_to_m_axis_tvalid_late", "clk_to_m_axis_tvalid_early", "s_axis_tvalid_setup"):
        values = [figures.get((corner, key)) for corner in CORNERS]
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
        for corner in CORNERS:
            project = printed.get((f"{mode}_{corner}_project", "CHECK")) or []
            standalone = printed.get((f"{mode}_{corner}_standalone", "CHECK")) or []
            same = "same" if project == standalone else "DIFFERENT"
            report.append(f"  {mode} {corner}: {len(project)} and {len(standalone)} line(s), {same}")
            report.extend("    " + line for line in project if line.startswith("Warning"))
            if project != standalone:
                failures.append(f"{mode} {corner}: check_setup differs between project and standalone SDC")
                report.extend("    project:    " + line for line in project if line not in standalone)
                report.extend("    standalone: " + line for line in standalone if line not in project)

    # Reference registers, as the project constraints chose them in this timer
    # and as the standalone SDC names them in its header
    report.append("")
    report.append("Reference registers and their rising arrival (ps), project session and standalone header")
    report.append(f"  {'mode':6s}{'corner':8s}{'clock':6s}{'source':12s}{'early':>10s}{'late':>10s}  pin")
    for mode in GROUPS:
        for corner in CORNERS:
            name = f"{mode}_{corner}_project"
            found = {}
            for line in results[name][1]:
                if line.startswith("READBACK REFERENCE "):
                    _, _, clock, early, late, pin = line.split(maxsplit=5)
                    found[(clock, "project")] = (float(early), float(late), pin)
            if os.path.isfile(standalone_sdc(arguments, mode, corner)):
                with open(standalone_sdc(arguments, mode, corner)) as handle:
                    for line in handle:
                        match = re.match(r"#\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+/\S+)$", line)
                        if match and match.group(1) in CLOCKS:
                            clock, early, late, pin = match.groups()
                            found[(clock, "standalone")] = (float(early), float(late), pin)
            for clock in CLOCKS:
                for source in ("project", "standalone"):
                    if (clock, source) not in found:
                        failures.append(f"{mode} {corner}: no reference register for {clock} in the {source} "
                                        f"{'session' if source == 'project' else 'SDC header'}")
                        continue
                    early, late, pin = found[(clock, source)]
                    report.append(f"  {mode:6s}{corner.upper():8s}{clock:6s}{source:12s}{early:10.3f}{late:10.3f}"
                                  f"  {pin}")
                if (clock, "project") in found and (clock, "standalone") in found:
                    project, standalone = found[(clock, "project")], found[(clock, "standalone")]
                    if project[2] != standalone[2] or any(abs(a - b) > 0.001 for a, b in zip(project[:2], standalone[:2])):
                        failures.append(f"{mode} {corner}: {clock} reference {standalone[2]} in the SDC header, "
                                        f"{project[2]} under the project's constraints")

    # Port slacks
    slacks = {}
    for name, (status, lines) in results.items():
        for line in lines:
            if line.startswith("READBACK PORTS "):
                _, _, group, setup, hold = line.split()
                slacks[(name, group)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    worst = 0.0
    for mode, groups in GROUPS.items():
        for corner in CORNERS:
            report.append("")
            report.append(f"Port slacks (ps), {mode} mode at {corner.upper()}, project and standalone SDC")
            report.append(f"  {'group':14s}{'setup proj':>11s}{'setup sdc':>11s}{'diff':>7s}"
                          f"{'hold proj':>11s}{'hold sdc':>11s}{'diff':>7s}")
            for group in groups:
                row = f"  {group:14s}"
                for index, check in enumerate(("setup", "hold")):
                    values = []
                    for kind in ("project", "standalone"):
                        name = f"{mode}_{corner}_{kind}"
                        if (name, group) not in slacks:
                            failures.append(f"{name}: no port report for {group}")
                            values.append(None)
                            continue
                        value = slacks[(name, group)][index]
                        if value is None:
                            failures.append(f"{name}: no {check} path for {group}")
                        values.append(value)
                    project, standalone = values
                    if None in values:
                        row += f"  {slack_text(project)}  {slack_text(standalone)}{'':>7s}"
                        continue
                    difference = standalone - project
                    worst = max(worst, abs(difference))
                    row += f"  {slack_text(project)}  {slack_text(standalone)}{difference:7.2f}"
                    if abs(difference) > TOLERANCE_PS:
                        failures.append(f"{mode} {corner} {group}: {check} slack {standalone:.2f} ps with the "
                                        f"standalone SDC, {project:.2f} ps with the project's, more than "
                                        f"{TOLERANCE_PS} ps apart")
                report.append(row)
    report.append("")
    report.append(f"Largest difference {worst:.2f} ps, tolerance {TOLERANCE_PS} ps")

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
