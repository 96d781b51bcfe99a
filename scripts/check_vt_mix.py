#!/usr/bin/env python3
# ==============================================================================
# check_vt_mix.py : SLVT share of the placed standard cells
# ==============================================================================
import re
import sys

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside and line.lstrip().startswith("-"):
                words = line.split()
                if len(words) >= 3:
                    yield words[2]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_mix.py DEF")
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macros = 0
    for master in components(sys.argv[1]):
        match = FLAVOUR.search(master)
        if not match:
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt_mix: no standard cells found in {sys.argv[1]}")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total} (physical-only {physical}, macros {macros})")
    print(f"LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}")
    print(f"slvt_pct {share:.2f} (limit {SLVT_LIMIT_PCT:.0f})")
    if share > SLVT_LIMIT_PCT:
        print("VT MIX FAIL")
        sys.exit(1)
    print("VT MIX PASS")


if __name__ == "__main__":
    main()
