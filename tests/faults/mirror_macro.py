#!/usr/bin/env python3
# ==============================================================================
# mirror_macro.py : deliberate test bug, mirrors one macro in a DEF
# ==============================================================================
import re
import sys

FLIP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    path, wrapper = sys.argv[1], sys.argv[2]
    text = open(path).read()
    pattern = re.compile(r"(- " + re.escape(wrapper) + r"\S*u_macro \S+ .*?\+ (?:FIXED|PLACED) \( [-\d]+ [-\d]+ \) )(\w+)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"mirror_macro: {wrapper} not found in {path}")
    text = text[:match.start(2)] + FLIP[match.group(2)] + text[match.end(2):]
    open(path, "w").write(text)
    print(f"mirrored {wrapper}: {match.group(2)} -> {FLIP[match.group(2)]}")


if __name__ == "__main__":
    main()
