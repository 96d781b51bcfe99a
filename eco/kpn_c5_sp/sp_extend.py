# ==============================================================================
# sp_extend.py : further clusters where legal places fall out of reach
# ==============================================================================
import argparse
import sys
from collections import defaultdict

import sp_plan
from sp_plan import INPUTS, MARGIN, MIX, REACH, SPREAD, TIE, extremes, fail, place, uncovered

ADDED_PER_PASS = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()

    sizes = sp_plan.read_lef_sizes(args.lefs)
    units, rows, components, _ = sp_plan.read_def(args.def_file)
    logic = []
    for name, (master, x, y, _) in components.items():
        if sp_plan.is_logic(master):
            width, height = sizes[master]
            logic.append((x / units + width / 2, y / units + height / 2))

    # Spares where the legalizer put them
    members = defaultdict(list)
    occupied = {}
    for line in open(args.placed):
        name, master, x, y, orient = line.split()
        x, y = int(x), int(y)
        width, height = sizes[master]
        members[name.split("_")[1]].append((x / units + width / 2, y / units + height / 2))
        occupied[name] = (master, x, y, orient)
    clusters = [(extremes(cells), (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)))
                for cells in members.values()]
    first = max(int(cluster[1:]) for cluster in members) + 1

    far = uncovered(logic, clusters, REACH - MARGIN)
    print(f"logic cells within {REACH - MARGIN:.1f} um of no whole cluster: {len(far)}")
    plan = []
    spares = []
    if far:
        segments = sp_plan.free_segments(units, rows, {**components, **occupied}, sizes)
        sites = []
        while far and len(sites) < ADDED_PER_PASS:
            sample = far[:: max(1, len(far) // 400)]
            best = max(sample, key=lambda point: sum(1 for other in far if abs(other[0] - point[0]) +
                                                     abs(other[1] - point[1]) <= REACH - MARGIN - SPREAD))
            sites.append((round(best[0], 3), round(best[1], 3)))
            far = [cell for cell in far if abs(cell[0] - best[0]) + abs(cell[1] - best[1]) > REACH - MARGIN - SPREAD]
        if far:
            fail(f"{len(far)} logic cells still out of reach after {ADDED_PER_PASS} more clusters")
        for offset, site in enumerate(sites):
            number = first + offset
            prefix = f"spare_c{number:02d}"
            cells = [(f"{prefix}_{kind}_{index}", master) for kind, master, count in MIX for index in range(count)]
            cells.append((f"{prefix}_tie", TIE))
            plan.append(f"# cluster {number:02d} at ({site[0]:.2f}, {site[1]:.2f}), added after legalization")
            for name, master, x, y, orient in place(site, cells, units, rows, segments, sizes):
                plan.append(f"sp_place {{{name}}} {master} {x} {y} {orient}")
                if master == TIE:
                    plan.append(f"sp_connect {{{name}}} L {{{prefix}_tie_lo}}")
                    spares.append(f"{number:02d} {name} {master} {x / units:.3f} {y / units:.3f} {orient} - -")
                    continue
                for pin in INPUTS[master]:
                    plan.append(f"sp_connect {{{name}}} {pin} {{{prefix}_tie_lo}}")
                spares.append(f"{number:02d} {name} {master} {x / units:.3f} {y / units:.3f} {orient} tied -")
        print(f"clusters added {len(sites)}, from c{first:02d}")
    with open(args.plan, "w") as out:
        out.write("".join(line + "\n" for line in plan))
    with open(args.spares, "w") as out:
        out.write("".join(line + "\n" for line in spares))


if __name__ == "__main__":
    sys.exit(main())
