#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain trace of the final netlist
# ==============================================================================
import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND2 = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell pin directions
# ------------------------------------------------------------------------------
def read_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+)?(.*?);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
                if re.match(r"\s*endmodule", line):
                    module = None
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        self.scan_mode_nets = set()
        self.scan_outputs = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule") and not statement:
            yield [token]
        else:
            statement.append(token)


def net_refs(items):
    """Bit names of a connection: a net, a bit select or a concatenation."""
    refs = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "name":
            if position + 3 < len(items) and items[position + 1] == ("symbol", "["):
                refs.append(f"{value}[{items[position + 2][1]}]")
                position += 4
                continue
            refs.append(value)
        elif kind == "constant":
            refs.append(None)
        position += 1
    return refs


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path, top, outputs):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if not inside:
            if head == "module" and len(statement) > 1 and statement[1][1] == top:
                inside = True
            continue
        if head == "endmodule":
            break

        # Declarations
        if head in ("input", "output", "wire", "inout"):
            width = None
            names = [value for kind, value in statement[1:] if kind == "name"]
            numbers = [int(value) for kind, value in statement[1:] if kind == "number"]
            if statement[1] == ("symbol", "[") and len(numbers) >= 2:
                width = (numbers[0], numbers[1])
            for name in names:
                bits = expand(name, width)
                if head == "input":
                    netlist.inputs.update(bits)
                elif head == "output":
                    netlist.outputs.update(bits)
            continue

        # Aliases
        if head == "assign":
            equals = statement.index(("symbol", "="))
            left = net_refs(statement[1:equals])
            right = net_refs(statement[equals + 1:])
            if len(left) != 1 or len(right) != 1:
                raise ChainError(f"unparsed assignment: {' '.join(value for _, value in statement)}")
            if right[0] is not None:
                netlist.alias[left[0]] = right[0]
            continue

        # Instances
        if len(statement) < 3 or statement[0][0] != "name" or statement[1][0] != "name":
            raise ChainError(f"unparsed statement: {' '.join(value for _, value in statement[:12])}")
        cell, instance = statement[0][1], statement[1][1]
        netlist.cells[instance] = cell
        connections = {}
        position = 3
        while position < len(statement):
            if statement[position] == ("symbol", "."):
                pin = statement[position + 1][1]
                depth = 0
                start = position + 2
                position = start
                while True:
                    symbol = statement[position]
                    if symbol == ("symbol", "("):
                        depth += 1
                    elif symbol == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                refs = net_refs(statement[start + 1:position])
                if len(refs) == 1:
                    connections[pin] = refs[0]
                else:
                    for index, ref in enumerate(refs):
                        connections[f"{pin}[{len(refs) - 1 - index}]"] = ref
            position += 1
        netlist.pins[instance] = connections
    if not inside:
        raise ChainError(f"module {top} not found in {path}")

    # Loads and drivers
    for instance, connections in netlist.pins.items():
        cell_outputs = outputs.get(netlist.cells[instance])
        for pin, net in connections.items():
            if net is None:
                continue
            net = netlist.root(net)
            if cell_outputs is not None and pin in cell_outputs:
                netlist.drivers.setdefault(net, []).append((instance, pin))
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    return netlist


# ------------------------------------------------------------------------------
# Backward trace through buffers
# ------------------------------------------------------------------------------
def source_of(netlist, net, through, limit=64):
    """Port behind a net, with the count of inverters on the way."""
    inversions = 0
    for _ in range(limit):
        net = netlist.root(net)
        if net in netlist.inputs:
            return net, inversions
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions
        instance, _ = drivers[0]
        cell = netlist.cells[instance]
        pin = through(cell)
        if pin is None:
            return None, inversions
        if INVERTER.match(cell):
            inversions += 1
        net = netlist.pins[instance].get(pin)
        if net is None:
            return None, inversions
    return None, inversions


def clock_pin(cell):
    if CLOCK_GATE.match(cell):
        return "CLK"
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "A"
    return None


def carriers(netlist, port):
    """Nets that a port reaches through buffers and pairs of inverters."""
    found = set()
    pending = [(netlist.root(port), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        if inversions == 0:
            found.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                step = 1 if INVERTER.match(cell) else 0
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((netlist.root(output), inversions ^ step))
    return found


# ------------------------------------------------------------------------------
# Forward trace of one chain
# ------------------------------------------------------------------------------
def successors(netlist, start):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    found = []
    pending = [(netlist.root(start), 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in netlist.scan_outputs:
            found.append(("port", netlist.scan_outputs[net], inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            connections = netlist.pins[instance]
            if "Y" in connections and connections["Y"] is not None:
                output = netlist.root(connections["Y"])
            else:
                output = None
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif output is None:
                continue
            elif BUFFER.match(cell) and pin == "A":
                pending.append((output, inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((output, inversions + 1))
            elif AND2.match(cell) and pin in ("A", "B"):
                other = connections.get("B" if pin == "A" else "A")
                if other is not None and netlist.root(other) in netlist.scan_mode_nets:
                    pending.append((output, inversions))
    return found


def trace_chain(netlist, index, clock_of, owner):
    start = f"scan_in[{index}]"
    if start not in netlist.inputs:
        raise ChainError(f"chain {index}: port {start} is missing")
    net, flops, inverters = start, [], 0
    while True:
        where = flops[-1] if flops else start
        found = successors(netlist, net)
        if not found:
            raise ChainError(f"chain {index} breaks after {where}: its net reaches no scan input or scan_out")
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            raise ChainError(f"chain {index} forks after {where} into {names}")
        kind, target, inversions = found[0]
        inverters += inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends at {target}")
            return flops, inverters
        if target in owner:
            raise ChainError(f"chain {index} loops back to {target}, already in chain {owner[target]}")
        owner[target] = index
        clock = clock_of(target)
        if flops and clock != clock_of(flops[0]):
            raise ChainError(f"chain {index} mixes clocks: {flops[0]} on {clock_of(flops[0])}, "
                             f"{target} on {clock}")
        flops.append(target)
        net = netlist.pins[target].get("QN")
        if net is None:
            raise ChainError(f"chain {index} breaks at {target}: QN is open")


# ------------------------------------------------------------------------------
# Chain report of the layout
# ------------------------------------------------------------------------------
def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise ChainError(f"{path}: header not recognised")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ChainError(f"{path}: unparsed line: {line}")
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in fields[3:])
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "first": first, "last": last}
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kpn_top")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--report", required=True, help="chain report of the layout")
    parser.add_argument("--output", required=True, help="plusarg file for the shift bench")
    parser.add_argument("--order", help="list of each chain's flops from scan_in to scan_out")
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.models)
        netlist = read_netlist(args.netlist, args.top, outputs)
        missing = sorted({cell for cell in netlist.cells.values()
                          if SCAN_FLOP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)
                          or AND2.match(cell) or CLOCK_GATE.match(cell)} - set(outputs))
        if missing:
            raise ChainError(f"no cell model for {', '.join(missing)}")

        # Nets that carry scan_mode unchanged
        netlist.scan_mode_nets = carriers(netlist, "scan_mode")
        if len(netlist.scan_mode_nets) < 2:
            raise ChainError("scan_mode reaches no cell")
        netlist.scan_outputs = {netlist.root(port): port for port in netlist.outputs
                                if port.startswith("scan_out[")}

        clocks = {}

        def clock_of(flop):
            if flop not in clocks:
                net = netlist.pins[flop].get("CLK")
                port, _ = source_of(netlist, net, clock_pin) if net else (None, 0)
                if port not in ("clk", "pclk"):
                    raise ChainError(f"clock of {flop} reaches no clock port")
                clocks[flop] = port
            return clocks[flop]

        # Trace
        owner = {}
        chains = []
        for index in range(CHAINS):
            flops, inverters = trace_chain(netlist, index, clock_of, owner)
            if not flops:
                raise ChainError(f"chain {index} holds no scan flop")
            chains.append({"flops": flops, "parity": (len(flops) + inverters) % 2, "inverters": inverters,
                           "clock": clock_of(flops[0])})

        # A spare flop whose clock pin is tied never shifts, so it stays off
        # the chains until an ECO uses it
        def tied_spare(name):
            net = netlist.pins[name].get("CLK")
            drivers = netlist.drivers.get(netlist.root(net), []) if net else []
            return bool(re.fullmatch(r"spare_c\d+_dff_\d+", name)) and len(drivers) == 1 \
                and netlist.cells[drivers[0][0]].startswith("TIELO")

        scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
        tied = [name for name in scan_flops if name not in owner and tied_spare(name)]
        if tied:
            print(f"spare flops with tied clocks, on no chain: {len(tied)}")
        stray = [name for name in scan_flops if name not in owner and name not in tied]
        if stray:
            raise ChainError(f"{len(stray)} scan flops lie on no chain (cut or looped), among them {stray[0]}")

        # Comparison with the layout's report
        report = read_report(args.report)
        if sorted(report) != list(range(CHAINS)):
            raise ChainError(f"{args.report}: chains {sorted(report)}, expected 0 to {CHAINS - 1}")
        mismatches = []
        for index, chain in enumerate(chains):
            row = report[index]
            traced = {"clock": chain["clock"], "length": len(chain["flops"]),
                      "first": chain["flops"][0], "last": chain["flops"][-1]}
            for field in ("clock", "length", "first", "last"):
                if traced[field] != row[field]:
                    mismatches.append(f"chain {index} {field}: netlist {traced[field]}, report {row[field]}")
        if mismatches:
            raise ChainError("netlist and chain report disagree\n  " + "\n  ".join(mismatches))
    except (ChainError, OSError) as error:
        sys.exit(f"SCAN CHAINS FAIL: {error}")

    # Plusargs for the bench
    with open(args.output, "w") as handle:
        handle.write(f"+scan_chains={CHAINS}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+scan_length_{index}={len(chain['flops'])}\n")
            handle.write(f"+scan_invert_{index}={chain['parity']}\n")

    if args.order:
        with open(args.order, "w") as handle:
            for index, chain in enumerate(chains):
                for position, flop in enumerate(chain["flops"]):
                    handle.write(f"{index} {position} {flop}\n")

    print(f"{'chain':<6} {'clock':<6} {'length':>6} {'inverters':>9} {'parity':>6}")
    for index, chain in enumerate(chains):
        print(f"{index:<6} {chain['clock']:<6} {len(chain['flops']):>6} {chain['inverters']:>9} {chain['parity']:>6}")
    print(f"SCAN CHAINS OK: {len(owner)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
