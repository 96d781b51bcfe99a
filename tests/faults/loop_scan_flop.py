#!/usr/bin/env python3
# ==============================================================================
# loop_scan_flop.py : deliberate test bug, loops one scan flop on itself
# ==============================================================================
import re
import sys

VICTIM = 400


def main():
    path = sys.argv[1]
    text = open(path).read()
    cells = list(re.finditer(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    if len(cells) <= VICTIM:
        sys.exit(f"loop_scan_flop: only {len(cells)} scan flops in {path}")
    cell = cells[VICTIM]
    body = cell.group(2)
    output = re.search(r"\.QN\(([^()]+)\)", body)
    scan_in = re.search(r"\.SI\(([^()]+)\)", body)
    if not output or not scan_in:
        sys.exit(f"loop_scan_flop: {cell.group(1)} has no QN or SI connection")
    start = cell.start(2) + scan_in.start(1)
    end = cell.start(2) + scan_in.end(1)
    text = text[:start] + output.group(1) + text[end:]
    open(path, "w").write(text)
    print(f"looped {cell.group(1)}: SI now on its own QN net {output.group(1).strip()}")


if __name__ == "__main__":
    main()
