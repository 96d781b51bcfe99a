# ==============================================================================
# lp_cells.py : netlist reading and the recovery's excluded cells
# ==============================================================================
import re

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.stage[12]_q")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLAVOURS = ("SL", "L", "R")
SYNCHRONIZER_FLOPS = 24


def flavour(master):
    return master.rsplit("_", 1)[1]


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) :]
    instances = {}
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"\n\s*([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        cell, name, ports = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, pins)
    return instances


def clock_network(instances, ports=("clk", "pclk")):
    """Every cell but a flop or a macro that has an input on a clock net."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((name, pin))
    cells = set()
    frontier = list(ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith("fakeram") or (FLOP.match(cell) and not cell.startswith("ICG")):
                continue
            if name in cells:
                continue
            cells.add(name)
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS and out_net and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    return cells


def excluded_cells(instances):
    """Cells that the recovery must not step, each with its reason."""
    reasons = {}
    for name in clock_network(instances):
        reasons[name] = "clock network"
    synchronizers = 0
    for name, (cell, _) in instances.items():
        if name in reasons:
            continue
        if cell.startswith("fakeram"):
            reasons[name] = "macro"
        elif PHYSICAL.match(cell):
            reasons[name] = "physical"
        elif TIE.match(cell):
            reasons[name] = "tie"
        elif SYNCHRONIZER.search(name) and FLOP.match(cell):
            reasons[name] = "synchronizer"
            synchronizers += 1
    if synchronizers != SYNCHRONIZER_FLOPS:
        raise SystemExit(f"lp_cells: {synchronizers} synchronizer flops found, {SYNCHRONIZER_FLOPS} expected")
    return reasons


def read_def_masters(path):
    """Component name -> cell of a DEF, names without escapes."""
    masters = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters
