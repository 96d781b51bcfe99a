# ==============================================================================
# mo1_plan.py : metal-only ECO patch from the reference onto spare cells
# ==============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict

import mo1_logic as logic

SPARE_KINDS = {
    "NAND2x1_ASAP7_75t_R": ("nand2", ["A", "B"], "Y"),
    "NOR2x1_ASAP7_75t_R": ("nor2", ["A", "B"], "Y"),
    "INVx2_ASAP7_75t_R": ("inv", ["A"], "Y"),
    "AOI22x1_ASAP7_75t_R": ("aoi22", ["A1", "A2", "B1", "B2"], "Y"),
    "OAI22x1_ASAP7_75t_R": ("oai22", ["A1", "A2", "B1", "B2"], "Y"),
    "XOR2x1_ASAP7_75t_R": ("xor2", ["A", "B"], "Y"),
    "BUFx4_ASAP7_75t_R": ("buf", ["A"], "Y"),
}
HOLD = {"scan_en": 0, "scan_mode": 0}


def fail(message):
    print(f"ECO PLAN FAIL: {message}")
    sys.exit(1)


def read_changed(path):
    entries = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if line:
            if len(line) != 2 or line[0] not in ("new", "changed"):
                fail(f"{path}: line not understood: {' '.join(line)}")
            entries.append((line[0], line[1]))
    return entries


def verilog_expression(text, names):
    """A Liberty function in Verilog, its pins replaced by net names."""
    text = re.sub(r"([A-Za-z_]\w*)", lambda match: names[match.group(1)], text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ------------------------------------------------------------------------------
# Patch: the reference cones between the cut points and the data pins
# ------------------------------------------------------------------------------
def make_patch(args):
    functions = logic.read_functions(args.liberty)
    reference = logic.read_netlist(args.reference)
    start = logic.read_netlist(args.start)
    simulated_reference = logic.Simulation(reference, functions, HOLD)
    simulated_start = logic.Simulation(start, functions, HOLD)

    registers_reference = {logic.register_key(name): (name, pins) for name, (cell, pins) in reference[2].items()
                           if logic.is_register(cell)}
    registers_start = {logic.register_key(name): (name, pins) for name, (cell, pins) in start[2].items()
                       if logic.is_register(cell)}
    changed = read_changed(args.changed)
    listed = {name for _, name in changed}

    # Registers: the list against the reference and the simulation
    for kind, name in changed:
        if name not in registers_reference:
            fail(f"{name} is not a register of the reference netlist")
        if (kind == "new") != (name not in registers_start):
            fail(f"{name} is listed as {kind}, which the start netlist does not agree with")
    missing = sorted(name for name in registers_reference if name not in registers_start and name not in listed)
    if missing:
        fail(f"registers of the reference that the start netlist lacks and the list does not name: {missing[:5]}")
    differing = []
    for name, (instance, pins) in registers_reference.items():
        if name in registers_start:
            old = simulated_start.value[registers_start[name][1]["D"]]
            if simulated_reference.value[pins["D"]] != old:
                differing.append(name)
    unlisted = sorted(set(differing) - listed)
    print(f"registers whose next state differs in simulation: {', '.join(sorted(differing)) or 'none'}")
    if unlisted:
        fail(f"next state differs at registers that the list does not name: {unlisted[:5]}")
    for name in sorted(listed - set(differing)):
        kind = dict((entry[1], entry[0]) for entry in changed)[name]
        if kind == "changed":
            print(f"{name}: listed as changed, no difference seen in simulation (left to the proof)")

    # Start nets by their simulated words
    by_word = defaultdict(list)
    for net, word in simulated_start.value.items():
        if net in simulated_start.driver or net in start[0]:
            by_word[word].append(net)
    new_outputs = {}
    for kind, name in changed:
        if kind == "new":
            pins = registers_reference[name][1]
            new_outputs[pins["QN"]] = name

    # Reference nets that depend on a new register cannot be cut points
    readers = defaultdict(list)
    for instance, (cell, pins) in reference[2].items():
        if logic.is_register(cell) or cell.startswith(("fakeram", "ICG", "TIE")):
            continue
        for pin, net in pins.items():
            if pin not in logic.OUTPUT_PINS:
                readers[net].append(instance)
    dependent = set(new_outputs)
    frontier = list(new_outputs)
    while frontier:
        net = frontier.pop()
        for instance in readers[net]:
            for pin, output in reference[2][instance][1].items():
                if pin in logic.OUTPUT_PINS and output not in dependent:
                    dependent.add(output)
                    frontier.append(output)

    def cut(net):
        if net in dependent:
            return None
        word = simulated_reference.value[net]
        if word in (0, logic.MASK):
            return None
        if word in by_word:
            return (False, sorted(by_word[word])[0])
        if logic.MASK ^ word in by_word:
            return (True, sorted(by_word[logic.MASK ^ word])[0])
        return None

    gates = []
    inputs = {}
    outputs = {}
    seen = set()

    def visit(net, top=False):
        if net in new_outputs:
            inputs[net] = {"new": new_outputs[net]}
            return
        found = None if top else cut(net)
        if found:
            inputs[net] = {"start": found[1], "inverted": found[0]}
            return
        if net in reference[0]:
            inputs[net] = {"start": net, "inverted": False}
            return
        driver = simulated_reference.driver.get(net)
        if driver is None:
            fail(f"reference net {net} has no driver and no equal in the start netlist")
        instance, _ = driver
        cell, pins = reference[2][instance]
        if logic.is_register(cell) or cell.startswith(("fakeram", "ICG", "TIE")):
            fail(f"reference net {net} of {instance} has no equal in the start netlist")
        if instance in seen:
            return
        seen.add(instance)
        for pin, input_net in pins.items():
            if pin not in logic.OUTPUT_PINS:
                visit(input_net)
        gates.append(instance)

    for kind, name in changed:
        pins = registers_reference[name][1]
        visit(pins["D"], top=True)
        outputs[name] = pins["D"]
    print(f"patch: {len(gates)} reference gates, {len(inputs)} cut points")

    # Patch module for mapping onto the spare kinds
    ports = {}
    lines = []
    inputs_by_port = {}
    for index, net in enumerate(sorted(inputs)):
        inputs_by_port[f"cut_{index}"] = net
        ports[net] = f"cut_{index}"
    for index, name in enumerate(sorted(outputs)):
        ports[outputs[name]] = f"next_{index}"
    wires = {}

    def wire(net):
        return ports[net] if net in ports else wires.setdefault(net, f"patch_{len(wires)}")

    # A cut point whose start net holds the complement enters inverted
    for port, net in sorted(inputs_by_port.items()):
        if inputs[net].get("inverted"):
            inverted = f"patch_{len(wires)}"
            lines.append(f"  assign {inverted} = ~{port};")
            del ports[net]
            wires[net] = inverted
    for instance in gates:
        cell, pins = reference[2][instance]
        for pin, net in pins.items():
            if pin in logic.OUTPUT_PINS and net:
                names = {input_pin: wire(input_net) for input_pin, input_net in pins.items()
                         if input_pin not in logic.OUTPUT_PINS}
                lines.append(f"  assign {wire(net)} = {verilog_expression(functions[cell][pin], names)};")
    with open(args.patch, "w") as out:
        out.write("// Generated by eco/kpn_c5_mo1/mo1_plan.py from the reference netlist\n")
        out.write("module kpn_mo1_patch (\n")
        port_list = [f"  input  {port}" for port in sorted(inputs_by_port, key=lambda name: int(name[4:]))] + \
                    [f"  output {ports[outputs[name]]}" for name in sorted(outputs)]
        out.write(",\n".join(port_list) + "\n);\n")
        for name in sorted(wires.values()):
            out.write(f"  wire {name};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    summary = {
        "inputs": {port: inputs[net] for port, net in inputs_by_port.items()},
        "outputs": {ports[outputs[name]]: {"register": name, "kind": dict((e[1], e[0]) for e in changed)[name]}
                    for name in outputs},
        "reference_gates": len(gates),
        "reference_names": {name: registers_reference[name][0] for _, name in changed},
        "differing": sorted(differing),
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    with open(args.dont_use, "w") as out:
        for cell in sorted(functions):
            if cell.endswith("_ASAP7_75t_R") and cell not in SPARE_KINDS:
                out.write(f"--dont-use {cell}\n")


# ------------------------------------------------------------------------------
# Spares: the mapped patch on the nearest free spare cells
# ------------------------------------------------------------------------------
def read_def_places(path):
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS") : text.index("END COMPONENTS")]
    places = {}
    raw = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        raw[name] = match.group(1)
    nets = text[text.index("\nNETS ") : text.index("END NETS")]
    for match in re.finditer(r"\n\s*- (\S+)", nets):
        raw[match.group(1).replace("\\", "")] = match.group(1)
    return places, raw


def assign_spares(args):
    summary = json.load(open(args.summary))
    _, _, mapped, assigns = logic.read_netlist(args.mapped)
    if assigns:
        fail(f"the mapped patch joins nets by assign, which spares cannot do: {sorted(assigns)[:3]}")
    start = logic.read_netlist(args.start)
    places, raw = read_def_places(args.start_def)
    spares = []
    for line in open(args.spares).read().splitlines()[1:]:
        words = line.split()
        spares.append({"cluster": words[0], "name": words[1], "cell": words[2], "x": float(words[3]),
                       "y": float(words[4]), "clock": words[6], "chain": words[7]})
    free = {spare["name"]: spare for spare in spares if spare["cell"] != "TIELOx1_ASAP7_75t_R"}

    for instance, (cell, _) in mapped.items():
        if cell not in SPARE_KINDS:
            fail(f"the mapped patch uses {cell} ({instance}), which is no spare kind")

    # Where each patch net is read or driven in the start layout
    def start_place(net):
        readers = [places[name] for name, (cell, pins) in start[2].items()
                   if name in places and any(value == net for value in pins.values())]
        return readers

    registers_start = {logic.register_key(name): name for name, (cell, _) in start[2].items() if logic.is_register(cell)}
    plan = []
    used = []
    net_of_port = {}

    # New registers on the APB spare flops nearest the old cone's registers
    apb_flops = sorted(name for name, spare in free.items() if spare["clock"].startswith("clknet") and
                       spare["cell"].startswith("SDFH"))
    anchor_names = [registers_start[name] for port, entry in summary["outputs"].items()
                    if entry["kind"] == "changed" for name in [entry["register"]]]
    anchor = (sum(places[name][0] for name in anchor_names) / len(anchor_names),
              sum(places[name][1] for name in anchor_names) / len(anchor_names))
    target_place = {}
    for port, entry in sorted(summary["outputs"].items()):
        if entry["kind"] == "new":
            flop = min(apb_flops, key=lambda name: abs(free[name]["x"] - anchor[0]) + abs(free[name]["y"] - anchor[1]))
            apb_flops.remove(flop)
            del free[flop]
            used.append((flop, f"register {entry['register']}"))
            plan.append(f"mo1_connect {{{flop}}} D {{mo1_{port}}}")
            net_of_port[port] = f"mo1_{port}"
            target_place[port] = (places[flop][0], places[flop][1])
            entry["instance"] = flop
        else:
            instance = registers_start[entry["register"]]
            plan.append(f"mo1_connect {{{raw[instance]}}} D {{mo1_{port}}}")
            net_of_port[port] = f"mo1_{port}"
            target_place[port] = places[instance]
            entry["instance"] = instance

    # Cut points: start nets, inverted where needed by a spare inverter
    spare_qn = {entry["register"]: summary["outputs"][port]["instance"]
                for port, entry in summary["outputs"].items() if entry["kind"] == "new"}
    for port, entry in summary["inputs"].items():
        if "new" in entry:
            flop = spare_qn[entry["new"]]
            net_of_port[port] = raw.get(f"{flop}_scan", f"{flop}_scan")
        else:
            net_of_port[port] = raw.get(entry["start"], entry["start"])

    # Gates from the outputs back, each on the nearest free spare of its kind
    readers = defaultdict(list)
    drivers = {}
    for instance, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            if pin == SPARE_KINDS[cell][2]:
                drivers[net] = instance
            else:
                readers[net].append(instance)
    placed = {}
    order = []
    frontier = [net for net in net_of_port if net.startswith("next_")]
    visited = set()
    while frontier:
        net = frontier.pop(0)
        instance = drivers.get(net)
        if instance is None or instance in visited:
            continue
        visited.add(instance)
        order.append(instance)
        for pin, input_net in mapped[instance][1].items():
            if pin != SPARE_KINDS[mapped[instance][0]][2]:
                frontier.append(input_net)

    def sink_place(instance):
        cell, pins = mapped[instance]
        output = pins[SPARE_KINDS[cell][2]]
        spots = [target_place[output]] if output in target_place else []
        spots += [placed[reader] for reader in readers.get(output, []) if reader in placed]
        if not spots:
            return anchor
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    internal = {}
    free_cluster = {}
    for instance in order:
        cell, pins = mapped[instance]
        here = sink_place(instance)
        candidates = [name for name, spare in free.items() if spare["cell"] == cell]
        if not candidates:
            fail(f"no free spare {cell} left")
        spare = min(candidates, key=lambda name: (abs(free[name]["x"] - here[0]) + abs(free[name]["y"] - here[1]), name))
        placed[instance] = (free[spare]["x"], free[spare]["y"])
        free_cluster[spare] = free[spare]["cluster"]
        del free[spare]
        used.append((spare, f"gate {instance} {cell}"))
        for pin, net in sorted(pins.items()):
            if net == "1'b0":
                target = f"spare_c{free_cluster[spare]}_tie_lo"
            elif net == "1'b1":
                fail(f"{instance} {pin} needs a constant 1, which no cluster ties")
            elif net in net_of_port:
                target = net_of_port[net]
            else:
                target = internal.setdefault(net, f"mo1_net_{len(internal)}")
            plan.append(f"mo1_connect {{{spare}}} {pin} {{{target}}}")

    distance = {}
    for instance, (x, y) in placed.items():
        distance[instance] = abs(x - anchor[0]) + abs(y - anchor[1])
    with open(args.plan, "w") as out:
        out.write("# Generated by eco/kpn_c5_mo1/mo1_plan.py\n")
        out.write("\n".join(plan) + "\n")
    with open(args.used, "w") as out:
        out.write("# Spares used by the metal-only ECO, generated by eco/kpn_c5_mo1/mo1_plan.py\n")
        for name, role in used:
            out.write(f"{name}  # {role}\n")
    # The proof pairs each new register with the spare flop that holds it
    reference_names = json.load(open(args.summary)).get("reference_names", {})
    with open(args.rename, "w") as out:
        out.write("# Generated by eco/kpn_c5_mo1/mo1_plan.py: spare flops named as the reference registers\n")
        for port, entry in sorted(summary["outputs"].items()):
            if entry["kind"] == "new":
                name = reference_names[entry["register"]].replace("$", "\\$")
                out.write(f"s/^\\( *SDFH[A-Za-z0-9_]* \\){entry['instance']} (/\\1\\\\{name}  (/\n")
    # The level's own spare list, each used spare marked with its role
    roles = {name: role for name, role in used}
    lines = open(args.spares).read().splitlines()
    with open(args.spare_list, "w") as out:
        out.write(lines[0] + " use\n")
        for line in lines[1:]:
            name = line.split()[1]
            role = roles.get(name, "free").replace(" ", ":")
            out.write(f"{line} {role}\n")
    summary["used"] = [name for name, _ in used]
    summary["farthest_spare_um"] = round(max(distance.values(), default=0.0), 2)
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"spares used {len(used)}: {len(placed)} gates and {len(used) - len(placed)} flops, "
          f"farthest {summary['farthest_spare_um']} um from the changed registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("patch", "spares"))
    parser.add_argument("--reference")
    parser.add_argument("--start")
    parser.add_argument("--start-def")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--changed")
    parser.add_argument("--patch")
    parser.add_argument("--dont-use")
    parser.add_argument("--mapped")
    parser.add_argument("--spares")
    parser.add_argument("--plan")
    parser.add_argument("--used")
    parser.add_argument("--rename")
    parser.add_argument("--spare-list")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    try:
        make_patch(args) if args.step == "patch" else assign_spares(args)
    except logic.LogicError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
