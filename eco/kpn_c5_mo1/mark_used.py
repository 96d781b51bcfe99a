#!/usr/bin/env python3
# ==============================================================================
# mark_used.py : rings the spares that the metal-only ECO used
# ==============================================================================
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Ring the used spares on the layout picture.")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--used", required=True, help="list of the used spares")
    parser.add_argument("--picture", required=True, help="picture of the final DEF spanning the die")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800, help="width of the output in pixels")
    args = parser.parse_args()

    used = {line.split("#", 1)[0].strip() for line in open(args.used)} - {""}
    places = {}
    die = None
    with open(args.final) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = COMPONENT.match(line)
            if match and match.group(1) in used:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if not used or set(places) != used:
        sys.exit(f"mark_used: {len(used) - len(places)} of {len(used)} used spares not in {args.final}")
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(n) for n in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draw = []
    for x, y in places.values():
        px = (x - die[0]) * scale_x
        py = height - (y - die[1]) * scale_y
        draw.append(f"circle {px:.0f},{py:.0f} {px + 22:.0f},{py:.0f}")
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "#ffffff", "-strokewidth", "7",
                    "-draw", " ".join(draw), "-resize", f"{args.width}x", args.output], check=True)
    print(f"ringed {len(places)} used spares")


if __name__ == "__main__":
    main()
