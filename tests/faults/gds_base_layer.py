#!/usr/bin/env python3
# deliberate test bug: one active shape is drawn into the top cell of the final GDS
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

from built import build_dir, fail

TOP = "mmse"
LAYER = "Active drawing"
SIZE_UM = 0.5
INSET_UM = 1.0


def kit_layer(name):
    """Layer and datatype of a named layer in the kit's KLayout layer properties"""
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "KLayout"
    files = sorted(folder.glob("*.lyp"))
    if len(files) != 1:
        fail(f"{folder}: {len(files)} layer property files, not one")
    for entry in ElementTree.parse(files[0]).getroot().iter("properties"):
        words = " ".join((entry.findtext("name") or "").split()[3:])
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if words == name and source:
            return int(source[1]), int(source[2])
    fail(f"no layer {name} in {files[0]}")


folder = build_dir() if len(sys.argv) > 1 else Path("build/mmse_release")
path = folder / "final.gds"
if not path.is_file():
    fail(f"no {path}")
if folder.is_symlink():
    fail(f"{folder} is a link, so the damage would reach the build it points to")

layout = db.Layout()
layout.read(str(path))
top = layout.cell(TOP)
if top is None:
    fail(f"no cell {TOP} in {path}")
layer, datatype = kit_layer(LAYER)
index = layout.layer(layer, datatype)

# The shape sits inside the die's lower-left corner, where no cell draws
# active, so that it cannot merge into an existing shape.
corner = top.dbbox().p1
box = db.DBox(corner.x + INSET_UM, corner.y + INSET_UM, corner.x + INSET_UM + SIZE_UM, corner.y + INSET_UM + SIZE_UM)
if not top.begin_shapes_rec_touching(index, box).at_end():
    fail(f"{LAYER} is already drawn at {box}")
top.shapes(index).insert(box)

# The damaged copy replaces the file by a rename, so a linked or hard-linked
# original is never written through.
options = db.SaveLayoutOptions()
options.format = "GDS2"
temporary = path.with_name(path.name + ".fault")
layout.write(str(temporary), options)
os.replace(temporary, path)
print(f"{LAYER} ({layer}/{datatype}) box {box} um added to {TOP} in {path}")
