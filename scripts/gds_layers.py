#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : changed mask layers between two GDS levels
# ==============================================================================
import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as pya

ROUTING_STEMS    = {f"M{n}" for n in range(2, 10)} | {f"V{n}" for n in range(1, 10)}
ROUTING_PURPOSES = {"", "drawing", "pin", "label"}
DIE_AREA_NAME    = "DIEAREA"
MAX_THREADS      = 4
TILE_UM          = 20.0


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names from the kit's KLayout technology
# ------------------------------------------------------------------------------
class LayerName:
    def __init__(self, name, stem, purpose):
        self.name = name
        self.stem = stem
        self.purpose = purpose

    @property
    def kind(self):
        if self.stem in ROUTING_STEMS and self.purpose.lower() in ROUTING_PURPOSES:
            return "metal"
        return "base"


def technology_names(platform):
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology_file):
        raise CompareError(f"no technology file {technology_file}")
    technology = ElementTree.parse(technology_file).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CompareError(f"{technology_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(technology_file), properties_name)
    if not os.path.isfile(properties_file):
        raise CompareError(f"no layer properties file {properties_file}")

    names = {}

    # Layer properties, named like "20   / 251   M2 pin"
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if not source or not label:
            continue
        words = label.split(None, 1)
        key = (int(source.group(1)), int(source.group(2)))
        names.setdefault(key, LayerName(label, words[0], words[1] if len(words) > 1 else ""))

    # LEF/DEF layer map, used when the final DEF is merged
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']+)'", layer_map):
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise CompareError(f"unparsed LEF/DEF layer map entry '{entry}'")
        name = match.group(1)
        stem, _, purpose = name.partition(".")
        key = (int(match.group(2)), int(match.group(3)))
        names.setdefault(key, LayerName(name, stem, purpose))

    if not any(entry.name == DIE_AREA_NAME for entry in names.values()):
        raise CompareError(f"the technology names no {DIE_AREA_NAME} layer")
    return names


# ------------------------------------------------------------------------------
# One GDS file
# ------------------------------------------------------------------------------
class Side:
    def __init__(self, label, path, top_name):
        if not os.path.isfile(path):
            raise CompareError(f"{label} GDS {path} not found")
        self.label = label
        self.layout = pya.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"{label} GDS {path} unreadable: {error}")
        self.top_names = sorted(cell.name for cell in self.layout.top_cells())
        if not self.layout.has_cell(top_name):
            raise CompareError(f"{label} GDS {path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        self.occurrences = self.count_occurrences()
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def count_occurrences(self):
        occurrences = Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if index not in occurrences:
                continue
            for instance in self.layout.cell(index).each_inst():
                occurrences[instance.cell_index] += occurrences[index] * instance.size()
        return occurrences

    def flat_counts(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0, 0
        shapes = 0
        texts = 0
        for cell_index, count in self.occurrences.items():
            container = self.layout.cell(cell_index).shapes(index)
            if container.is_empty():
                continue
            shapes += container.size() * count
            texts += sum(1 for _ in container.each(pya.Shapes.STexts)) * count
        return shapes, texts

    def layer_index(self, key):
        # A layer missing on this side is compared as an empty one.
        if key not in self.layers:
            self.layers[key] = self.layout.layer(pya.LayerInfo(*key))
        return self.layers[key]

    def die_box(self, key):
        if key not in self.layers:
            return None
        box = pya.Region(self.top.begin_shapes_rec(self.layers[key])).bbox()
        return None if box.empty() else box.to_dtype(self.layout.dbu)

    def abstract_placements(self):
        # The memories stay LEF abstracts with no shapes, so their placements
        # are compared as instances, since no layer would show a moved macro.
        placements = Counter()
        for instance in self.top.each_inst():
            cell = self.layout.cell(instance.cell_index)
            if cell.bbox().empty():
                placements[(cell.name, str(instance.dcplx_trans))] += instance.size()
        return placements

    def texts(self, key):
        iterator = self.top.begin_shapes_rec(self.layer_index(key))
        iterator.shape_flags = pya.Shapes.STexts
        found = Counter()
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        return found


# ------------------------------------------------------------------------------
# Tiled XOR of the flattened layers
# ------------------------------------------------------------------------------
class XorReceiver(pya.TileOutputReceiver):
    def __init__(self):
        super().__init__()
        self.area = 0
        self.box = pya.Box()
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        if region.is_empty():
            return
        self.area += region.area()
        self.box += region.bbox()


def tiled_xor(before, after, keys, threads):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    receivers = {}
    for number, key in enumerate(keys):
        receivers[key] = XorReceiver()
        processor.input(f"a{number}", before.top.begin_shapes_rec(before.layer_index(key)))
        processor.input(f"b{number}", after.top.begin_shapes_rec(after.layer_index(key)))
        processor.output(f"x{number}", receivers[key])
        # _tile is nil when the whole layout fits in one tile.
        processor.queue(f"var x = a{number} ^ b{number}; _output(x{number}, _tile ? x & _tile : x, false)")
    try:
        processor.execute("gds_layers XOR")
    except RuntimeError as error:
        raise CompareError(f"tiled XOR stopped: {error}")

    # Every layer must have seen the same tiles, or part of the die went unchecked.
    tiles = {receiver.tiles for receiver in receivers.values()}
    if len(tiles) != 1 or 0 in tiles:
        raise CompareError(f"tiled XOR returned uneven tile counts {sorted(tiles)}")
    return receivers, tiles.pop()


def text_difference(before, after, key):
    difference = before.texts(key)
    difference.subtract(after.texts(key))
    differing = [text for text, count in difference.items() if count]
    box = pya.Box()
    for _, x, y in differing:
        box += pya.Point(x, y)
    return sum(abs(count) for count in difference.values()), box


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def format_box(box):
    if box is None:
        return "none"
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


def format_key(key):
    return f"{key[0]}/{key[1]}"


def table_lines(header, rows, left_columns):
    table = [header] + rows
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = []
    for number, line in enumerate(table):
        cells = [value.ljust(width) if column < left_columns else value.rjust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def compare(arguments, lines):
    started = time.monotonic()
    names = technology_names(arguments.platform)

    before = Side("before", arguments.before, arguments.top)
    after = Side("after", arguments.after, arguments.top)
    read_seconds = time.monotonic() - started
    dbu = before.layout.dbu
    if dbu != after.layout.dbu:
        raise CompareError(f"database units differ: {dbu} and {after.layout.dbu}")

    die_key = next(key for key, entry in names.items() if entry.name == DIE_AREA_NAME)
    die_before = before.die_box(die_key)
    die_after = after.die_box(die_key)
    missing = [side.label for side, box in ((before, die_before), (after, die_after)) if box is None]
    if missing:
        raise CompareError(f"no {DIE_AREA_NAME} shape in {arguments.top} of the {' and '.join(missing)} GDS")

    abstracts_before = before.abstract_placements()
    abstracts_after = after.abstract_placements()

    # Layers present in either flattened top cell
    counts = {}
    for key in sorted(set(before.layers) | set(after.layers)):
        pair = (before.flat_counts(key), after.flat_counts(key))
        if pair[0][0] or pair[1][0]:
            counts[key] = pair
    if not counts:
        raise CompareError(f"{arguments.top} holds no shapes in either file")
    keys = list(counts)

    xor_started = time.monotonic()
    receivers, tiles = tiled_xor(before, after, keys, arguments.threads)
    xor_seconds = time.monotonic() - xor_started

    text_started = time.monotonic()
    text_changes = {}
    for key in keys:
        if counts[key][0][1] or counts[key][1][1]:
            text_changes[key] = text_difference(before, after, key)
    text_seconds = time.monotonic() - text_started

    # Layer rows
    rows = []
    for key in keys:
        entry = names.get(key)
        (shapes_before, texts_before), (shapes_after, texts_after) = counts[key]
        receiver = receivers[key]
        text_count, text_box = text_changes.get(key, (None, pya.Box()))
        box = pya.Box(receiver.box) + text_box
        rows.append({
            "key": key,
            "name": entry.name if entry else "?",
            "kind": entry.kind if entry else "unknown",
            "before": shapes_before,
            "after": shapes_after,
            "area": (f"{receiver.area * dbu ** 2:.6f}"
                     if shapes_before > texts_before or shapes_after > texts_after else "-"),
            "texts": "-" if text_count is None else str(text_count),
            "changed": receiver.area > 0 or bool(text_count),
            "box": None if box.empty() else box.to_dtype(dbu),
        })

    lines.append(f"before     {arguments.before}")
    lines.append(f"after      {arguments.after}")
    lines.append(f"platform   {arguments.platform}")
    lines.append(f"top cell   {arguments.top} (top cells before: {' '.join(before.top_names)}, "
                 f"after: {' '.join(after.top_names)})")
    lines.append(f"die box    before {format_box(die_before)}  after {format_box(die_after)} um")
    lines.append(f"instances  before {sum(before.occurrences.values()) - 1}  "
                 f"after {sum(after.occurrences.values()) - 1} (flattened, vias included)")
    lines.append(f"abstracts  before {sum(abstracts_before.values())}  after {sum(abstracts_after.values())} "
                 f"placements of empty cells, "
                 f"{'same' if abstracts_before == abstracts_after else 'different'}")
    lines.append(f"XOR        {arguments.threads} threads, {tiles} tiles of {TILE_UM:g} um")
    lines.append("")

    header = ("layer", "layer/dt", "class", "shapes before", "shapes after",
              "XOR area um2", "text diffs", "changed")
    lines += table_lines(header, [(row["name"], format_key(row["key"]), row["kind"], str(row["before"]),
                                   str(row["after"]), row["area"], row["texts"],
                                   "yes" if row["changed"] else "no") for row in rows], 3)
    lines.append("")

    changed = [row for row in rows if row["changed"]]
    lines.append(f"changed masks: {len(changed)}")
    if changed:
        lines += table_lines(("layer", "layer/dt", "class", "extent of the changes (um)"),
                             [(row["name"], format_key(row["key"]), row["kind"], format_box(row["box"]))
                              for row in changed], 4)
    lines.append("")

    # Verdict
    problems = []
    if before.top_names != [arguments.top] or after.top_names != [arguments.top]:
        problems.append(f"top cells other than {arguments.top} alone")
    if die_before != die_after:
        problems.append("die box differs")
    if abstracts_before != abstracts_after:
        moved = (abstracts_before - abstracts_after) + (abstracts_after - abstracts_before)
        problems.append("abstract placements differ: " + ", ".join(sorted({name for name, _ in moved})))
    for row in rows:
        if row["kind"] == "unknown":
            problems.append(f"unknown layer {format_key(row['key'])}")
    for row in changed:
        if row["kind"] == "base":
            problems.append(f"base layer {row['name']} {format_key(row['key'])} changed")

    total_seconds = time.monotonic() - started
    lines.append(f"run time   read {read_seconds:.1f} s, XOR {xor_seconds:.1f} s, "
                 f"texts {text_seconds:.1f} s, total {total_seconds:.1f} s")
    if problems:
        lines.append("MASKS FAIL: " + "; ".join(problems))
        return 1
    lines.append("MASKS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="kpn_top")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1
    arguments.threads = max(1, min(arguments.threads, MAX_THREADS))

    # Remove an old report first, so that a crash leaves no stale verdict behind.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    lines = []
    try:
        status = compare(arguments, lines)
    except CompareError as error:
        lines.append(f"MASKS FAIL: comparison not made, {error}")
        status = 1
    except Exception as error:
        traceback.print_exc()
        lines.append(f"MASKS FAIL: comparison crashed, {type(error).__name__}: {error}")
        status = 1

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    folder = os.path.dirname(arguments.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write(report)
    os.replace(partial, arguments.output)
    return status


if __name__ == "__main__":
    sys.exit(main())
