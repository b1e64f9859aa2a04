#!/usr/bin/env python3
"""Hold the floorplan and placement of mmse to their targets.

Usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF

Exits 1 on any miss, and on a file that is missing or can't be read.
"""

import os
import re
import statistics
import sys
from pathlib import Path

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
# Outline fixed at RTL freeze
DIE_SIZE = (197.10, 157.68)
MACRO = "fakeregfile_128x64"
MACRO_HALO = 2.0
TOP_LAYER = 7
BUS_STAGE_INSET = 30.0
BUS_STAGE_TOLERANCE = 10.0
CLOCK_PIN_TOLERANCE = 0.02

SIDES = {
    "west": (r"in_.*|apb_.*|rst_n|scan_.*", {"M4", "M6"}),
    "east": (r"wt_.*", {"M4", "M6"}),
    "north": (r"clk|bus_in_.*", {"M5", "M7"}),
    "south": (r"bus_out_.*", {"M5", "M7"}),
}

# Slices 0 and 1 face east (mirrored about y), slices 2 and 3 west, and the
# Gram macros face the factor logic to their east.
ORIENTATIONS = {"slice0": "FN", "slice1": "FN", "gram": "FN", "slice2": "N", "slice3": "N"}
COLUMN_ORDER = ["slice0", "slice1", "gram", "slice2", "slice3"]

FLOW_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef"]

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def check(condition, text):
    (passed if condition else miss)(text)


def master_sizes():
    sizes = {}
    for name in LEF_FILES:
        text = (LEF_DIR / name).read_text()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y = float(x) / self.units, float(y) / self.units
            self.rows.append((x, y, x + int(count) * float(step) / self.units, y + 0.27))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, _, x, y, orient = found.groups()
                self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)
            else:
                name, master = entry.split()[1:3]
                self.components[unescape(name)] = (master, None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            if re.search(r"\+ USE (POWER|GROUND)", entry):
                continue
            name = unescape(entry.split()[1])
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if shape and place:
                x, y = int(place[1]), int(place[2])
                box = [(x + int(shape[2])) / self.units, (y + int(shape[3])) / self.units,
                       (x + int(shape[4])) / self.units, (y + int(shape[5])) / self.units]
                self.pins[name] = (shape[1], box)
            else:
                self.pins[name] = (None, None)
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = unescape(entry.split()[1])
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER)\s+(M\d+|Pad)", text))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            return []
        return [entry.strip() for entry in found[1].split(";") if entry.strip().startswith("-")]


def column_of(name):
    if found := re.match(r"gen_gram\[(\d)\]\.", name):
        return "gram", int(found[1])
    if found := re.match(r"gen_set\[(\d)\]\.gen_macro\[(\d)\]\.", name):
        return f"slice{found[2]}", int(found[1])
    return None, None


def check_outline(floorplan, sizes):
    x0, y0, x1, y1 = floorplan.die
    aspect = (x1 - x0) / (y1 - y0)
    check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f} (target {ASPECT_RATIO})")
    check(abs((x1 - x0) - DIE_SIZE[0]) < 0.005 and abs((y1 - y0) - DIE_SIZE[1]) < 0.005,
          f"die {x1 - x0:.2f} x {y1 - y0:.2f} um (fixed at {DIE_SIZE[0]:.2f} x {DIE_SIZE[1]:.2f})")
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[3] for r in floorplan.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.1f}% of a {core_area:.0f} um2 core (target {UTILIZATION}%)")
    return core


def check_macros(placed, sizes):
    width, height = sizes[MACRO]
    columns = {}
    for name, (master, x, y, orient) in placed.components.items():
        if master != MACRO:
            continue
        column, level = column_of(name)
        if column is None:
            miss(f"macro {name} belongs to no slice or to the Gram buffers")
            continue
        check(orient == ORIENTATIONS[column], f"{name} orientation {orient} (target {ORIENTATIONS[column]})")
        columns.setdefault(column, []).append((level, x, y))
    check(sum(len(stack) for stack in columns.values()) == 15, "15 macros placed")
    for column, stack in columns.items():
        stack.sort()
        xs = {x for _, x, _ in stack}
        abutted = all(abs(upper[2] - lower[2] - height) < 1e-3 for lower, upper in zip(stack, stack[1:]))
        check(len(stack) == 3 and len(xs) == 1 and abutted, f"{column}: three macros stacked and abutted")
    lefts = [min(x for _, x, _ in columns.get(column, [(0, 0, 0)])) for column in COLUMN_ORDER]
    check(lefts == sorted(lefts), "macro columns west to east: " + ", ".join(f"{c} {x:.1f}" for c, x in zip(COLUMN_ORDER, lefts)))
    return {column: (stack[0][1], stack[0][1] + width, stack[0][2], stack[-1][2] + height) for column, stack in columns.items()}


def check_keepouts(placed, boxes):
    for column, (x0, x1, y0, y1) in boxes.items():
        inside = [row for row in placed.rows
                  if row[0] < x1 + MACRO_HALO - 1e-3 and row[2] > x0 - MACRO_HALO + 1e-3
                  and row[1] < y1 + MACRO_HALO - 1e-3 and row[3] > y0 - MACRO_HALO + 1e-3]
        check(not inside, f"{column}: no row within {MACRO_HALO} um of the macros")
    taps = sum(1 for master, *_ in placed.components.values() if master.startswith("TAPCELL"))
    check(taps > 0, f"{taps} tap cells")


def mean_position(placed, pattern):
    spots = [(x, y) for name, (master, x, y, _) in placed.components.items() if x is not None and re.match(pattern, name)]
    if not spots:
        return None
    return statistics.mean(s[0] for s in spots), statistics.mean(s[1] for s in spots)


def check_columns(placed, boxes, core):
    for slice_index in range(4):
        where = mean_position(placed, rf"gen_lane\[({2 * slice_index}|{2 * slice_index + 1})\]\.")
        x0, x1, _, _ = boxes[f"slice{slice_index}"]
        if where is None:
            miss(f"slice {slice_index}: no lane cells found")
        elif slice_index < 2:
            check(where[0] > x1, f"slice {slice_index}: lanes east of their macros (mean x {where[0]:.1f} > {x1:.1f})")
        else:
            check(where[0] < x0, f"slice {slice_index}: lanes west of their macros (mean x {where[0]:.1f} < {x0:.1f})")
    west = mean_position(placed, r"(u_in_link|u_apb_regs|u_reset_sync)")
    check(west is not None and west[0] < boxes["slice0"][0], "input link, APB and resets west of slice 0")
    east = mean_position(placed, r"u_wt_link\.")
    check(east is not None and east[0] > boxes["slice3"][1], "output link east of slice 3")
    for pattern, label, target in ((r"u_bus_pipe\.stage_", "first bus stage", core[3] - BUS_STAGE_INSET),
                                   (r"u_bus_pipe\.bus_out_", "second bus stage", core[1] + BUS_STAGE_INSET)):
        where = mean_position(placed, pattern)
        check(where is not None and where[0] > boxes["slice3"][1] and abs(where[1] - target) <= BUS_STAGE_TOLERANCE,
              f"{label} in the corridor near y {target:.1f}" + (f" (at {where[0]:.1f}, {where[1]:.1f})" if where else ""))


def check_pins(placed):
    x0, y0, x1, y1 = placed.die
    wrong = []
    for name, (layer, box) in sorted(placed.pins.items()):
        if layer is None:
            wrong.append(f"{name} not placed")
            continue
        touches = [side for side, hit in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                          ("south", box[1] <= y0), ("north", box[3] >= y1)) if hit]
        wanted = next((side for side, (pattern, _) in SIDES.items() if re.fullmatch(pattern, name)), None)
        if wanted is None:
            wrong.append(f"{name} belongs to no interface")
        elif touches != [wanted] or layer not in SIDES[wanted][1]:
            wrong.append(f"{name} on {'/'.join(touches) or 'no edge'} {layer}, not {wanted} {'/'.join(sorted(SIDES[wanted][1]))}")
    check(not wrong, f"{len(placed.pins)} pins by interface, side and layer" + (f"; {len(wrong)} not: {wrong[:5]}" if wrong else ""))

    def middle_x(name):
        box = placed.pins.get(name, (None, None))[1]
        return None if box is None else round((box[0] + box[2]) / 2, 3)

    clock = middle_x("clk")
    middle = (x0 + x1) / 2
    check(clock is not None and abs(clock - middle) <= CLOCK_PIN_TOLERANCE * (x1 - x0),
          f"clk in the middle of the north edge (x {clock}, middle {middle:.2f})")
    unaligned = [name for name in placed.pins
                 if name.startswith("bus_in_") and middle_x(name) != middle_x(name.replace("bus_in_", "bus_out_"))]
    check(not unaligned, "bus_out pins straight below their bus_in pins" + (f" ({len(unaligned)} not)" if unaligned else ""))


def check_layers(placed):
    settings = FLOW_SETTINGS.read_text()
    ranges = re.findall(r"^set (signal|clock)_layers M\d+-M(\d+)", settings, re.M)
    check(len(ranges) == 2 and all(int(top) <= TOP_LAYER for _, top in ranges), f"flow's routing layers end at or below M{TOP_LAYER}")
    high = sorted(layer for layer in placed.wire_layers if layer == "Pad" or int(layer[1:]) > TOP_LAYER)
    check(not high, f"no wire or pin above M{TOP_LAYER}" + (f" (found {', '.join(high)})" if high else ""))


def driver(placed, net, pins):
    return next(((inst, pin) for inst, pin in placed.nets.get(net, []) if inst != "PIN" and pin in pins), None)


def check_scan(placed):
    flops = {name: master for name, (master, *_) in placed.components.items() if re.match(r"(S?DFF|SDF|DHL|DLL)", master)}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF") and not name.startswith("u_reset_sync"))
    check(not plain, f"{len(flops)} registers scan-capable, the reset synchronizers aside" + (f" ({len(plain)} not: {plain[:3]})" if plain else ""))

    net_of = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    out_of = {net_of.get((name, "QN")): name for name in flops}
    seen = set()
    for chain in range(8):
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        source = driver(placed, net, {"Y", "QN"})
        length, last, cells = 0, None, []
        while source:
            inst, pin = source
            if inst in cells:
                break
            if pin == "Y" and not placed.components[inst][0].startswith("SDF"):
                net = net_of.get((inst, "A"))
            elif inst in flops:
                cells.append(inst)
                net = net_of.get((inst, "SI"))
            else:
                break
            if net is None or ("PIN", f"scan_in[{chain}]") in placed.nets.get(net, []):
                break
            source = driver(placed, net, {"Y", "QN"})
        stitched = bool(cells) and net is not None and ("PIN", f"scan_in[{chain}]") in placed.nets.get(net, [])
        check(stitched, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(cells)} registers")
        if cells:
            check("first_stage" not in cells[0], f"chain {chain} does not end on a synchronizer's first stage")
        seen.update(cells)
    # Spare flops stay off the chains until a fix uses them.
    scan_flops = {name for name, master in flops.items() if master.startswith("SDF") and not name.startswith("spare_")}
    check(seen == scan_flops, f"every scan flop in one chain ({len(seen)} of {len(scan_flops)}), spare flops aside")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        sizes = master_sizes()
        floorplan = Def(sys.argv[1])
        placed = Def(sys.argv[2])
    except (OSError, TypeError, ValueError) as error:
        print(f"MISS  can't read the inputs: {error}")
        return 1
    core = check_outline(floorplan, sizes)
    check(placed.die == floorplan.die, "placed die equals the floorplan's")
    boxes = check_macros(placed, sizes)
    if len(boxes) == 5:
        check_keepouts(placed, boxes)
        check_columns(placed, boxes, core)
    else:
        miss("macro columns incomplete, so keep-outs and columns are not checked")
    check_pins(placed)
    check_layers(placed)
    check_scan(placed)
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
