# ==============================================================================
# sp_plan.py : spare-cell clusters, places and connections
# ==============================================================================
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "kpn_c5_lp"))
from lp_cells import FLOP, read_netlist  # noqa: E402

MIX = [
    ("dff", "SDFHx1_ASAP7_75t_R", 2),
    ("buf", "BUFx4_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 2),
]
TIE = "TIELOx1_ASAP7_75t_R"
INPUTS = {
    "SDFHx1_ASAP7_75t_R": ["CLK", "D", "SE", "SI"],
    "BUFx4_ASAP7_75t_R": ["A"],
    "AOI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "OAI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "XOR2x1_ASAP7_75t_R": ["A", "B"],
    "NAND2x1_ASAP7_75t_R": ["A", "B"],
    "NOR2x1_ASAP7_75t_R": ["A", "B"],
    "INVx2_ASAP7_75t_R": ["A"],
}

# Grid of section 20.3, in um
ROW_PITCH = 16.0
SITE_PITCH = 32.0
REACH = 20.0
SPREAD = 4.0
# Clusters are added until every logic cell is this far inside the target,
# here from the planned places and after legalization from the legal ones
MARGIN = 0.5
APB_CLUSTERS = 3
LEAF_SINKS = 4
SEARCH_ROWS = 24
ADDED_LIMIT = 40


def fail(message):
    print(f"SPARE PLAN FAIL: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"\nROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text):
        rows.append({"name": match.group(1), "x": int(match.group(3)), "y": int(match.group(4)),
                     "orient": match.group(5), "sites": int(match.group(6)), "step": int(match.group(7))})
    body = text[text.index("\nCOMPONENTS") : text.index("END COMPONENTS")]
    components = {}
    pattern = re.compile(r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(body):
        components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                                        match.group(6))
    count = int(re.search(r"\nCOMPONENTS (\d+)", text).group(1))
    if len(components) != count:
        fail(f"{len(components)} placed components read of {count}")
    # Names as the database spells them, escapes included
    raw = {}
    for match in re.finditer(r"\n\s*- (\S+) \S+", body):
        raw[match.group(1).replace("\\", "")] = match.group(1)
    nets = text[text.index("\nNETS ") : text.index("END NETS")]
    for match in re.finditer(r"\n\s*- (\S+)", nets):
        raw[match.group(1).replace("\\", "")] = match.group(1)
    return units, rows, components, raw


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_logic(master):
    return not (is_fill(master) or master.startswith(("TAPCELL", "TIE", "fakeram")))


def free_segments(units, rows, components, sizes):
    """Free stretches of each row, in sites, where only fill lies now."""
    height = round(sizes["SDFHx1_ASAP7_75t_R"][1] * units)
    by_row = {row["y"]: [] for row in rows}
    for name, (master, x, y, _) in components.items():
        if is_fill(master):
            continue
        width, cell_height = (round(value * units) for value in sizes[master])
        for row_y in by_row:
            if row_y + height > y and row_y < y + cell_height:
                by_row[row_y].append((x, x + width))
    segments = {}
    for row in rows:
        start, step = row["x"], row["step"]
        end = start + row["sites"] * step
        cursor = start
        free = []
        for left, right in sorted(by_row[row["y"]]):
            if left > cursor:
                free.append([(cursor - start) // step, (min(left, end) - start) // step])
            cursor = max(cursor, right)
        if cursor < end:
            free.append([(cursor - start) // step, row["sites"]])
        segments[row["y"]] = [segment for segment in free if segment[1] > segment[0]]
    return segments


def grid_sites(core, macros):
    """Staggered grid over the core, less the sites in macros and their halos."""
    x_low, y_low, x_high, y_high = core
    sites = []
    row = 0
    y = y_low + ROW_PITCH / 2
    while y < y_high + ROW_PITCH / 2:
        x = x_low + (ROW_PITCH if row % 2 else 0.0)
        while x < x_high + SITE_PITCH / 2:
            sites.append((min(max(x, x_low + 2.0), x_high - 2.0), min(max(y, y_low + 2.0), y_high - 2.0)))
            x += SITE_PITCH
        y += ROW_PITCH
        row += 1
    kept = [(round(x, 3), round(y, 3)) for x, y in sites
            if not any(left < x < right and bottom < y < top for left, bottom, right, top in macros)]
    return kept


def extremes(cells):
    """A cluster's farthest-cell distance from any point is set by four sums."""
    sums = [x + y for x, y in cells]
    differences = [x - y for x, y in cells]
    return min(sums), max(sums), min(differences), max(differences)


def reach(point, bounds):
    low_sum, high_sum, low_difference, high_difference = bounds
    total, difference = point[0] + point[1], point[0] - point[1]
    return max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)


def uncovered(cells, clusters, limit):
    """Logic cells farther than the limit from every whole cluster."""
    buckets = defaultdict(list)
    for bounds, centre in clusters:
        buckets[(int(centre[0] // REACH), int(centre[1] // REACH))].append(bounds)
    far = []
    for cell in cells:
        column, row = int(cell[0] // REACH), int(cell[1] // REACH)
        best = math.inf
        for dx in (-2, -1, 0, 1, 2):
            for dy in (-2, -1, 0, 1, 2):
                for bounds in buckets.get((column + dx, row + dy), ()):
                    best = min(best, reach(cell, bounds))
        if best > limit:
            far.append(cell)
    return far


def place(site, cells, units, rows, segments, sizes):
    """Each cell in the free stretch nearest the site, largest first."""
    placed = []
    rows_by_distance = sorted(rows, key=lambda row: abs(row["y"] / units - site[1]))[:SEARCH_ROWS]
    for name, master in cells:
        width_um, height_um = sizes[master]
        best = None
        for row in rows_by_distance:
            step = row["step"]
            width = math.ceil(width_um * units / step)
            row_centre = (row["y"] + height_um * units / 2) / units
            for segment in segments[row["y"]]:
                if segment[1] - segment[0] < width:
                    continue
                target = round((site[0] * units - row["x"]) / step - width / 2)
                left = min(max(target, segment[0]), segment[1] - width)
                centre = (row["x"] + (left + width / 2) * step) / units
                distance = abs(centre - site[0]) + abs(row_centre - site[1])
                if best is None or distance < best[0]:
                    best = (distance, row, segment, left, width)
        if best is None:
            fail(f"no room for {name} near {site}")
        _, row, segment, left, width = best
        segments[row["y"]].remove(segment)
        if left > segment[0]:
            segments[row["y"]].append([segment[0], left])
        if segment[1] > left + width:
            segments[row["y"]].append([left + width, segment[1]])
        placed.append((name, master, row["x"] + left * row["step"], row["y"], row["orient"]))
    return placed


def chain_order(netlist, loads, port):
    """A chain in shift order, through the buffers and inverters on its hops."""
    order = []
    net = port
    while True:
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name, pin in loads.get(current, []):
                cell, pins = netlist[name]
                if pin == "SI":
                    found.append(name)
                elif cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                    frontier.append(pins["Y"])
        if not found:
            return order
        if len(found) > 1:
            fail(f"scan net {net} feeds {len(found)} scan inputs")
        if found[0] in order:
            fail(f"chain loops at {found[0]}")
        order.append(found[0])
        net = netlist[found[0]][1]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--halo", nargs=2, type=float, default=(4.0, 2.0))
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    units, rows, components, raw = read_def(args.def_file)
    netlist = read_netlist(args.netlist)
    for name in components:
        if name.startswith("spare_"):
            fail(f"the start database already holds {name}")

    # Core, macros and logic cells
    core = (min(row["x"] for row in rows) / units, min(row["y"] for row in rows) / units,
            max(row["x"] + row["sites"] * row["step"] for row in rows) / units,
            (max(row["y"] for row in rows) / units + sizes["SDFHx1_ASAP7_75t_R"][1]))
    macros = []
    logic = []
    for name, (master, x, y, _) in components.items():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((x / units - args.halo[0], y / units - args.halo[1],
                           x / units + width + args.halo[0], y / units + height + args.halo[1]))
        elif is_logic(master):
            logic.append((x / units + width / 2, y / units + height / 2))
    # Clusters on the grid, then one more at a time where logic cells are
    # still out of reach of a whole cluster once the clusters are packed
    sites = grid_sites(core, macros)
    grid_count = len(sites)
    segments = free_segments(units, rows, components, sizes)
    placements = []
    clusters = []
    for _ in range(ADDED_LIMIT + 1):
        for number in range(len(placements), len(sites)):
            prefix = f"spare_c{number:02d}"
            cells = [(f"{prefix}_{kind}_{index}", master) for kind, master, count in MIX for index in range(count)]
            cells.append((f"{prefix}_tie", TIE))
            placed = place(sites[number], cells, units, rows, segments, sizes)
            placements.append(placed)
            centres = [((x + sizes[master][0] * units / 2) / units, (y + sizes[master][1] * units / 2) / units)
                       for _, master, x, y, _ in placed]
            clusters.append((extremes(centres), sites[number]))
        far = uncovered(logic, clusters, REACH - MARGIN)
        if not far:
            break
        if len(sites) - grid_count == ADDED_LIMIT:
            fail(f"{len(far)} logic cells out of reach after {ADDED_LIMIT} added clusters")
        sample = far[:: max(1, len(far) // 400)]
        best = max(sample, key=lambda point: sum(1 for other in far
                                                  if abs(other[0] - point[0]) + abs(other[1] - point[1]) <= REACH - MARGIN - SPREAD))
        sites.append((round(best[0], 3), round(best[1], 3)))
    print(f"clusters {len(sites)}: {grid_count} on the grid, {len(sites) - grid_count} added for the distance target")

    # Ungated pclk leaves and the APB control registers on them
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN", "GCLK", "L", "H"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    leaves = []
    frontier = ["pclk"]
    while frontier:
        net = frontier.pop()
        if any(pin == "CLK" and FLOP.match(netlist[name][0]) and not netlist[name][0].startswith("ICG")
               for name, pin in loads[net]):
            leaves.append(net)
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            if cell.startswith(("BUF", "INV")) and pin == "A":
                frontier.append(pins["Y"])
    if not leaves:
        fail("no ungated pclk leaf")
    leaf_place = {}
    apb_registers = []
    for net in leaves:
        master, x, y, _ = components[drivers[net]]
        leaf_place[net] = (x / units, y / units)
        for name, pin in loads[net]:
            if pin == "CLK":
                master, x, y, _ = components[name]
                apb_registers.append((x / units, y / units))
    centre = (sum(x for x, _ in apb_registers) / len(apb_registers),
              sum(y for _, y in apb_registers) / len(apb_registers))
    order = sorted(range(len(sites)), key=lambda index: abs(sites[index][0] - centre[0]) + abs(sites[index][1] - centre[1]))
    apb = set(order[:APB_CLUSTERS])
    print(f"ungated pclk leaves {len(leaves)}, APB registers on them {len(apb_registers)}, "
          f"centre ({centre[0]:.1f}, {centre[1]:.1f})")

    # Chain-7 positions: the hop into a chain-7 flop near the cluster
    chain7 = chain_order(netlist, loads, "scan_in[7]")
    if not chain7:
        fail("no chain from scan_in[7]")
    position = {name: index for index, name in enumerate(chain7)}
    print(f"chain 7: {len(chain7)} flops")

    # Connections
    plan = []
    spares = []
    leaf_sinks = defaultdict(int)
    taken_hops = set()
    summary = {"clusters": [], "cells": 0}
    for number, site in enumerate(sites):
        prefix = f"spare_c{number:02d}"
        placed = placements[number]
        tie_net = f"{prefix}_tie_lo"
        plan.append(f"# cluster {number:02d} at ({site[0]:.2f}, {site[1]:.2f})" + (" beside the APB unit" if number in apb else ""))
        for name, master, x, y, orient in placed:
            plan.append(f"sp_place {{{name}}} {master} {x} {y} {orient}")
        plan.append(f"sp_connect {{{prefix}_tie}} L {{{tie_net}}}")
        cluster = {"cluster": number, "site": site, "apb": number in apb, "cells": []}
        place_of = {name: (x, y) for name, _, x, y, _ in placed}
        for name, master, x, y, orient in placed:
            if master == TIE:
                spares.append((number, name, master, x / units, y / units, orient, "-", "-"))
                continue
            clock, chain = "tied", "-"
            tied = list(INPUTS[master])
            if number in apb and master.startswith("SDFH"):
                fx, fy = x / units, y / units
                leaf = min((net for net in leaves if leaf_sinks[net] < LEAF_SINKS),
                           key=lambda net: abs(leaf_place[net][0] - fx) + abs(leaf_place[net][1] - fy))
                leaf_sinks[leaf] += 1
                target = min((flop for flop in chain7 if flop not in taken_hops and "stage2_q" not in flop
                              and position[flop] > 0),
                             key=lambda flop: abs(components[flop][1] / units - fx) + abs(components[flop][2] / units - fy))
                taken_hops.add(target)
                hop = netlist[target][1]["SI"]
                if "stage1_q" in chain7[position[target] - 1]:
                    fail(f"{target} follows a synchronizer first stage")
                new_net = f"{name}_scan"
                plan.append(f"sp_connect {{{name}}} CLK {{{raw[leaf]}}}")
                plan.append(f"sp_connect {{{name}}} SE {{{raw[netlist[target][1]['SE']]}}}")
                plan.append(f"sp_connect {{{name}}} SI {{{raw[hop]}}}")
                plan.append(f"sp_connect {{{name}}} QN {{{new_net}}}")
                plan.append(f"sp_connect {{{raw[target]}}} SI {{{new_net}}}")
                tied = ["D"]
                clock, chain = leaf, target
            for pin in tied:
                plan.append(f"sp_connect {{{name}}} {pin} {{{tie_net}}}")
            spares.append((number, name, master, x / units, y / units, orient, clock, chain))
            cluster["cells"].append(name)
        summary["clusters"].append(cluster)
        summary["cells"] += len(placed)

    # The widest spread of a cluster around its site
    spread = 0.0
    for number, site in enumerate(sites):
        for entry in spares:
            if entry[0] == number:
                master = entry[2]
                width, height = sizes[master]
                spread = max(spread, abs(entry[3] + width / 2 - site[0]) + abs(entry[4] + height / 2 - site[1]))
    summary["largest_spread_um"] = round(spread, 3)
    summary["pclk_leaf_sinks"] = dict(leaf_sinks)
    print(f"spare cells {summary['cells']} in {len(sites)} clusters, largest spread {spread:.2f} um")


    with open(args.plan, "w") as out:
        out.write("\n".join(plan) + "\n")
    # Chain positions after the insertion, counted from scan_in[7]
    inserted = defaultdict(list)
    for entry in spares:
        if entry[7] != "-":
            inserted[entry[7]].append(entry[1])
    final_chain = []
    for name in chain7:
        final_chain.extend(inserted.get(name, []))
        final_chain.append(name)
    final_position = {name: index for index, name in enumerate(final_chain)}
    spares = [entry[:7] + ((f"7:{final_position[entry[1]]}",) if entry[7] != "-" else ("-",)) for entry in spares]
    summary["chain7_length"] = len(final_chain)

    with open(args.spares, "w") as out:
        out.write("cluster instance cell x_um y_um orientation clock chain\n")
        for entry in spares:
            out.write(f"{entry[0]:02d} {entry[1]} {entry[2]} {entry[3]:.3f} {entry[4]:.3f} {entry[5]} {entry[6]} {entry[7]}\n")
    json.dump(summary, open(args.summary, "w"), indent=1)

    # Chain file of the level: chain 7 is longer by the chained spares
    lines = open(args.start_chains).read().splitlines()
    with open(args.chains, "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0] == "7":
                if int(words[2]) != len(chain7):
                    fail(f"chain 7 holds {len(chain7)} flops in the netlist, {words[2]} in {args.start_chains}")
                line = line.replace(f" {words[2]}  ", f" {len(final_chain)}  ", 1)
                if f" {len(final_chain)} " not in line:
                    fail(f"chain 7 length not rewritten in: {line}")
            out.write(line + "\n")


if __name__ == "__main__":
    main()
