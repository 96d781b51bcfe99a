# ==============================================================================
# equiv_verdict.py : full-proof verdict of an eqcheck job report
# ==============================================================================
import argparse
import json
import sys


def verdict(report, status):
    problems = []
    if status != 0:
        problems.append(f"eqcheck exit {status}")
    if report.get("verdict") != "EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')!r}")
    comparison = report.get("comparison") or {}
    comparable = comparison.get("compare_points_comparable")
    compared = comparison.get("compare_points_compared")
    if not isinstance(comparable, int) or not isinstance(compared, int) or comparable <= 0:
        problems.append("no compare-point count in the report")
    elif compared != comparable:
        problems.append(f"{compared} of {comparable} compare points compared")
    if comparison.get("differences_found") != 0:
        problems.append(f"differences found: {comparison.get('differences_found')}")
    if comparison.get("sat_result") != "UNSAT":
        problems.append(f"solver result {comparison.get('sat_result')!r}")

    # Each design's own tally: nothing left open or seen on one side only
    for design in report.get("designs") or [None]:
        points = (design or {}).get("compare_points")
        if not isinstance(points, dict):
            problems.append("no compare-point tally of a design")
            continue
        for key in ("open", "agreed_open", "one_sided", "broken"):
            if points.get(key) != 0:
                problems.append(f"{design.get('role')}: {key} compare points {points.get(key)}")
        skipped = points.get("skipped")
        if not isinstance(skipped, dict) or any(count != 0 for count in skipped.values()):
            problems.append(f"{design.get('role')}: skipped compare points {skipped}")
    return problems, compared, comparable


def main():
    parser = argparse.ArgumentParser(description="Judge an eqcheck report as a full proof.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exit", type=int, required=True, dest="status")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"EQUIV FAIL: {arguments.netlist}: no readable report ({error})")
        return 1

    problems, compared, comparable = verdict(report, arguments.status)
    wall = (report.get("resources") or {}).get("wall_s")
    if problems:
        print(f"EQUIV FAIL: {arguments.netlist}: " + "; ".join(problems))
        return 1
    print(f"EQUIV PASS: {arguments.netlist}: all {compared} compare points proved, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
