#!/usr/bin/env python3
# ==============================================================================
# rewire_pin.py : planted fault, one pin moved to another net in a DEF
# ==============================================================================
import re
import sys


def main():
    path, instance, pin, target = sys.argv[1:5]
    text = open(path).read()
    start = text.index("\nNETS ")
    entry = f" ( {instance} {pin} )"
    if text.count(entry) != 1:
        sys.exit(f"rewire_pin: {instance} {pin} is on {text.count(entry)} nets in {path}")
    text = text.replace(entry, "", 1)
    match = re.search(r"\n\s*- " + re.escape(target) + r"((?: \( \S+ \S+ \))+)", text[start:])
    if not match:
        sys.exit(f"rewire_pin: no net {target} in {path}")
    offset = start + match.end(1)
    text = text[:offset] + entry + text[offset:]
    open(path, "w").write(text)
    print(f"{instance} {pin} moved to {target}")


if __name__ == "__main__":
    main()
