#!/usr/bin/env python3
# ==============================================================================
# join_spare_output.py : planted fault, a spare output joined to a net
# ==============================================================================
import re
import sys


def main():
    def_path, netlist_path, spare, pin, register, register_pin = sys.argv[1:7]

    # DEF: the spare's output joins the net on the register's pin
    text = open(def_path).read()
    start = text.index("\nNETS ")
    anchor = f" ( {register} {register_pin} )"
    offset = text.find(anchor, start)
    if offset < 0 or text.count(f" ( {spare} {pin} )") != 0:
        sys.exit(f"join_spare_output: {register} {register_pin} not found, or {spare} {pin} already joined")
    text = text[:offset] + f" ( {spare} {pin} )" + text[offset:]
    net = re.findall(r"\n\s*- (\S+)", text[start:offset])[-1]
    open(def_path, "w").write(text)

    # Netlist: the same net on the spare's output
    text = open(netlist_path).read()
    match = re.search(r"\n\s*\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"join_spare_output: {spare} not found in {netlist_path}")
    plain = net.replace("\\", "")
    name = plain if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", plain) else f"\\{plain} "
    body = re.sub(r"\." + pin + r"\(\s*[^()]*\)", f".{pin}({name})", match.group(1), count=1)
    if body == match.group(1):
        body = match.group(1) + f",\n    .{pin}({name})"
    open(netlist_path, "w").write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"{spare} {pin} joined to {plain}")


if __name__ == "__main__":
    main()
