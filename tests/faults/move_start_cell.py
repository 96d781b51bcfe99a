#!/usr/bin/env python3
# ==============================================================================
# move_start_cell.py : deliberate test bug, moves one start cell in a DEF
# ==============================================================================
import re
import sys


def main():
    path, name = sys.argv[1], sys.argv[2]
    text = open(path).read()
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?\+ PLACED \( )(\d+) (\d+)( \) )")
    match = pattern.search(text)
    if not match:
        sys.exit(f"move_start_cell: {name} not found in {path}")
    moved = int(match.group(2)) + 540
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]
    open(path, "w").write(text)
    print(f"moved {name} by 0.54 um to x = {moved}")


if __name__ == "__main__":
    main()
