#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py : netlist changes of the ECO on the start layout
# ==============================================================================

import argparse
import collections
import json
import math
import re
import sys

sys.setrecursionlimit(200000)

FILL_MASTER = re.compile(r"^(DECAPx\d+|FILLERxp5|FILLER)_ASAP7_75t_(L|R|SL)$")
FLOP_MASTER = re.compile(r"^(S?DFF\w*|SDFH\w*)_ASAP7_75t_(L|R|SL)$")
GATE_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
BUFFER_MASTER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(L|R|SL)$")
UNIT = 1000.0
ROW = 0.27
SITE = 0.054


def fail(message):
    print(f"ECO PLAN FAIL: {message}")
    sys.exit(1)


# ==============================================================================
# Library pins
# ==============================================================================
def read_lef_pins(paths):
    """Pin directions and sizes of every cell in the LEFs."""
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


def is_output(directions, master, pin):
    base = pin.split("[")[0]
    return directions.get(master, {}).get(base) == "OUTPUT"


# ==============================================================================
# Verilog netlist of the synthesis
# ==============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_list(tokens, widths):
    """Bit nets of a connection, most significant first."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            select = "".join(tokens[index + 2:close])
            if ":" in select:
                high, low = (int(x) for x in select.split(":"))
                step = -1 if high >= low else 1
                nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                nets.append(f"{name}[{select}]")
            index = close + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            nets.append(name)
        index += 1
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        widths = {}
        for statement in verilog_statements(path):
            head = statement[0]
            if head in ("input", "output", "wire", "inout"):
                width = None
                names = statement[1:-1]
                if names and names[0] == "[":
                    close = names.index("]")
                    high, low = int(names[1]), int(names[3])
                    width = (high, low)
                    names = names[close + 1:]
                for name in names:
                    if name == ",":
                        continue
                    name = plain(name)
                    if width:
                        widths[name] = width
                    if head in ("input", "output"):
                        bits = net_list([name], widths)
                        for bit in bits:
                            self.ports[bit] = head
                continue
            if head in ("module", "endmodule", "assign"):
                continue
            master = head
            name = plain(statement[1])
            pins = {}
            index = statement.index("(") + 1
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    cursor = start
                    while True:
                        token = statement[cursor]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        cursor += 1
                    nets = net_list(statement[start:cursor], widths)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    index = cursor + 1
                else:
                    index += 1
            self.insts[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(directions, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))


def is_boundary(master):
    return bool(FLOP_MASTER.match(master) or GATE_MASTER.match(master) or master.startswith("fakeram"))


def base_function(master):
    return re.sub(r"x\d+f?(p\d+)?_ASAP7_75t_(L|R|SL)$", "", master)


def clock_root(netlist, net):
    """Port and clock gate behind a clock net of the synthesized netlist."""
    gates = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, gates
        if driver[0] == "PORT":
            return driver[1], gates
        master, pins = netlist.insts[driver[0]]
        if GATE_MASTER.match(master):
            gates.append(driver[0])
            net = pins["CLK"]
        elif BUFFER_MASTER.match(master):
            net = pins["A"]
        else:
            return None, gates
    return None, gates


# ==============================================================================
# DEF of the start layout
# ==============================================================================
def def_name(name):
    """Instance name as the layout database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Layout:
    def __init__(self, path):
        self.insts = {}
        self.pins = {}
        self.net_pins = {}
        self.inst_nets = collections.defaultdict(dict)
        section = None
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    place = words.index("(") if "(" in words else None
                    x = y = 0
                    orient = "N"
                    if place:
                        x, y = int(words[place + 1]), int(words[place + 2])
                        orient = words[place + 4]
                    self.insts[words[1]] = [words[2], x, y, orient]
                elif section == "PINS" and words[0] == "-":
                    self.pins[words[1]] = words[words.index("NET") + 1]
                elif section == "NETS":
                    if words[0] == "-":
                        current = words[1]
                        self.net_pins[current] = []
                        rest = words[2:]
                    elif current is not None and words[0] == "(":
                        rest = words
                    else:
                        rest = []
                        if words[0].startswith("+"):
                            current = None if words[0] != "+" or len(words) < 2 else current
                    index = 0
                    while index + 3 < len(rest) + 1 and index < len(rest):
                        if rest[index] == "(" and current is not None:
                            owner, pin = rest[index + 1], rest[index + 2]
                            self.net_pins[current].append((owner, pin))
                            if owner != "PIN":
                                self.inst_nets[owner][pin] = current
                            index += 4
                        elif rest[index].startswith("+"):
                            current = None
                            break
                        else:
                            index += 1

    def center(self, name, sizes):
        master, x, y, _ = self.insts[name]
        width, height = sizes.get(master, (0.0, ROW))
        return x / UNIT + width / 2, y / UNIT + height / 2


# ==============================================================================
# Plan
# ==============================================================================
def main():
    global DIRECTIONS
    parser = argparse.ArgumentParser(description="Plan the ECO's netlist edits on the start layout.")
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released RTL")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--start-chains", required=True, help="chain report of the start layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--chains", required=True, help="chain report of the ECO layout")
    parser.add_argument("--summary", required=True, help="JSON summary of the plan")
    parser.add_argument("--window", type=float, default=5.0, help="half width of a fill window, um")
    parser.add_argument("--window-rows", type=int, default=4, help="rows above and below a target")
    parser.add_argument("--leaf-sinks", type=int, default=32, help="most sinks on a clock leaf")
    parser.add_argument("--leaf-new", type=int, default=4, help="most new loads on one clock leaf or scan-enable branch")
    args = parser.parse_args()

    DIRECTIONS, sizes = read_lef_pins(args.lefs)
    reference = Netlist(args.reference, DIRECTIONS)
    released = Netlist(args.released, DIRECTIONS)
    layout = Layout(args.start)
    print(f"reference {len(reference.insts)} cells, released {len(released.insts)} cells, "
          f"start layout {len(layout.insts)} instances")

    # ------------------------------------------------------------------------
    # New and changed registers
    # ------------------------------------------------------------------------
    def registers(netlist):
        return {name for name, (master, _) in netlist.insts.items() if FLOP_MASTER.match(master)}

    reference_flops = registers(reference)
    released_flops = registers(released)
    lost = sorted(released_flops - reference_flops)
    if lost:
        fail(f"registers of the released netlist missing from the reference: {lost[:5]}")
    new_flops = sorted(reference_flops - released_flops)

    # Synthesis restructures logic well away from a change, so the changed
    # registers are those that the patch names. The proofs of the final
    # netlist against the reference netlist and the patched RTL fail if the
    # list misses one.
    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [re.compile(re.escape(p).replace("\\*", ".*") + "$") for p in patterns if p]
    changed_flops = sorted(name for name in reference_flops & released_flops
                           if any(p.match(name) for p in patterns))
    for pattern in patterns:
        if not any(pattern.match(name) for name in changed_flops):
            fail(f"changed register {pattern.pattern} matches no register of both netlists")
    for name in changed_flops:
        if clock_root(reference, reference.insts[name][1]["CLK"]) != \
           clock_root(released, released.insts[name][1]["CLK"]):
            fail(f"{name} changes its clock")
    for name, (master, pins) in reference.insts.items():
        if (GATE_MASTER.match(master) or master.startswith("fakeram")) and name not in released.insts:
            fail(f"new clock gate or macro {name}")
    print(f"new registers {len(new_flops)}, changed registers {len(changed_flops)}")
    for name in changed_flops:
        print(f"  changed {name}")

    # ------------------------------------------------------------------------
    # Cones, cut at registers, macros and ports
    # ------------------------------------------------------------------------
    targets = new_flops + changed_flops
    cone = set()
    leaves = set()
    stack = [reference.insts[name][1]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = reference.driver.get(net)
        if driver is None:
            fail(f"undriven net {net} in a cone")
        if driver[0] == "PORT" or is_boundary(reference.insts[driver[0]][0]):
            leaves.add(net)
            continue
        cone.add(driver[0])
        master, pins = reference.insts[driver[0]]
        for pin, input_net in pins.items():
            if not is_output(DIRECTIONS, master, pin):
                stack.append(input_net)
    print(f"cone cells {len(cone)}, cut points {len(leaves)}")

    # ------------------------------------------------------------------------
    # Cut points on the start layout
    # ------------------------------------------------------------------------
    new_names = set(new_flops)
    net_map = {}
    for net in sorted(leaves):
        driver = reference.driver[net]
        if driver[0] == "PORT":
            start_net = layout.pins.get(driver[1])
            if start_net is None:
                fail(f"port {driver[1]} not in the start layout")
            # Inputs enter through a port buffer, whose output is the tap
            loads = [p for p in layout.net_pins[start_net] if p[0] != "PIN"]
            if len(loads) == 1 and BUFFER_MASTER.match(layout.insts[loads[0][0]][0]):
                start_net = layout.inst_nets[loads[0][0]]["Y"]
            net_map[net] = ("start", start_net)
        elif driver[0] in new_names:
            net_map[net] = ("new", None)
        else:
            inst = def_name(driver[0])
            if inst not in layout.insts:
                fail(f"cut point {driver[0]} not in the start layout")
            start_net = layout.inst_nets[inst].get(driver[1])
            if start_net is None:
                fail(f"{driver[0]}/{driver[1]} unconnected in the start layout")
            net_map[net] = ("start", start_net)

    new_net_names = {}

    def start_or_new(net):
        kind, start_net = net_map.get(net, ("new", None))
        if kind == "start":
            return start_net
        if net not in new_net_names:
            new_net_names[net] = f"eco_net_{len(new_net_names)}"
        return new_net_names[net]

    # ------------------------------------------------------------------------
    # Start gates that only the old cones use
    # ------------------------------------------------------------------------
    load_count = {net: len(pins) for net, pins in layout.net_pins.items()}
    driver_of = {}
    for net, pins in layout.net_pins.items():
        for owner, pin in pins:
            if owner != "PIN" and is_output(DIRECTIONS, layout.insts[owner][0], pin):
                driver_of[net] = owner
                load_count[net] -= 1
            elif owner == "PIN":
                load_count[net] += 100
    removed = []
    detached = []
    queue = []
    for name in changed_flops:
        inst = def_name(name)
        net = layout.inst_nets[inst]["D"]
        detached.append((inst, "D", net))
        load_count[net] -= 1
        queue.append(net)
    tap_nets = {start_net for kind, start_net in net_map.values() if kind == "start"}
    while queue:
        net = queue.pop()
        if load_count.get(net, 1) > 0 or net in tap_nets:
            continue
        owner = driver_of.get(net)
        if owner is None or owner in removed:
            continue
        master = layout.insts[owner][0]
        if is_boundary(master) or master.startswith("TAP") or FILL_MASTER.match(master):
            continue
        removed.append(owner)
        for pin, input_net in layout.inst_nets[owner].items():
            if not is_output(DIRECTIONS, master, pin):
                load_count[input_net] -= 1
                queue.append(input_net)
    print(f"start gates removed {len(removed)}")

    # ------------------------------------------------------------------------
    # Clock leaves and chains of the start layout
    # ------------------------------------------------------------------------
    start_flops = [name for name, item in layout.insts.items() if FLOP_MASTER.match(item[0])]

    def start_clock(net):
        gates = []
        for _ in range(64):
            owner = driver_of.get(net)
            if owner is None:
                ports = [pin for o, pin in layout.net_pins.get(net, []) if o == "PIN"]
                return (ports[0] if ports else None), gates
            master = layout.insts[owner][0]
            if GATE_MASTER.match(master):
                gates.append(owner)
                net = layout.inst_nets[owner]["CLK"]
            elif BUFFER_MASTER.match(master) or master.startswith("INV"):
                net = layout.inst_nets[owner]["A"]
            else:
                return None, gates
        return None, gates

    leaf_of = {}
    for flop in start_flops:
        net = layout.inst_nets[flop]["CLK"]
        if net not in leaf_of:
            leaf_of[net] = start_clock(net)
    leaf_sinks = {net: sum(1 for o, p in layout.net_pins[net] if o != "PIN" and p == "CLK") for net in leaf_of}

    successor = {}
    predecessor = {}
    for flop in start_flops:
        net = layout.inst_nets[flop].get("SI")
        for _ in range(16):
            owner = driver_of.get(net)
            if owner is None:
                break
            master = layout.insts[owner][0]
            if FLOP_MASTER.match(master):
                successor[owner] = flop
                predecessor[flop] = owner
                break
            net = layout.inst_nets[owner]["A"]
    chain_lines = [line.rstrip("\n") for line in open(args.start_chains)]
    chain_of = {}
    chain_first = {}
    for line in chain_lines[1:]:
        words = line.split()
        chain_first[int(words[0])] = words[3]
    for chain, first in chain_first.items():
        flop = first
        while flop is not None:
            chain_of[flop] = chain
            flop = successor.get(flop)

    # ------------------------------------------------------------------------
    # Places of the new cells
    # ------------------------------------------------------------------------
    position = {}
    anchors = collections.defaultdict(list)
    new_cells = sorted(cone) + new_flops
    cell_nets = {}
    for cell in new_cells:
        master, pins = reference.insts[cell]
        cell_nets[cell] = {pin: net for pin, net in pins.items() if pin != "CLK"}
    for cell in new_cells:
        for pin, net in cell_nets[cell].items():
            kind, start_net = net_map.get(net, ("new", None))
            if kind == "start":
                for owner, _ in layout.net_pins[start_net][:8]:
                    if owner != "PIN" and owner not in removed:
                        anchors[cell].append(layout.center(owner, sizes))
    for name in changed_flops:
        anchors_net = reference.insts[name][1]["D"]
        for cell in new_cells:
            if anchors_net in cell_nets[cell].values():
                anchors[cell].append(layout.center(def_name(name), sizes))
    neighbours = collections.defaultdict(set)
    by_net = collections.defaultdict(list)
    for cell in new_cells:
        for net in cell_nets[cell].values():
            if net_map.get(net, ("new",))[0] == "new":
                by_net[net].append(cell)
    for cells in by_net.values():
        for cell in cells:
            neighbours[cell].update(c for c in cells if c != cell)
    all_points = [p for points in anchors.values() for p in points]
    if not all_points:
        fail("no cut point of the cones lies in the start layout")
    middle = (sum(p[0] for p in all_points) / len(all_points), sum(p[1] for p in all_points) / len(all_points))
    for cell in new_cells:
        points = anchors[cell]
        position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    for _ in range(50):
        for cell in new_cells:
            points = list(anchors[cell]) + [position[c] for c in neighbours[cell]]
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points),
                                  sum(p[1] for p in points) / len(points))

    # A place inside a macro has no rows: move it just past the nearest edge
    blocked = []
    for name, (master, x, y, orient) in layout.insts.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append((x / UNIT - 1.0, y / UNIT - 1.0, x / UNIT + width + 1.0, y / UNIT + height + 1.0))
    for cell in new_cells:
        x, y = position[cell]
        for left, bottom, right, top in blocked:
            if left < x < right and bottom < y < top:
                x, y = min(((left, y), (right, y), (x, bottom), (x, top)),
                           key=lambda p: abs(p[0] - x) + abs(p[1] - y))
        position[cell] = (x, y)

    # Each cell goes to the nearest fill cell, where the window frees sites
    buckets = collections.defaultdict(list)
    for name, (master, x, y, _) in layout.insts.items():
        if FILL_MASTER.match(master) and master.startswith("DECAPx"):
            width, height = sizes[master]
            buckets[(int(x / UNIT // 10), int(y / UNIT // 10))].append((x / UNIT + width / 2, y / UNIT + height / 2))
    for cell in new_cells:
        x, y = position[cell]
        column, row = int(x // 10), int(y // 10)
        best = None
        for ring in range(0, 30):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for fx, fy in buckets.get((column + dx, row + dy), ()):
                        distance = abs(fx - x) + abs(fy - y)
                        if best is None or distance < best[0]:
                            best = (distance, fx, fy)
            if best is not None and best[0] < ring * 10:
                break
        if best is None:
            fail(f"no fill cell near {cell}")
        position[cell] = (best[1], best[2])

    # ------------------------------------------------------------------------
    # Clock leaf, scan enable and chain place of each new flop
    # ------------------------------------------------------------------------
    flop_clock = {}
    taken = collections.Counter()
    for flop in new_flops:
        port, gates = clock_root(reference, reference.insts[flop][1]["CLK"])
        if port is None or gates:
            fail(f"{flop} is clocked through {gates or 'no port'} in the reference netlist")
        x, y = position[flop]
        best = None
        for net, (root, start_gates) in leaf_of.items():
            if root != port or start_gates:
                continue
            if leaf_sinks[net] + taken[net] + 1 > args.leaf_sinks or taken[net] + 1 > args.leaf_new:
                continue
            driver = driver_of[net]
            dx, dy = layout.center(driver, sizes)
            distance = abs(dx - x) + abs(dy - y)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            fail(f"no ungated leaf of {port} with room for {flop}")
        taken[best[1]] += 1
        flop_clock[flop] = best[1]
        root, start_gates = start_clock(best[1])
        if root != port or start_gates:
            fail(f"{flop} would take {best[1]}, which is not ungated {port}")

    chain_inserts = []
    chain_lengths = collections.Counter()
    for port, chains in (("clk", range(0, 7)), ("pclk", range(7, 8))):
        group = [f for f in new_flops if clock_root(reference, reference.insts[f][1]["CLK"])[0] == port]
        if not group:
            continue
        # Synchronizer stages go in pairs, the first stage ahead of its second
        units = []
        paired = set()
        for flop in group:
            if "stage1_q" in flop:
                second = flop.replace("stage1_q", "stage2_q")
                if second not in group:
                    fail(f"{flop} has no second stage among the new flops")
                units.append([flop, second])
                paired.update([flop, second])
        units += [[flop] for flop in group if flop not in paired]
        centre = (sum(position[f][0] for f in group) / len(group), sum(position[f][1] for f in group) / len(group))
        best = None
        for flop in start_flops:
            if chain_of.get(flop) not in chains or flop not in successor:
                continue
            # Never between a synchronizer's stages
            if "stage1_q" in flop:
                continue
            if layout.inst_nets[flop]["CLK"] not in leaf_of or leaf_of[layout.inst_nets[flop]["CLK"]][0] != port:
                continue
            fx, fy = layout.center(flop, sizes)
            distance = abs(fx - centre[0]) + abs(fy - centre[1])
            if best is None or distance < best[0]:
                best = (distance, flop)
        if best is None:
            fail(f"no chain flop of {port} to insert after")
        after = best[1]
        order = []
        here = layout.center(after, sizes)
        remaining = list(units)
        while remaining:
            remaining.sort(key=lambda u: abs(position[u[0]][0] - here[0]) + abs(position[u[0]][1] - here[1]))
            unit = remaining.pop(0)
            order += unit
            here = position[unit[-1]]
        follower = successor[after]
        chain_inserts.append((after, follower, layout.inst_nets[follower]["SI"], order))
        chain_lengths[chain_of[after]] += len(order)

    # ------------------------------------------------------------------------
    # Fill windows
    # ------------------------------------------------------------------------
    windows = []
    for cell in new_cells:
        x, y = position[cell]
        row = math.floor(y / ROW)
        windows.append((x - args.window, (row - args.window_rows) * ROW,
                        x + args.window, (row + args.window_rows + 1) * ROW))
    fill_removed = []
    for name, (master, x, y, _) in layout.insts.items():
        if not FILL_MASTER.match(master):
            continue
        width, height = sizes[master]
        left, bottom = x / UNIT, y / UNIT
        for wl, wb, wr, wt in windows:
            if left < wr and left + width > wl and bottom < wt and bottom + height > wb:
                fill_removed.append(name)
                break
    freed = sum(sizes[layout.insts[n][0]][0] * sizes[layout.insts[n][0]][1] for n in fill_removed)
    needed = 0.0
    for cell in new_cells:
        master = reference.insts[cell][0]
        if FLOP_MASTER.match(master):
            master = re.sub(r"^DFFHQN", "SDFH", master)
        needed += sizes[master][0] * sizes[master][1]
    print(f"fill removed {len(fill_removed)} cells, {freed:.1f} um2 for {needed:.1f} um2 of new cells")
    if freed < 2 * needed:
        fail("the fill windows free less than twice the new cells' area")

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    def tcl(text):
        return "{" + text + "}"

    lines = ["# Generated by eco/kpn_c5_eco1/eco_plan.py; edits of the ECO on the start layout", ""]
    lines.append("# Fill taken out of the windows")
    for name in fill_removed:
        lines.append(f"eco_remove {tcl(name)}")
    lines.append("")
    lines.append("# Old cones")
    for inst, pin, net in detached:
        lines.append(f"eco_disconnect {tcl(inst)} {pin}")
    for name in removed:
        lines.append(f"eco_remove {tcl(name)}")
    lines.append("")
    lines.append("# New cells")
    for index, cell in enumerate(new_cells):
        master, pins = reference.insts[cell]
        is_flop = FLOP_MASTER.match(master)
        name = def_name(cell) if is_flop else f"eco_cell_{index}"
        if is_flop:
            size, vt = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", master).groups()
            master = f"SDFHx{size}_ASAP7_75t_{vt}"
        x, y = position[cell]
        lines.append(f"eco_create {tcl(name)} {master} {x:.3f} {y:.3f}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and is_flop:
                lines.append(f"eco_connect {tcl(name)} CLK {tcl(flop_clock[cell])}")
                continue
            target = start_or_new(net)
            lines.append(f"eco_connect {tcl(name)} {pin} {tcl(target)}")
    lines.append("")
    lines.append("# Changed registers take their new cones")
    for name in changed_flops:
        net = reference.insts[name][1]["D"]
        lines.append(f"eco_connect {tcl(def_name(name))} D {tcl(start_or_new(net))}")
    lines.append("")
    lines.append("# Scan")
    # Each new flop takes the scan enable of a start flop nearby, at most four
    # new loads on one branch of the enable's buffer tree
    enable_taken = collections.Counter()
    enable_sites = [(layout.center(f, sizes), layout.inst_nets[f]["SE"]) for f in start_flops
                    if layout.inst_nets[f].get("SE")]
    for after, follower, follower_net, order in chain_inserts:
        previous = follower_net
        for flop in order:
            x, y = position[flop]
            choices = sorted(enable_sites, key=lambda site: abs(site[0][0] - x) + abs(site[0][1] - y))
            scan_enable = next(net for _, net in choices if enable_taken[net] < args.leaf_new)
            enable_taken[scan_enable] += 1
            lines.append(f"eco_connect {tcl(def_name(flop))} SE {tcl(scan_enable)}")
            lines.append(f"eco_connect {tcl(def_name(flop))} SI {tcl(previous)}")
            previous = start_or_new(reference.insts[flop][1]["QN"])
        lines.append(f"eco_disconnect {tcl(follower)} SI")
        lines.append(f"eco_connect {tcl(follower)} SI {tcl(previous)}")
    lines.append("")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    # Chain report with the new lengths
    with open(args.chains, "w") as handle:
        handle.write(chain_lines[0] + "\n")
        for line in chain_lines[1:]:
            words = line.split()
            length = int(words[2]) + chain_lengths[int(words[0])]
            handle.write(re.sub(r"(?<= )" + words[2] + r"(?= )", f"{length:>{len(words[2])}}", line, count=1) + "\n")

    summary = {
        "new_registers": new_flops,
        "changed_registers": changed_flops,
        "cone_cells": len(cone),
        "new_cells": len(new_cells),
        "removed_gates": removed,
        "fill_removed": fill_removed,
        "clock_leaves": flop_clock,
        "chain_inserts": [{"after": a, "before": f, "order": o} for a, f, _, o in chain_inserts],
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print("ECO PLAN PASS")


if __name__ == "__main__":
    main()
