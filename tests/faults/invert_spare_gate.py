#!/usr/bin/env python3
# ==============================================================================
# invert_spare_gate.py : planted fault, one used spare gate inverted
# ==============================================================================
import re
import sys

INVERSES = {"AOI22x1": "AO22x1", "OAI22x1": "OA22x2", "NAND2x1": "AND2x2", "NOR2x1": "OR2x2", "INVx2": "BUFx2"}


def main():
    path, instance = sys.argv[1:3]
    text = open(path).read()
    match = re.search(r"\b(\w+?)_ASAP7_75t_R(\s+" + re.escape(instance) + r"\s*\()", text)
    if not match or match.group(1) not in INVERSES:
        sys.exit(f"invert_spare_gate: no invertible spare {instance} in {path}")
    inverse = INVERSES[match.group(1)]
    text = text[:match.start()] + f"{inverse}_ASAP7_75t_R" + match.group(2) + text[match.end():]
    open(path, "w").write(text)
    print(f"{instance}: {match.group(1)} made {inverse}")


if __name__ == "__main__":
    main()
