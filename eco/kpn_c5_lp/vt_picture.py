#!/usr/bin/env python3
# ==============================================================================
# vt_picture.py : layout picture with the cells coloured by Vt
# ==============================================================================
import argparse
import glob
import re
import subprocess

COLOURS = {"SL": (230, 40, 40), "L": (240, 200, 40), "R": (60, 110, 230)}
MACRO = (150, 150, 150)
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    cells = {}
    die = None
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return cells, die, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micrometre")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                      + glob.glob(f"{args.platform}/lef/fakeram*.lef"))
    final, die, units = components(args.final)
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x, y, w, h, colour):
        left = int((x - die[0]) / units * args.scale)
        right = max(int((x + w - die[0]) / units * args.scale), left + 1)
        top = height - int((y + h - die[1]) / units * args.scale)
        bottom = max(height - int((y - die[1]) / units * args.scale), top + 1)
        row = bytes(colour) * (right - left)
        for line in range(max(top, 0), min(bottom, height)):
            offset = (line * width + left) * 3
            pixels[offset : offset + len(row)] = row

    counts = {"SL": 0, "L": 0, "R": 0}
    for name, (master, x, y, orient) in final.items():
        if PHYSICAL.match(master) or master not in sizes:
            continue
        w, h = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            fill(x, y, w, h, MACRO)
            continue
        flavour = master.rsplit("_", 1)[1]
        counts[flavour] += 1
        fill(x, y, w, h, COLOURS[flavour])
    ppm = args.output + ".ppm"
    with open(ppm, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        out.write(pixels)
    subprocess.run(["convert", ppm, "-resize", f"{args.width}x", args.output], check=True)
    subprocess.run(["rm", "-f", ppm], check=True)
    print(f"picture {args.output}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']} cells")


if __name__ == "__main__":
    main()
