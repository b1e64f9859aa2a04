#!/usr/bin/env python3
"""Mask layers that differ between two GDS streams of mmse, in KLayout's Python.

Usage: $PYTHON_EXE scripts/gds_layers.py OLD.gds NEW.gds [--top mmse] [--report FILE]
       [--layer-name LAYER/DATATYPE=NAME ...] [--allowed LAYER ...]
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

ROUTING_NAME = re.compile(r"^[MV][1-9]$")
ROUTING_PURPOSES = {"drawing", "pin", "label"}
LISTED = 10


class CheckError(Exception):
    pass


# Layer names of the kit
def kit_layers():
    """{(layer, datatype): (name, routing)} from the kit's KLayout technology and layer properties."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("FLOW_HOME is not set, so the kit's layer table cannot be read")
    folder = Path(flow) / "platforms" / "asap7" / "KLayout"
    technologies = sorted(folder.glob("*.lyt"))
    if len(technologies) != 1:
        raise CheckError(f"{folder}: expected one technology file, found {len(technologies)}")
    technology = ElementTree.parse(technologies[0]).getroot()
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise CheckError(f"{technologies[0]}: no layer-properties_file")

    names = {}
    for entry in ElementTree.parse(folder / properties_file).getroot().iter():
        if entry.tag not in {"properties", "group-members"}:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        words = (entry.findtext("name") or "").split()
        # Names read "19 / 0 M1 drawing", so drop the numbers.
        while words and (words[0].isdigit() or words[0] == "/"):
            words.pop(0)
        if match and words:
            routing = bool(ROUTING_NAME.match(words[0])) and len(words) == 2 and words[1].lower() in ROUTING_PURPOSES
            names[(int(match.group(1)), int(match.group(2)))] = (" ".join(words), routing)

    # The LEF/DEF map of the technology names a few numbers that the layer
    # properties leave blank (DIEAREA on 235/0).
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            key = (int(layer), int(datatype))
            if key not in names:
                stem, _, purpose = name.partition(".")
                names[key] = (name, bool(ROUTING_NAME.match(stem)) and purpose in {"", "PIN", "LABEL"})
    if not names:
        raise CheckError(f"{folder}: no layer names found")
    return names


def extra_names(pairs):
    names = {}
    for pair in pairs:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", pair)
        if not match:
            raise CheckError(f"--layer-name {pair}: expected LAYER/DATATYPE=NAME")
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), False)
    return names


# Layouts
def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    return layout, top, others, text_layers(layout)


def used_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def wiring_cells(layout, names):
    """Cells without children whose shapes all lie on routing layers, which are the vias."""
    routing = {index for key, index in used_layers(layout).items() if names.get(key, ("", False))[1]}
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        if all(cell.shapes(index).is_empty() for index in layout.layer_indexes() if index not in routing):
            found.add(cell.name)
    return found


def placements(layout, top, wiring):
    """Placed cells of the top cell as a Counter of (name, cell, transformation, array) and the via count."""
    placed = Counter()
    vias = 0
    for instance in top.each_inst():
        cell = instance.cell.name
        if cell in wiring:
            vias += 1
            continue
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
        name = instance.property(1)
        placed[(str(name) if name is not None else "", cell, str(instance.dcplx_trans) + array)] += 1
    return placed, vias


# Geometry
def layer_xor(old, new, old_index, new_index, store):
    """XOR area in um2, polygon count and text count of one layer, flattened from the top cells."""
    old_top, new_top = old[1], new[1]
    old_region = db.Region(old_top.begin_shapes_rec(old_index), store) if old_index is not None else db.Region()
    new_region = db.Region(new_top.begin_shapes_rec(new_index), store) if new_index is not None else db.Region()
    if old_index is None:
        difference = new_region
    elif new_index is None:
        difference = old_region
    else:
        difference = old_region ^ new_region
    area = difference.area() * old[0].dbu * old[0].dbu
    count = difference.count()

    # Regions drop text objects, so labels are compared by string and position.
    old_texts = flat_texts(old_top, old_index, old[3])
    new_texts = flat_texts(new_top, new_index, new[3])
    texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return area, count, texts


def text_layers(layout):
    """Layer indexes that hold a text in any cell."""
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in found and next(cell.shapes(index).each(db.Shapes.STexts), None) is not None:
                found.add(index)
    return found


def flat_texts(top, index, with_texts):
    texts = Counter()
    if index not in with_texts:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="mmse")
    parser.add_argument("--report", help="also write the lines to this file")
    parser.add_argument("--layer-name", action="append", default=[],
                        help="name a layer that the kit does not name, such as 31/0=REGIONS; it never counts as routing")
    parser.add_argument("--allowed", nargs="+", default=[],
                        help="the only routing layers that may differ, such as M1 V1 M2; all routing layers if not given")
    args = parser.parse_args()
    lines = []

    def say(line):
        lines.append(line)
        print(line, flush=True)

    start = time.time()
    status = 0
    try:
        status = compare(args, say)
    except (CheckError, RuntimeError, OSError) as error:
        say(f"ERROR: {error}")
        status = 1
    say(f"GDS comparison: {'FAIL' if status else 'PASS'} in {time.time() - start:.0f} s")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


def compare(args, say):
    names = kit_layers()
    extra = extra_names(args.layer_name)
    named = [f"{layer}/{datatype}" for layer, datatype in extra if (layer, datatype) in names]
    if named:
        raise CheckError(f"--layer-name gives a layer that the kit already names: {', '.join(named)}")
    names.update(extra)
    old = read_layout(args.old, args.top)
    new = read_layout(args.new, args.top)
    say(f"old: {args.old}, top cell {args.top}, {old[0].cells()} cells")
    say(f"new: {args.new}, top cell {args.top}, {new[0].cells()} cells")
    faults = []
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise CheckError(f"database units differ: {old[0].dbu} and {new[0].dbu} um")
    for side, layout in (("old", old), ("new", new)):
        if layout[2]:
            faults.append(f"{side} layout has further top cells: {', '.join(layout[2][:LISTED])}")

    # Every layer must have a name before anything is compared.
    old_layers = used_layers(old[0])
    new_layers = used_layers(new[0])
    keys = sorted(set(old_layers) | set(new_layers))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise CheckError(f"layers without a name in the kit's layer table: {', '.join(unknown)}")

    # Placements of the top cell
    old_wiring = wiring_cells(old[0], names)
    new_wiring = wiring_cells(new[0], names)
    old_placed, old_vias = placements(*old[:2], old_wiring)
    new_placed, new_vias = placements(*new[:2], new_wiring)
    removed = old_placed - new_placed
    added = new_placed - old_placed
    say(f"placements: {sum(old_placed.values())} old and {sum(new_placed.values())} new cell instances in {args.top}, "
        f"{sum(removed.values())} only in old, {sum(added.values())} only in new "
        f"(via instances {old_vias} old, {new_vias} new, seen by the layer comparison)")
    for side, listed in (("only in old", removed), ("only in new", added)):
        for (name, cell, placement), count in list(listed.items())[:LISTED]:
            say(f"  {side}: {name or '(no name)'} {cell} {placement}" + (f" x{count}" if count > 1 else ""))
    if removed or added:
        faults.append("cell placements of the top cell differ")
    empty = sorted({layout.cell(index).name for layout, top, *_ in (old, new) for index in top.called_cells()
                    if layout.cell(index).is_empty()})
    if empty:
        say(f"note: cells without layout, whose content cannot be compared: {', '.join(empty)}")

    # Layers
    store = db.DeepShapeStore()
    store.threads = 2
    differing = []
    for key in keys:
        area, count, texts = layer_xor(old, new, old_layers.get(key), new_layers.get(key), store)
        if count == 0 and texts == 0:
            continue
        name, routing = names[key]
        differing.append((key, routing))
        side = "" if key in old_layers and key in new_layers else (" (only in old)" if key in old_layers else " (only in new)")
        say(f"{key[0]}/{key[1]}  {name}  XOR {area:.4f} um2  {count} shapes  {texts} texts  "
            f"{'routing' if routing else 'NOT ROUTING'}{side}")

    other = [f"{layer}/{datatype} {names[(layer, datatype)][0]}" for (layer, datatype), routing in differing if not routing]
    if other:
        faults.append(f"layers other than routing metal and via differ: {', '.join(other)}")
    if args.allowed:
        outside = [f"{layer}/{datatype} {names[(layer, datatype)][0]}" for (layer, datatype), routing in differing
                   if routing and names[(layer, datatype)][0].split()[0] not in args.allowed]
        if outside:
            faults.append(f"routing layers outside {' '.join(args.allowed)} differ: {', '.join(outside)}")
    say(f"layers: {len(keys)} compared, {len(differing)} differ "
        f"({len(differing) - len(other)} routing, {len(other)} other)")
    for fault in faults:
        say(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
