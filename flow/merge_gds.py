import argparse
import re
import sys

import klayout.db as db


def read_layout(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells take their layout from the kit's GDS, never from their LEF
    # abstracts. A macro without GDS stays an empty cell.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.cells
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def empty_cells(layout, top):
    names = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            names.append(cell.name)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may stay empty")
    parser.add_argument("--top", default="mmse")
    args = parser.parse_args()

    layout = read_layout(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    allowed = re.compile(args.allow_empty)
    missing = [name for name in empty_cells(layout, top) if not allowed.match(name)]
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(missing[:10])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.gds_file)
    print(f"merge_gds: wrote {args.gds_file} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
