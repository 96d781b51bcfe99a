#!/usr/bin/env python3
# ==============================================================================
# invert_final_gate.py : deliberate test bug, one inverted gate in a netlist
# ==============================================================================
import re
import sys

PORT = "m_axis_tvalid"


def main():
    path = sys.argv[1]
    text = open(path).read()

    # The buffer in front of the output port becomes an inverter
    pattern = re.compile(r"\bBUFx\w+?_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\s*\.A\([^()]+\),\s*\.Y\(" + PORT + r"\)\);)", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"invert_final_gate: {len(found)} buffers drive {PORT} in {path}, wanted one")
    cell = found[0]
    replacement = f"INVx2_ASAP7_75t_{cell.group(1)}{cell.group(2)}"
    text = text[:cell.start()] + replacement + text[cell.end():]
    open(path, "w").write(text)
    print(f"inverted the buffer in front of {PORT}: {replacement.split()[0]} {replacement.split()[1]}")


if __name__ == "__main__":
    main()
