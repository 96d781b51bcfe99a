#!/usr/bin/env python3
# ==============================================================================
# lp_liberty.py : leakage, delay and check times of each kit cell
# ==============================================================================
import argparse
import glob
import gzip
import json
import re
import statistics

FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


def table_values(lines, start):
    """Numbers of the values() statement that starts at or after line start."""
    index = start
    while "values" not in lines[index]:
        index += 1
    text = ""
    for line in lines[index:]:
        text += line
        if ");" in line:
            break
    body = text[text.index("values") + len("values") :]
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", body)]


def read_library(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    lines = opener(path, "rt").readlines()
    cell = None
    timing_type = None
    in_leakage = False
    for index, line in enumerate(lines):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"leakage": [], "delay": [], "setup": [], "hold": []})
            continue
        if cell is None:
            continue
        if re.match(r"\s*leakage_power\s*\(", line):
            in_leakage = True
            continue
        if in_leakage:
            match = re.match(r"\s*value\s*:\s*\"?([-\d.eE+]+)", line)
            if match:
                cell["leakage"].append(float(match.group(1)))
                in_leakage = False
            continue
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)", line)
        if match:
            timing_type = match.group(1)
            continue
        if re.match(r"\s*timing\s*\(", line):
            timing_type = "combinational"
            continue
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line)
        if not match:
            continue
        values = table_values(lines, index)
        if match.group(1).startswith("cell_") and timing_type not in ("setup_rising", "hold_rising"):
            cell["delay"].append(statistics.mean(values))
        elif timing_type == "setup_rising":
            cell["setup"].append(statistics.mean(values))
        elif timing_type == "hold_rising":
            cell["hold"].append(statistics.mean(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    table = {}
    for corner in ("SS", "FF"):
        cells = {}
        for flavour in FLAVOURS:
            for group, version in GROUPS.items():
                pattern = f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{version}.lib*"
                paths = sorted(glob.glob(pattern))
                if len(paths) != 1:
                    raise SystemExit(f"lp_liberty: expected one file for {pattern}, found {len(paths)}")
                read_library(paths[0], cells)
        table[corner] = {
            name: {key: (max(values) if key in ("setup", "hold") else statistics.mean(values)) if values else None
                   for key, values in cell.items()}
            for name, cell in cells.items()
        }
        missing = [name for name, cell in table[corner].items() if cell["leakage"] is None]
        print(f"{corner}: {len(cells)} cells, {len(missing)} without leakage")
    json.dump(table, open(args.output, "w"), indent=0, sort_keys=True)


if __name__ == "__main__":
    main()
