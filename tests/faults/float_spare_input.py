#!/usr/bin/env python3
# ==============================================================================
# float_spare_input.py : planted fault, one spare input left open
# ==============================================================================
import re
import sys


def main():
    def_path, netlist_path, instance, pin = sys.argv[1:5]

    # DEF: the pin leaves its net
    text = open(def_path).read()
    entry = f" ( {instance} {pin} )"
    if text.count(entry) != 1:
        sys.exit(f"float_spare_input: {instance} {pin} is on {text.count(entry)} nets in {def_path}")
    open(def_path, "w").write(text.replace(entry, "", 1))

    # Netlist: the pin is left unconnected
    text = open(netlist_path).read()
    match = re.search(r"\n\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"float_spare_input: {instance} not found in {netlist_path}")
    body = re.sub(r"\." + pin + r"\(\s*[^()\s]+\s*\)", f".{pin}()", match.group(1), count=1)
    if body == match.group(1):
        sys.exit(f"float_spare_input: no pin {pin} on {instance} in {netlist_path}")
    open(netlist_path, "w").write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"left {instance} {pin} open")


if __name__ == "__main__":
    main()
