#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = {
    "u_ib0": ("fakeram_256x128", "east"),
    "u_ib1": ("fakeram_256x128", "west"),
    "u_fm0": ("fakeram7_256x256", "east"),
    "u_fm1": ("fakeram7_256x256", "west"),
    "u_wm": ("fakeram_256x64", "west"),
}
ROW_ORDER = ["u_ib0", "u_ib1", "u_fm0", "u_fm1", "u_wm"]
POWER_NETS = {"VDD", "VSS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_CELLS = ("BUF", "INV", "HB", "CKINV")
TOLERANCE = 0.06


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path):
    # A level's settings may source another level's settings file of the same
    # folder (a shared frozen outline) and then set their own values, which
    # win, as in the flow.
    settings = {}
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*source\s+\S*/(settings\w*\.tcl)\s*$", line)
        if included:
            settings.update(read_settings(Path(path).parent / included.group(1)))
            continue
        if re.match(r"\s*source\b", line):
            raise CheckError(f"settings line not understood: {line.strip()}")
        match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["use"] in ("SIGNAL", "CLOCK"):
                masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(text):
    return [part.strip() for part in text.split(";")]


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": defaultdict(set),
              "net_layers": defaultdict(set)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("DEF has no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + 0.27))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            raise CheckError(f"DEF has no {name} section")
        return found.group(1)

    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         item, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                          "orientation": orientation}
        elif item.startswith("-"):
            words = item.split()
            design["components"][words[1]] = {"master": words[2], "x": None, "y": None, "orientation": None}

    for item in statements(section("PINS")):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        direction = re.search(r"DIRECTION\s+(\S+)", item)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "",
        }

    for item in statements(section("SPECIALNETS")):
        if item.startswith("-"):
            name = item.split()[1]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", item):
                design["special_layers"][layer].add(name)

    for item in statements(section("NETS")):
        if not item.startswith("-"):
            continue
        head = item.split("+")[0]
        name = head.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", item):
            design["net_layers"][layer].add(name)
    return design


def netlist_area(path, masters):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        width, height = masters[match.group(1)]["size"]
        area += width * height
    return area


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []

    def expect(self, condition, passed, failed):
        if condition:
            print(f"PASS  {passed}")
        else:
            print(f"FAIL  {failed}")
            self.failures.append(failed)


def core_box(design):
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]] + [row[3] for row in design["rows"]]
    return min(xs), min(ys), max(xs), max(ys)


def check_outline(report, design, masters, settings, netlist, core):
    left, bottom, right, top = core
    width, height = right - left, top - bottom
    frozen_width = float(settings["core_width"])
    frozen_height = float(settings["core_height"])
    margin = float(settings["core_margin"])
    report.expect(abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
                  f"core {width:.2f} x {height:.2f} um, the frozen outline",
                  f"core {width:.2f} x {height:.2f} um, frozen {frozen_width:.2f} x {frozen_height:.2f} um")
    die_left, die_bottom, die_right, die_top = design["die"]
    wanted = (left - margin, bottom - margin, right + margin, top + margin)
    report.expect(all(abs(a - b) < 0.001 for a, b in zip(design["die"], wanted)) and
                  abs(die_left) < 0.001 and abs(die_bottom) < 0.001,
                  f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um with a {margin} um margin",
                  f"die ({die_left}, {die_bottom}) to ({die_right}, {die_top}), wanted the core with a "
                  f"{margin} um margin from the origin")
    report.expect(width > height, "long edge runs west to east", "core is taller than wide")

    macro_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, _ in MACROS.values())
    if netlist:
        start = (netlist_area(netlist, masters) + macro_area) / (width * height)
        print(f"INFO  starting utilization {100 * start:.1f} % of the synthesized netlist in the frozen outline")
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"].startswith("CORE") and "SPACER" not in master["class"] \
                and not component["master"].startswith(("FILLER", "DECAP")):
            placed += master["size"][0] * master["size"][1]
    print(f"INFO  placed utilization {100 * (placed + macro_area) / (width * height):.1f} % (cells, taps, macros)")


def pin_side(master, orientation):
    xs = master["pin_x"]
    width = master["size"][0]
    west = all(x < width / 2 for x in xs)
    east = all(x > width / 2 for x in xs)
    if not (west or east):
        return "both"
    mirrored = orientation in ("FN", "S", "MY")
    side = "west" if west else "east"
    if mirrored:
        side = "east" if side == "west" else "west"
    return side


def find_macros(design, masters):
    found = {}
    for wrapper, (master_name, _) in MACROS.items():
        hits = [(name, component) for name, component in design["components"].items()
                if name.startswith(wrapper + ".") and component["master"] == master_name]
        if len(hits) != 1:
            raise CheckError(f"{wrapper}: {len(hits)} {master_name} instances in the DEF")
        name, component = hits[0]
        width, height = masters[master_name]["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[wrapper] = dict(component, name=name, width=width, height=height)
    return found


def check_macros(report, design, masters, settings, core, macros):
    left, bottom, right, top = core
    for wrapper, macro in macros.items():
        master = masters[macro["master"]]
        report.expect(abs(macro["y"] + macro["height"] - top) <= TOLERANCE,
                      f"{wrapper} top edge on the core's north edge",
                      f"{wrapper} top at {macro['y'] + macro['height']:.3f}, north edge at {top:.3f}")
        side = pin_side(master, macro["orientation"])
        wanted = MACROS[wrapper][1]
        report.expect(side == wanted, f"{wrapper} pins face {side}",
                      f"{wrapper} pins face {side}, should face {wanted}")

    order = sorted(macros, key=lambda wrapper: macros[wrapper]["x"])
    report.expect(order == ROW_ORDER, f"memory row west to east: {' '.join(order)}",
                  f"memory row order {' '.join(order)}, should be {' '.join(ROW_ORDER)}")
    report.expect(abs(macros["u_ib0"]["x"] - left) <= TOLERANCE, "u_ib0 flush with the west core edge",
                  f"u_ib0 at x {macros['u_ib0']['x']:.3f}, core edge {left:.3f}")

    channels = [("u_ib0", "u_ib1", "input_channel"), ("u_fm0", "u_fm1", "feature_channel"),
                ("u_fm1", "u_wm", "weight_channel")]
    for west, east, setting in channels:
        gap = macros[east]["x"] - (macros[west]["x"] + macros[west]["width"])
        target = float(settings[setting])
        report.expect(abs(gap - target) <= TOLERANCE, f"{west} to {east} channel {gap:.2f} um",
                      f"{west} to {east} channel {gap:.2f} um, target {target}")

    pair_centre = (macros["u_fm0"]["x"] + macros["u_fm1"]["x"] + macros["u_fm1"]["width"]) / 2
    report.expect(abs(pair_centre - (left + right) / 2) <= 1.0, "feature-map pair centred",
                  f"feature-map pair centre {pair_centre:.2f}, core centre {(left + right) / 2:.2f}")


def check_halos(report, design, masters, settings, macros):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    for wrapper, macro in macros.items():
        x0 = macro["x"] - halo_x + 0.001
        x1 = macro["x"] + macro["width"] + halo_x - 0.001
        y0 = macro["y"] - halo_y + 0.001
        y1 = macro["y"] + macro["height"]
        rows = [row for row in design["rows"] if row[0] < x1 and row[2] > x0 and row[1] < y1 and row[3] > y0]
        cells = []
        for name, component in design["components"].items():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            width, height = master["size"]
            if component["x"] < x1 and component["x"] + width > x0 and component["y"] < y1 \
                    and component["y"] + height > y0:
                cells.append(name)
        report.expect(not rows and not cells,
                      f"{wrapper} keep-out {halo_x} um sideways, {halo_y} um below, clear",
                      f"{wrapper} keep-out holds {len(rows)} rows and {len(cells)} cells, e.g. {cells[:3]}")


def check_pins(report, design, settings, core):
    die_left, die_bottom, die_right, die_top = design["die"]
    centre = (die_left + die_right) / 2
    groups = {
        "west": [r"s_axis_"],
        "east": [r"m_axis_"],
        "south": [r"p(sel|enable|write|addr|wdata|rdata|ready|slverr)\b", r"irq$", r"pclk$", r"presetn$",
                  r"clk$", r"rst_n$", r"scan_"],
    }
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if name in POWER_NETS:
            continue
        if pin["x"] is None:
            sides["unplaced"].append(name)
        elif abs(pin["x"] - die_left) < 0.5:
            sides["west"].append(name)
        elif abs(pin["x"] - die_right) < 0.5:
            sides["east"].append(name)
        elif abs(pin["y"] - die_bottom) < 0.5:
            sides["south"].append(name)
        elif abs(pin["y"] - die_top) < 0.5:
            sides["north"].append(name)
        else:
            sides["inside"].append(name)
    for side, patterns in groups.items():
        wrong = []
        for name in design["pins"]:
            base = re.sub(r"\\?\[.*$", "", name)
            if any(re.match(pattern, base) for pattern in patterns) and name not in sides[side]:
                wrong.append(name)
        report.expect(not wrong, f"{side} edge pins in place", f"pins off the {side} edge: {wrong[:6]}")
    stray = sides["unplaced"] + sides["north"] + sides["inside"]
    report.expect(not stray, "no pin unplaced, inside or on the north edge", f"stray pins: {stray[:6]}")
    clock = design["pins"].get("clk")
    report.expect(clock is not None and clock["x"] is not None and abs(clock["x"] - centre) <= 5.0,
                  "clk at the south centre", "clk is not at the south centre")
    signal_top = settings["signal_top"]
    high = [name for name, pin in design["pins"].items()
            if name not in POWER_NETS and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(signal_top)]
    report.expect(not high, f"signal pins on {signal_top} or below", f"signal pins above {signal_top}: {high[:6]}")


def check_layers(report, design, settings):
    expected = {"signal_bottom": "M2", "signal_top": "M7", "supply_top": "M9"}
    for key, value in expected.items():
        report.expect(settings.get(key) == value, f"setting {key} = {value}",
                      f"setting {key} = {settings.get(key)}, should be {value}")
    top = LAYERS.index(settings["signal_top"])
    above = {layer for layer in design["net_layers"] if layer in LAYERS and LAYERS.index(layer) > top}
    report.expect(not above, f"signal wiring on {settings['signal_top']} and below",
                  f"signal wiring on {sorted(above)}")
    supply_only = [layer for layer in LAYERS if LAYERS.index(layer) > top and layer != "Pad"]
    others = {net for layer in supply_only for net in design["special_layers"].get(layer, set())} - POWER_NETS
    report.expect(not others, f"{' '.join(supply_only)} carry supply only", f"non-supply special nets on M8 or M9: {others}")
    report.expect(all(design["special_layers"].get(layer) for layer in supply_only),
                  f"supply straps on {' '.join(supply_only)}", f"no supply straps on some of {supply_only}")


def check_chains(report, design, masters, settings):
    components = design["components"]
    drivers = {}
    sinks = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))
                continue
            master = masters[components[instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            inputs = [name for name, info in masters[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
            following = "CLK" if "CLK" in inputs else ("A" if inputs == ["A"] else None)
            if following is None:
                return None
            net = net_of.get((source, following))
        return None

    # The next scan input on a flop's output, through any buffers and
    # inverters that repair put on the net; "end" at the scan_out gate.
    def next_flop(net):
        found = set()
        ends = False
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in sinks.get(current, []):
                if (instance == "PIN" and pin.startswith("scan_out")) or instance.startswith("scan_out_gate"):
                    ends = True
                elif instance == "PIN":
                    continue
                elif pin == "SI":
                    found.add(instance)
                elif components[instance]["master"].startswith(PASS_CELLS) and (instance, "Y") in net_of:
                    frontier.append(net_of[(instance, "Y")])
        if len(found) > 1 or (found and ends):
            return "several"
        if found:
            return found.pop()
        return "end" if ends else None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    core_chains = int(settings["core_chains"])
    chained = set()
    for index in range(core_chains + 1):
        port = f"scan_in\\[{index}\\]"
        if port not in design["pins"]:
            port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain = []
        while net is not None:
            flop = next_flop(net)
            if flop in (None, "several", "end"):
                break
            if flop in chain:
                flop = None
                break
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        ok = flop == "end" and len(chain) > 0
        report.expect(ok, f"chain {index} runs from scan_in to scan_out through {len(chain)} flops",
                      f"chain {index} broken after {len(chain)} flops ({flop})")
        chained.update(chain)
        clocks = {clock_root(flop) for flop in chain}
        wanted = "clk" if index < core_chains else "pclk"
        report.expect(clocks == {wanted}, f"chain {index} holds {wanted} flops only",
                      f"chain {index} clocks {sorted(str(clock) for clock in clocks)}, should be {wanted} alone")
        first_stages = [position for position, flop in enumerate(chain) if "stage1_q" in flop]
        bad = []
        for position in first_stages:
            follower = chain[position + 1] if position + 1 < len(chain) else None
            prefix = chain[position].split("stage1_q")[0]
            if follower is None or not follower.startswith(prefix + "stage2_q"):
                bad.append(chain[position])
        report.expect(not bad, f"chain {index}: {len(first_stages)} synchronizer first stages, each followed by its second",
                      f"chain {index}: synchronizer first stages not followed by their second stage: {bad[:3]}")
    # A spare flop whose clock pin is tied stays off the chains until an ECO
    # uses it; a spare on a clock leaf must be chained like any other flop.
    tied_spares = set()
    for name in scan_flops - chained:
        driver = drivers.get(net_of.get((name, "CLK")))
        if re.fullmatch(r"spare_c\d+_dff_\d+", name) and driver and driver[0] != "PIN" \
                and components[driver[0]]["master"].startswith("TIELO"):
            tied_spares.add(name)
    if tied_spares:
        report.expect(True, f"{len(tied_spares)} spare flops with tied clocks off the chains", "")
    missing = scan_flops - chained - tied_spares
    kind = "clocked scan flops" if tied_spares else "scan flops"
    report.expect(not missing, f"all {len(scan_flops) - len(tied_spares)} {kind} in the {core_chains + 1} chains",
                  f"{len(missing)} scan flops in no chain, e.g. {sorted(missing)[:3]}")
    plain = [name for name, component in components.items()
             if component["master"].startswith(("DFF", "DHL", "DLL"))]
    report.expect(not plain, "no flip-flop without scan", f"flip-flops without scan: {plain[:3]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lef_folder = Path(arguments.platform) / "lef"
        lefs = [lef_folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [lef_folder / f"{master}.lef" for master, _ in MACROS.values()]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
        core = core_box(design)

        report = Report()
        check_outline(report, design, masters, settings, arguments.netlist, core)
        macros = find_macros(design, masters)
        check_macros(report, design, masters, settings, core, macros)
        check_halos(report, design, masters, settings, macros)
        check_pins(report, design, settings, core)
        check_layers(report, design, settings)
        check_chains(report, design, masters, settings)
    except (OSError, KeyError, ValueError, IndexError, CheckError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        return 2

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
