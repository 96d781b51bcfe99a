#!/usr/bin/env python3
# ==============================================================================
# stalled_detector_clock.py : deliberate test bug, clocks the detector from a
# gate that the stall closes
# ==============================================================================
import re
import sys


def main():
    path, flops, donor = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    blocks = re.split(r"(?=\n    - )", text[start:end])
    pin = re.compile(r" \( (" + re.escape(flops) + r"\S*) CLK \)")
    target = None
    moved = []
    for index, block in enumerate(blocks):
        head, plus, rest = block.partition(" + ")
        if f"( {donor} CLK )" in head:
            target = index
            continue
        found = pin.findall(head)
        if found:
            blocks[index] = pin.sub("", head) + plus + rest
            moved += found
    if target is None or not moved:
        sys.exit(f"stalled_detector_clock: no clock net of {donor} or no clock pin of {flops} in {path}")
    head, plus, rest = blocks[target].partition(" + ")
    blocks[target] = head + "".join(f" ( {flop} CLK )" for flop in moved) + plus + rest
    text = text[:start] + "".join(blocks) + text[end:]
    open(path, "w").write(text)
    print(f"moved {len(moved)} clock pins to the clock net of {donor}")


if __name__ == "__main__":
    main()
