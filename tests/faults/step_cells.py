#!/usr/bin/env python3
# ==============================================================================
# step_cells.py : deliberate test bug, steps cells of a DEF to another Vt
# ==============================================================================
import argparse
import re
import sys

NEXT = {"SL": "L", "L": "R"}
# The scan-enable tree is RVT almost throughout, so its fault steps RVT cells
# to the kit's SRAM flavour, one step up.
NEXT_SCAN = {"SL": "L", "L": "R", "R": "SRAM"}


def scan_enable_tree(netlist):
    """Buffers and inverters fed from scan_en, directly or through each other."""
    text = open(netlist).read()
    instances = re.findall(r"\n\s*((?:BUF|INV|HB)\w+_ASAP7_75t_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S)
    loads = {}
    outputs = {}
    for cell, name, ports in instances:
        name = name.strip().lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\S*?)\s*\)", ports):
            if pin == "Y":
                outputs[name] = net
            else:
                loads.setdefault(net, []).append(name)
    tree = set()
    frontier = ["scan_en"]
    while frontier:
        for name in loads.get(frontier.pop(), []):
            if name not in tree:
                tree.add(name)
                frontier.append(outputs[name])
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--clock-buffer", action="store_true")
    parser.add_argument("--scan-enable")
    parser.add_argument("--path")
    args = parser.parse_args()

    text = open(args.def_file).read()
    names = set(args.names)
    highest = False
    if args.scan_enable:
        names |= scan_enable_tree(args.scan_enable)
    if args.path:
        names |= {line.split()[0] for line in open(args.path) if line.strip()}
        highest = True

    def step(match):
        name, base, flavour = match.group(1), match.group(2), match.group(3)
        clean = name.replace("\\", "")
        wanted = clean in names
        if args.clock_buffer and clean.startswith("clkbuf_") and not step.done:
            wanted = True
        steps = NEXT_SCAN if args.scan_enable else NEXT
        if not wanted or flavour not in steps:
            return match.group(0)
        step.done += 1
        target = "R" if highest else steps[flavour]
        return f"- {name} {base}_ASAP7_75t_{target} "

    step.done = 0
    text = re.sub(r"- (\S+) (\w+)_ASAP7_75t_(SL|L|R) ", step, text)
    if step.done == 0:
        sys.exit("step_cells: no cell stepped")
    open(args.def_file, "w").write(text)
    print(f"stepped {step.done} cells")


if __name__ == "__main__":
    main()
