#!/usr/bin/env python3
# ==============================================================================
# mark_cells.py : rings the ECO's new cells on the layout picture
# ==============================================================================
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PHYSICAL = re.compile(r"^(DECAPx\d+|FILLERxp5|FILLER|TAPCELL)_ASAP7_75t_")


def components(path):
    cells = {}
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = COMPONENT.match(line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells, die


def main():
    parser = argparse.ArgumentParser(description="Ring the cells that the ECO added.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--picture", required=True, help="picture of the final DEF spanning the die")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800, help="width of the output in pixels")
    args = parser.parse_args()

    start, _ = components(args.start)
    final, die = components(args.final)
    new = [(name, item) for name, item in final.items() if name not in start and not PHYSICAL.match(item[0])]
    if not new:
        sys.exit("mark_cells: no new cell found")
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(n) for n in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draw = []
    for _, (_, x, y) in new:
        px = (x - die[0]) * scale_x
        py = height - (y - die[1]) * scale_y
        draw.append(f"circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}")
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "#ff2020", "-strokewidth", "3",
                    "-draw", " ".join(draw), "-resize", f"{args.width}x", args.output], check=True)
    print(f"marked {len(new)} new cells")


if __name__ == "__main__":
    main()
