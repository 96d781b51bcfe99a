#!/usr/bin/env python3
# ==============================================================================
# spare_report.py : spare clusters, reach and connections of a layout
# ==============================================================================
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

# Cluster mix: kind, cell, count, inputs, output
KINDS = {
    "dff":   ("SDFHx1_ASAP7_75t_R",  2, ("CLK", "D", "SE", "SI"), "QN"),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2, ("A", "B"), "Y"),
    "nor2":  ("NOR2x1_ASAP7_75t_R",  2, ("A", "B"), "Y"),
    "inv":   ("INVx2_ASAP7_75t_R",   2, ("A",), "Y"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1, ("A1", "A2", "B1", "B2"), "Y"),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1, ("A1", "A2", "B1", "B2"), "Y"),
    "xor2":  ("XOR2x1_ASAP7_75t_R",  1, ("A", "B"), "Y"),
    "buf":   ("BUFx4_ASAP7_75t_R",   1, ("A",), "Y"),
}
TIE_CELL = "TIELOx1_ASAP7_75t_R"
TIE_PIN = "L"
SPARE_NAME = re.compile(r"^spare_c(\d{2})_(" + "|".join(KINDS) + r")_(\d+)$")
TIE_NAME = re.compile(r"^spare_c(\d{2})_tie$")
TIE_NET = re.compile(r"^spare_c\d{2}_tie_lo$")
LIST_HEADER = ["cluster", "instance", "cell", "x_um", "y_um", "orientation", "clock", "chain"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

KIT_LEFS = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEFS = [f"lef/{name}.lef" for name in ("fakeram_256x128", "fakeram7_256x256", "fakeram_256x64")]
LIBERTY = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
RC_FILE = "setRC.tcl"

DRIVER_CELL = "NAND2x1_ASAP7_75t_R"
WIRE_LAYER = "M2"
INPUT_SLEW_PS = 40.0
REACH_LIMIT_UM = 20.0
PERCENTILE = 95
PCLK_CHAIN = 7
PCLK_PORT = "pclk"
SCAN_ENABLE_PORT = "scan_en"

REGISTER = re.compile(r"^(SDF|DFF)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
SCAN_FLOP = re.compile(r"^SDF")


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_text(pin):
    instance, name = pin
    return f"port {name}" if instance == "PIN" else f"{instance} {name}"


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"missing LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        masters[name]["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def check_kit_pins(masters):
    wanted = {cell: (set(inputs), {output}) for cell, _, inputs, output in KINDS.values()}
    wanted[TIE_CELL] = (set(), {TIE_PIN})
    for cell, (inputs, outputs) in wanted.items():
        master = masters.get(cell)
        if master is None or master["size"] is None:
            raise ReadError(f"kit LEF lacks {cell}")
        if master["inputs"] != inputs or master["outputs"] != outputs:
            raise ReadError(f"{cell} pins in the kit LEF ({sorted(master['inputs'])} in, "
                            f"{sorted(master['outputs'])} out) differ from the spare convention")


def table_lookup(table, slew, load):
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        low, high = axis[index], axis[index + 1]
        return index, (value - low) / (high - low)

    row, u = bracket(table["index_1"], slew)
    column, v = bracket(table["index_2"], load)
    values = table["values"]
    return ((1 - u) * (1 - v) * values[row][column] + u * (1 - v) * values[row + 1][column]
            + (1 - u) * v * values[row][column + 1] + u * v * values[row + 1][column + 1])


def read_liberty(path, cell):
    if not os.path.isfile(path):
        raise ReadError(f"missing Liberty {path}")
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text, re.M)
    if not start:
        raise ReadError(f"{path} lacks {cell}")
    depth, position = 1, start.end()
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    body = text[start.end():position]

    capacitance = {}
    arcs = []
    pin = None
    for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)|(?<!\w)capacitance\s*:\s*([-\d.eE+]+)|"
                             r"(cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{(.*?)\}", body, re.S):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            capacitance[pin] = float(match.group(2))
        else:
            group = match.group(4)
            axes = [re.search(rf"{axis}\s*\(\s*\"([^\"]*)\"", group) for axis in ("index_1", "index_2")]
            values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
            if not all(axes) or not values:
                raise ReadError(f"{path}: {cell} {match.group(3)} table not understood")
            rows = re.findall(r"\"([^\"]*)\"", values.group(1))
            arcs.append({
                "index_1": [float(value) for value in axes[0].group(1).split(",")],
                "index_2": [float(value) for value in axes[1].group(1).split(",")],
                "values": [[float(value) for value in row.split(",")] for row in rows],
            })
    if not arcs or not capacitance:
        raise ReadError(f"{path}: no delay tables or pin capacitance for {cell}")
    return arcs, capacitance


def read_rc(path, layer):
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                             line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ReadError(f"{path} gives no resistance and capacitance for {layer}")


class WireModel:
    def __init__(self, arcs, capacitance, resistance_per_um, capacitance_per_um):
        self.arcs = arcs
        self.input_capacitance = max(capacitance.values())
        self.resistance = resistance_per_um
        self.capacitance = capacitance_per_um

    def delay(self, length):
        wire = self.capacitance * length
        load = wire + self.input_capacitance
        cell = max(table_lookup(arc, INPUT_SLEW_PS, load) for arc in self.arcs)
        elmore = self.resistance * length * (wire / 2 + self.input_capacitance)
        return cell + elmore


# ------------------------------------------------------------------------------
# Layout database
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.scale = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path, with_nets=True):
    if not os.path.isfile(path):
        raise ReadError(f"missing DEF {path}")
    layout = Layout()
    section = None
    statement = ""
    net = None
    in_connections = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.scale = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS ") and with_nets:
                    section = "nets"
                continue

            # Components
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    if not with_nets:
                        break
                    section = None
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise ReadError(f"{path}: component not understood: {' '.join(words[:6])}")
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                layout.components[unescape(words[1])] = (words[2], place)
                continue

            # Nets and their pins
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = unescape(words[1])
                layout.nets[net] = []
                stripped = words[2] if len(words) > 2 else ""
                in_connections = True
            if in_connections:
                head = stripped
                for stop in ("+", ";"):
                    if stop in head:
                        head = head[:head.index(stop)]
                        in_connections = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    key = (unescape(instance), unescape(pin))
                    layout.nets[net].append(key)
                    layout.pin_net[key] = net
    if layout.scale is None or not layout.components:
        raise ReadError(f"{path}: no UNITS or COMPONENTS section")
    if with_nets and not layout.nets:
        raise ReadError(f"{path}: no NETS section")
    return layout


def centre(layout, masters, name):
    master, place = layout.components[name]
    width, height = masters[master]["size"]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.scale + width / 2, y / layout.scale + height / 2


# ------------------------------------------------------------------------------
# Netlist connections
# ------------------------------------------------------------------------------
class Connections:
    """Pins of each net, from the netlist, with ports as ("PIN", name)."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.members = defaultdict(set)
        for net, pins in list(netlist.loads.items()) + list(netlist.drivers.items()):
            self.members[net].update(pins)
        for port in netlist.inputs | netlist.outputs:
            self.members[netlist.root(port)].add(("PIN", port))

    def net(self, instance, pin):
        net = self.netlist.pins.get(instance, {}).get(pin)
        return self.netlist.root(net) if net is not None else None

    def others(self, instance, pin):
        net = self.net(instance, pin)
        if net is None:
            return None, set()
        return net, self.members[net] - {(instance, pin)}


def def_others(layout, instance, pin):
    net = layout.pin_net.get((instance, pin))
    if net is None:
        return None, set()
    return net, set(layout.nets[net]) - {(instance, pin)}


def read_netlist(netlist_path, masters, top):
    if not os.path.isfile(netlist_path):
        raise ReadError(f"missing netlist {netlist_path}")
    outputs = {name: master["outputs"] for name, master in masters.items()}
    try:
        netlist = scan_chains.read_netlist(netlist_path, top, outputs)
    except scan_chains.ChainError as error:
        raise ReadError(f"{netlist_path}: {error}")
    return Connections(netlist)


# ------------------------------------------------------------------------------
# Spare list and used list
# ------------------------------------------------------------------------------
def read_spare_list(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing spare list {path}")
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if header is None:
                if words != LIST_HEADER:
                    raise ReadError(f"{path}:{number}: header is not '{' '.join(LIST_HEADER)}'")
                header = words
                continue
            if len(words) != len(LIST_HEADER):
                raise ReadError(f"{path}:{number}: unparsed line: {line.strip()}")
            cluster, instance, cell, x, y, orientation, clock, chain = words
            spare = SPARE_NAME.match(instance)
            tie = TIE_NAME.match(instance)
            cluster_number = re.fullmatch(r"c?(\d+)", cluster)
            chain_match = re.fullmatch(rf"{PCLK_CHAIN}:(\d+)", chain)
            try:
                x_um, y_um = float(x), float(y)
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed place: {line.strip()}")
            if not (spare or tie) or not cluster_number or orientation not in ORIENTATIONS:
                raise ReadError(f"{path}:{number}: unparsed line: {line.strip()}")
            if chain != "-" and not chain_match:
                raise ReadError(f"{path}:{number}: unparsed chain '{chain}'")
            name_cluster = int((spare or tie).group(1))
            if int(cluster_number.group(1)) != name_cluster:
                raise ReadError(f"{path}:{number}: cluster {cluster} does not match {instance}")
            kind = spare.group(2) if spare else "tie"
            if kind != "dff" and (chain != "-" or clock not in ("-", "tied")):
                raise ReadError(f"{path}:{number}: clock or chain given for a {kind} cell")
            if kind == "dff" and (clock == "tied") != (chain == "-"):
                raise ReadError(f"{path}:{number}: a spare flop is chained exactly when its clock is not tied")
            rows.append({
                "line": number, "cluster": name_cluster, "instance": instance, "kind": kind,
                "index": int(spare.group(3)) if spare else 0, "cell": cell, "x": x_um, "y": y_um,
                "orientation": orientation, "clock": clock if kind == "dff" else "-",
                "position": int(chain_match.group(1)) if chain_match else None,
            })
    if header is None or not rows:
        raise ReadError(f"{path}: no header or no cells")
    return rows


def read_used(path, spares):
    if not os.path.isfile(path):
        raise ReadError(f"missing used-spare list {path}")
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 1 or words[0] not in spares or spares[words[0]]["kind"] == "tie":
                raise ReadError(f"{path}:{number}: not a spare of the list: {line.strip()}")
            if words[0] in used:
                raise ReadError(f"{path}:{number}: {words[0]} is given twice")
            used.append(words[0])
    return set(used)


# ------------------------------------------------------------------------------
# Cluster membership and places
# ------------------------------------------------------------------------------
def check_membership(rows, layout, netlist, failures):
    by_name = {}
    clusters = defaultdict(list)
    for row in rows:
        if row["instance"] in by_name:
            failures.append(f"{row['instance']}: doubled in the list (lines {by_name[row['instance']]['line']} "
                            f"and {row['line']})")
            continue
        by_name[row["instance"]] = row
        clusters[row["cluster"]].append(row)

    for cluster, members in sorted(clusters.items()):
        counts = defaultdict(list)
        for row in members:
            counts[row["kind"]].append(row["index"])
        wanted = {kind: count for kind, (_, count, _, _) in KINDS.items()}
        wanted["tie"] = 1
        for kind, count in wanted.items():
            have = sorted(counts.get(kind, []))
            if have != list(range(count)):
                failures.append(f"cluster c{cluster:02d}: {kind} cells {have or 'none'}, expected "
                                f"{list(range(count))} (missing or doubled cluster cell)")

    for name, row in by_name.items():
        expected = KINDS[row["kind"]][0] if row["kind"] != "tie" else TIE_CELL
        if row["cell"] != expected:
            failures.append(f"{name}: listed as {row['cell']}, the {row['kind']} spare is {expected}")
        if name not in layout.components:
            raise ReadError(f"{name} of the spare list is not in the DEF")
        if name not in netlist.cells:
            raise ReadError(f"{name} of the spare list is not in the netlist")
        master, place = layout.components[name]
        if master != row["cell"] or netlist.cells[name] != row["cell"]:
            failures.append(f"{name}: DEF {master}, netlist {netlist.cells[name]}, list {row['cell']}")
        if place is None:
            failures.append(f"{name}: not placed in the DEF")
            continue
        x, y = place[0] / layout.scale, place[1] / layout.scale
        if abs(x - row["x"]) > 0.0005 or abs(y - row["y"]) > 0.0005 or place[2] != row["orientation"]:
            failures.append(f"{name}: DEF place ({x:.3f}, {y:.3f}) {place[2]}, list ({row['x']:.3f}, "
                            f"{row['y']:.3f}) {row['orientation']}")

    listed = set(by_name)
    for name in layout.components:
        if name.startswith("spare_") and name not in listed:
            failures.append(f"{name}: spare cell in the DEF but not in the list")
    return by_name, clusters


def check_unmoved(by_name, layout, start_layout, failures):
    for name in sorted(by_name):
        now = layout.components.get(name)
        before = start_layout.components.get(name)
        if before is None:
            raise ReadError(f"{name} of the spare list is not in the start DEF")
        if now != before:
            failures.append(f"{name}: {describe(start_layout, before)} at the spare level, "
                            f"{describe(layout, now)} now")


def describe(layout, component):
    master, place = component
    if place is None:
        return f"{master} unplaced"
    return f"{master} at ({place[0] / layout.scale:.3f}, {place[1] / layout.scale:.3f}) {place[2]}"


# ------------------------------------------------------------------------------
# Reach of the clusters
# ------------------------------------------------------------------------------
def cluster_corners(points):
    """Smallest s*x + t*y over the cells, for the four sign pairs."""
    return [min(s * x + t * y for x, y in points) for s, t in ((1, 1), (1, -1), (-1, 1), (-1, -1))]


def whole_cluster_distance(point, corners_list):
    # The Manhattan distance to the farthest cell of a cluster is the largest of
    # s*x + t*y - min(s*xi + t*yi) over the four sign pairs. Four subtractions
    # per cluster keep the pass over every logic cell within seconds.
    x, y = point
    plus, minus = x + y, x - y
    best = None
    for a, b, c, d in corners_list:
        far = max(plus - a, minus - b, -minus - c, -plus - d)
        if best is None or far < best:
            best = far
    return best


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, -(-share * len(ordered) // 100))
    return ordered[int(rank) - 1]


def reach(layout, masters, clusters):
    corners_list = []
    sites = {}
    for cluster, members in sorted(clusters.items()):
        points = [centre(layout, masters, row["instance"]) for row in members
                  if layout.components[row["instance"]][1] is not None]
        if not points:
            continue
        sites[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        corners_list.append(cluster_corners(points))
    if not corners_list:
        raise ReadError("no placed spare cluster")

    registers = defaultdict(list)
    logic = []
    for name, (master, place) in layout.components.items():
        if place is None or name.startswith("spare_"):
            continue
        if master not in masters:
            raise ReadError(f"no LEF macro for {master} ({name})")
        if masters[master]["class"] != "CORE" or NOT_LOGIC.match(master):
            continue
        distance = whole_cluster_distance(centre(layout, masters, name), corners_list)
        logic.append((distance, name))
        if REGISTER.match(master):
            unit = name.split(".", 1)[0] if "." in name else "(top)"
            registers[unit].append(distance)
    return sites, registers, logic


# ------------------------------------------------------------------------------
# Connections of the spare level
# ------------------------------------------------------------------------------
def check_start_rules(by_name, connections, failures):
    netlist = connections.netlist
    scan_enable = scan_chains.carriers(netlist, SCAN_ENABLE_PORT)

    def through_buffers(cell):
        return "A" if scan_chains.BUFFER.match(cell) else None

    for name, row in sorted(by_name.items()):
        tie_net = f"spare_c{row['cluster']:02d}_tie_lo"
        if row["kind"] == "tie":
            net, others = connections.others(name, TIE_PIN)
            if net != tie_net:
                failures.append(f"{name} {TIE_PIN}: on net {net or '(open)'}, not {tie_net}")
                continue
            drivers = netlist.drivers.get(net, [])
            if drivers != [(name, TIE_PIN)]:
                failures.append(f"{name} {TIE_PIN}: net {net} has drivers "
                                f"{', '.join(pin_text(pin) for pin in drivers)}")
            for other in sorted(others):
                owner = by_name.get(other[0])
                if (not owner or owner["kind"] == "tie" or owner["cluster"] != row["cluster"]
                        or other[1] not in KINDS[owner["kind"]][2]):
                    failures.append(f"{name} {TIE_PIN}: tie net {net} reaches {pin_text(other)}, "
                                    f"not a spare input of cluster c{row['cluster']:02d}")
            continue

        _, _, inputs, output = KINDS[row["kind"]]
        chained = row["position"] is not None
        for pin in inputs:
            net = connections.net(name, pin)
            if chained and pin == "CLK":
                port, inversions = scan_chains.source_of(netlist, net, through_buffers) if net else (None, 0)
                if net != row["clock"] or port != PCLK_PORT or inversions:
                    failures.append(f"{name} CLK: on net {net or '(open)'}, expected the pclk leaf {row['clock']} "
                                    f"reaching {PCLK_PORT} through buffers alone")
            elif chained and pin == "SE":
                if net is None or net not in scan_enable:
                    failures.append(f"{name} SE: on net {net or '(open)'}, which {SCAN_ENABLE_PORT} does not reach")
            elif chained and pin == "SI":
                if net is None or TIE_NET.match(net):
                    failures.append(f"{name} SI: on net {net or '(open)'}, not a scan net of chain {PCLK_CHAIN}")
            elif net is None:
                failures.append(f"{name} {pin}: open, not on the tie net {tie_net}")
            elif net != tie_net:
                failures.append(f"{name} {pin}: on net {net}, not on the tie net {tie_net}")

        net, others = connections.others(name, output)
        if chained:
            loads = [pin for pin in others if pin[0] != "PIN" and pin[1] == "SI"
                     and SCAN_FLOP.match(netlist.cells.get(pin[0], ""))]
            if len(others) != 1 or len(loads) != 1:
                listed = ", ".join(pin_text(pin) for pin in sorted(others)) or "nothing"
                failures.append(f"{name} {output}: net {net or '(open)'} drives {listed}, "
                                f"expected the SI of the next scan flop alone")
        elif others:
            listed = ", ".join(pin_text(pin) for pin in sorted(others)[:4])
            failures.append(f"{name} {output}: net {net} drives {listed}"
                            f"{' and more' if len(others) > 4 else ''}, expected no load")


def check_chain_positions(by_name, connections, failures):
    chained = {name: row["position"] for name, row in by_name.items() if row["position"] is not None}
    if not chained:
        return
    netlist = connections.netlist
    netlist.scan_mode_nets = scan_chains.carriers(netlist, "scan_mode")
    netlist.scan_outputs = {netlist.root(port): port for port in netlist.outputs if port.startswith("scan_out[")}
    try:
        flops, _ = scan_chains.trace_chain(netlist, PCLK_CHAIN, lambda flop: PCLK_PORT, {})
    except scan_chains.ChainError as error:
        failures.append(f"chain {PCLK_CHAIN} trace: {error}")
        return
    position = {flop: index for index, flop in enumerate(flops)}
    for name, listed in sorted(chained.items()):
        if name not in position:
            failures.append(f"{name} SI: not on chain {PCLK_CHAIN}, listed at {PCLK_CHAIN}:{listed}")
        elif position[name] != listed:
            failures.append(f"{name} SI: at {PCLK_CHAIN}:{position[name]} of the traced chain, "
                            f"listed at {PCLK_CHAIN}:{listed}")


def check_views_agree(by_name, layout, connections, masters, failures):
    reported = set()
    for name in sorted(by_name):
        master = masters[layout.components[name][0]]
        for pin in sorted(master["inputs"] | master["outputs"]):
            net, others = connections.others(name, pin)
            def_net, def_pins = def_others(layout, name, pin)
            if net != def_net and (others or def_pins):
                failures.append(f"{name} {pin}: on net {net or '(open)'} in the netlist, "
                                f"{def_net or '(open)'} in the DEF")
            elif others != def_pins and net not in reported:
                reported.add(net)
                extra = sorted(def_pins ^ others)[:3]
                failures.append(f"{name} {pin}: net {net} holds other pins in the netlist than in the DEF, "
                                f"for example {', '.join(pin_text(item) for item in extra)}")


# ------------------------------------------------------------------------------
# Connections after a metal-only change
# ------------------------------------------------------------------------------
def check_against_start(by_name, used, connections, start, masters, layout, notes, failures):
    # Pins of the unused spares and ties are judged by net: each net of the
    # spare level must come through with the same pins, whatever it is now
    # called. Used-spare pins may leave any net, and used-spare inputs may join
    # one unless it is driven by an unused spare.
    used_pins = set()
    used_inputs = set()
    for name in used:
        master = masters[layout.components[name][0]]
        used_pins.update((name, pin) for pin in master["inputs"] | master["outputs"])
        used_inputs.update((name, pin) for pin in master["inputs"])

    def net_key(database, item):
        net = database.net(*item)
        return net if net is not None else ("open",) + item

    def members(database, key):
        return set(database.members[key]) if isinstance(key, str) else {key[1:]}

    def place(key):
        return f"on net {key}" if isinstance(key, str) else "open"

    groups = defaultdict(list)
    for name, row in by_name.items():
        if name in used:
            continue
        master = masters[layout.components[name][0]]
        for pin in master["inputs"] | master["outputs"]:
            groups[net_key(start, (name, pin))].append((name, pin))

    for key, items in sorted(groups.items(), key=lambda entry: str(entry[0])):
        before = members(start, key)
        driven = any(by_name[name]["kind"] != "tie" and pin in masters[layout.components[name][0]]["outputs"]
                     for name, pin in items)
        now = defaultdict(list)
        for item in items:
            now[net_key(connections, item)].append(item)
        main = max(now, key=lambda entry: (len(now[entry]), str(entry)))
        moved = set()
        for other, parted in sorted(now.items(), key=lambda entry: str(entry[0])):
            if other == main:
                continue
            for name, pin in sorted(parted):
                failures.append(f"{name} {pin}: unused, {place(key)} at the spare level, now {place(other)}")
                moved.add((name, pin))
        after = members(connections, main)
        lost = sorted(before - after - used_pins - moved)
        gained = sorted(after - before - (set() if driven else used_inputs))
        subject = " ".join(sorted(set(now[main]))[0])
        if lost or gained:
            detail = []
            if lost:
                detail.append("lost " + ", ".join(pin_text(item) for item in lost[:4]))
            if gained:
                detail.append("gained " + ", ".join(pin_text(item) for item in gained[:4]))
            failures.append(f"{subject}: unused, {place(key)} at the spare level, now {place(main)}, "
                            f"which {' and '.join(detail)}")
        elif isinstance(key, str) and key != main:
            notes.append(f"{subject}: net {key} renamed {main}, same pins")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell report of a final layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell list of the spare level")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--start-def", help="final DEF of the spare level, for a metal-only change")
    parser.add_argument("--start-netlist")
    parser.add_argument("--used", help="used spares of the metal-only change")
    parser.add_argument("--top", default="kpn_top")
    args = parser.parse_args()

    changed = [args.start_def, args.start_netlist, args.used]
    lines = [
        "Spare report",
        f"DEF                {args.def_path}",
        f"Netlist            {args.netlist}",
        f"Spare list         {args.spares}",
    ]
    failures = []
    notes = []
    try:
        if any(changed) and not all(changed):
            raise ReadError("--start-def, --start-netlist and --used go together")
        masters = read_lef([os.path.join(args.platform, path) for path in KIT_LEFS + MACRO_LEFS])
        check_kit_pins(masters)
        arcs, capacitance = read_liberty(os.path.join(args.platform, LIBERTY), DRIVER_CELL)
        resistance, wire_capacitance = read_rc(os.path.join(args.platform, RC_FILE), WIRE_LAYER)
        model = WireModel(arcs, capacitance, resistance, wire_capacitance)

        rows = read_spare_list(args.spares)
        layout = read_def(args.def_path)
        connections = read_netlist(args.netlist, masters, args.top)
        netlist = connections.netlist
        by_name, clusters = check_membership(rows, layout, netlist, failures)
        check_views_agree(by_name, layout, connections, masters, failures)
        if args.used:
            used = read_used(args.used, by_name)
            start_layout = read_def(args.start_def, with_nets=False)
            check_unmoved(by_name, layout, start_layout, failures)
            start_connections = read_netlist(args.start_netlist, masters, args.top)
            check_against_start(by_name, used, connections, start_connections, masters, layout, notes, failures)
            lines += [f"Start DEF          {args.start_def}",
                      f"Start netlist      {args.start_netlist}",
                      f"Used spares        {args.used} ({len(used)})",
                      "Mode               metal-only change, used spares free",
                      "Rule               every net of an unused spare or tie pin keeps its pins of the spare",
                      "                   level under any name, but for used-spare pins that leave it and",
                      "                   used-spare inputs that join a net no unused spare drives"]
        else:
            check_start_rules(by_name, connections, failures)
            check_chain_positions(by_name, connections, failures)
            lines.append("Mode               spare level: inputs on the cluster tie, outputs open, "
                         f"chained flops on chain {PCLK_CHAIN}")
        sites, registers, logic = reach(layout, masters, clusters)
    except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
        if not isinstance(error, ReadError):
            error = f"{type(error).__name__}: {error}"
        lines += ["", f"ERROR  {error}", "", "SPARE FAIL"]
        try:
            write_report(args.output, lines)
        except OSError:
            pass
        print(f"spare_report: {error}", file=sys.stderr)
        print("SPARE FAIL")
        sys.exit(1)

    # Model
    lines += [
        "",
        "Distance           Manhattan, between cell centres, to the farthest cell of the nearest cluster",
        f"Percentile         {PERCENTILE}th, nearest rank",
        f"Logic cells        placed CORE cells other than fill, decap, tap, tie and spare cells ({len(logic)})",
        "Registers          SDF* and DFF* cells other than spares, by first level of the instance name",
        f"Delay              {DRIVER_CELL} at SS (SIMPLE RVT SS Liberty, 0.63 V, 100 C) driving a wire of",
        f"                   the distance's length into a {DRIVER_CELL} input, with the wire's Elmore delay",
        "                   R*L*(C*L/2 + Cin) added to the cell delay",
        "Cell delay         worst of the A and B rise and fall arcs, bilinear in the NLDM table at",
        f"                   {INPUT_SLEW_PS:.0f} ps input slew and a load of C*L + Cin",
        f"Wire               {WIRE_LAYER} of setRC.tcl, R {resistance * 1000:.2f} ohm/um, "
        f"C {wire_capacitance:.4f} fF/um",
        "                   (of M2 and M3, the layers of short local nets, M2 has the higher R and C)",
        f"Receiver           Cin {model.input_capacitance:.3f} fF, the larger NAND2x1 input pin capacitance",
        f"Delay at 0 um      {model.delay(0.0):.1f} ps",
    ]

    # Clusters
    lines += ["", "Clusters", f"{'cluster':<8} {'site_x_um':>10} {'site_y_um':>10} {'cells':>6}"]
    for cluster in sorted(clusters):
        site = sites.get(cluster)
        if site:
            lines.append(f"c{cluster:02d}      {site[0]:>10.3f} {site[1]:>10.3f} {len(clusters[cluster]):>6}")
    lines += ["", "Cells",
              f"{'instance':<24} {'cell':<22} {'x_um':>9} {'y_um':>9} {'orient':<6} {'clock':<22} {'chain':<8}"]
    for cluster in sorted(clusters):
        for row in sorted(clusters[cluster], key=lambda item: item["instance"]):
            _, place = layout.components[row["instance"]]
            x, y = (place[0] / layout.scale, place[1] / layout.scale) if place else (float("nan"),) * 2
            chain = f"{PCLK_CHAIN}:{row['position']}" if row["position"] is not None else "-"
            lines.append(f"{row['instance']:<24} {row['cell']:<22} {x:>9.3f} {y:>9.3f} "
                         f"{(place[2] if place else '-'):<6} {row['clock']:<22} {chain:<8}")

    # Reach
    lines += ["", "Reach to the nearest whole cluster",
              f"{'unit':<14} {'cells':>6} {'largest_um':>11} {'p95_um':>8} {f'over_{REACH_LIMIT_UM:.0f}um':>10} "
              f"{'delay_largest_ps':>17} {'delay_p95_ps':>13}"]

    def reach_line(label, values):
        largest = max(values)
        typical = percentile(values, PERCENTILE)
        over = sum(1 for value in values if value > REACH_LIMIT_UM)
        return (f"{label:<14} {len(values):>6} {largest:>11.2f} {typical:>8.2f} {over:>10} "
                f"{model.delay(largest):>17.1f} {model.delay(typical):>13.1f}")

    for unit in sorted(registers):
        lines.append(reach_line(unit, registers[unit]))
    if not logic:
        failures.append("no logic cell found in the DEF")
    else:
        lines.append(reach_line("logic cells", [distance for distance, _ in logic]))
        farthest, name = max(logic)
        lines.append(f"Farthest logic cell {name} at {farthest:.2f} um")
        far = sorted((item for item in logic if item[0] > REACH_LIMIT_UM), reverse=True)
        for distance, name in far[:10]:
            failures.append(f"{name}: {distance:.2f} um from the nearest whole cluster, over {REACH_LIMIT_UM:.0f} um")
        if len(far) > 10:
            failures.append(f"{len(far) - 10} more logic cells over {REACH_LIMIT_UM:.0f} um")

    # Verdict
    if notes:
        lines += ["", "Notes"] + [f"NOTE  {note}" for note in notes]
    lines += ["", f"Checks ({len(failures)} failures)"]
    lines += [f"FAIL  {failure}" for failure in failures] or ["none failed"]
    verdict = "SPARE FAIL" if failures else "SPARE PASS"
    lines += ["", verdict]
    write_report(args.output, lines)
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
