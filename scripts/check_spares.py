#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed mmse DEF to their plan.

Usage: check_spares.py FLOORPLAN_DEF LAYOUT_DEF

Exits 1 on any miss, and on a file that is missing or can't be read.
"""

import math
import re
import sys
from pathlib import Path

import numpy as np

import check_floorplan
from check_floorplan import MACRO, MACRO_HALO, Def, check, miss, unescape

# Cell and Vt flavour of every role in a group
ROLES = {
    "nand2_0": ("NAND2x1", "R"),
    "nand2_1": ("NAND2x1", "L"),
    "nor2_0": ("NOR2x1", "R"),
    "nor2_1": ("NOR2x1", "L"),
    "aoi21": ("AOI21x1", "R"),
    "oai21": ("OAI21x1", "R"),
    "aoi22": ("AOI22x1", "R"),
    "xor2": ("XOR2x1", "L"),
    "ao22": ("AO22x1", "L"),
    "flop": ("SDFHx1", "R"),
    "inv_0": ("INVx2", "R"),
    "inv_1": ("INVx2", "L"),
    "buf": ("BUFx4", "L"),
    "tiehi": ("TIEHIx1", "R"),
    "tielo": ("TIELOx1", "R"),
}
SPARE_NAME = re.compile(r"spare_g(\d{3})_(\w+)")

GRID_X_PITCH = 16.0
GRID_X_COUNT = 12
GRID_ROWS = 8
# A group covers two rows of about 3.6 um (up to 3.65 um, what rounds to it),
# the length that the 25 um reach allows for. It may sit up to its own length
# from its grid point along the rows, to clear a tap or a taken place, and up
# to its own height across them.
GROUP_LENGTH = 3.65
GROUP_HEIGHT = 0.54
REACH = 25.0
AREA_BUDGET = 300.0
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def master_pins():
    pins = {}
    for name in check_floorplan.LEF_FILES:
        text = (check_floorplan.LEF_DIR / name).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            pins[macro] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
    return pins


def read_regions(path):
    regions = {}
    for entry in Def.section(Path(path).read_text(), "REGIONS"):
        found = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found:
            regions[found[1]] = [int(value) for value in found.groups()[1:]]
    return regions


def read_layout_extras(path):
    """Placement status of the spares and the input ports, which Def drops"""
    text = Path(path).read_text()
    status = {}
    for entry in Def.section(text, "COMPONENTS"):
        name = unescape(entry.split()[1])
        if name.startswith("spare_"):
            found = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", entry)
            status[name] = found[1] if found else "UNPLACED"
    inputs = {unescape(entry.split()[1]) for entry in Def.section(text, "PINS")
              if re.search(r"\+ DIRECTION INPUT\b", entry)}
    return status, inputs


def core_of(floorplan):
    rows = floorplan.rows
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def grid_columns(regions, units, core):
    """The placement regions of the slices and the east band, with the bands between them"""
    boxes = sorted((x0 / units, x1 / units) for name, (x0, _, x1, _) in regions.items() if name.startswith("column_"))
    columns = []
    start = core[0]
    for x0, x1 in boxes:
        if x0 - start > 0.01:
            columns.append((start, x0))
        columns.append((x0, x1))
        start = x1
    if core[2] - start > 0.01:
        columns.append((start, core[2]))
    return columns


def grid_x(columns, floorplan, sizes):
    width = sizes[MACRO][0]
    macros = [x for master, x, _, _ in floorplan.components.values() if master == MACRO and x is not None]
    positions = []
    for x0, x1 in columns:
        stack = [x for x in macros if x0 <= x + width / 2 < x1]
        free = [(x0, x1)]
        if stack:
            low, high = max(x0, min(stack) - MACRO_HALO), min(x1, max(stack) + width + MACRO_HALO)
            free = [(a, b) for a, b in ((x0, low), (high, x1)) if b - a > 0.01]
        total = sum(b - a for a, b in free)
        count = math.ceil(total / GRID_X_PITCH - 1e-6)

        # Equal parts of the free width, counted across the stack
        for part in range(count):
            offset = (part + 0.5) * total / count
            for a, b in free:
                if offset <= b - a:
                    positions.append(a + offset)
                    break
                offset -= b - a
    return positions


def collect_groups(layout, status, sizes):
    groups = {}
    strangers = []
    for name, (master, x, y, _) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(name)
        if not found or found[2] not in ROLES:
            strangers.append(name)
            continue
        groups.setdefault(found[1], {})[found[2]] = (name, master, x, y)
    check(not strangers, "no spare cell of an unknown group or role" + (f" ({len(strangers)}: {strangers[:5]})" if strangers else ""))

    complete = {}
    for number, cells in sorted(groups.items()):
        wrong = [f"no {role}" for role in ROLES if role not in cells]
        for role, (name, master, x, y) in cells.items():
            cell, flavour = ROLES[role]
            if master != f"{cell}_ASAP7_75t_{flavour}":
                wrong.append(f"{role} is {master}, not {cell} {flavour}VT")
            if x is None or status.get(name) not in ("FIXED", "FIRM"):
                wrong.append(f"{role} {status.get(name, 'UNPLACED')}, not FIXED or FIRM")
        if wrong:
            miss(f"spare group g{number} incomplete: {'; '.join(wrong)}")
            continue
        boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y in cells.values()]
        complete[number] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    if groups:
        check(len(complete) == len(groups), f"{len(complete)} of {len(groups)} spare groups complete, with {len(ROLES)} cells of the planned masters, FIXED or FIRM")
    return groups, complete


def check_shapes(layout, sizes, groups, complete):
    blocked = []
    for master, x, y, _ in layout.components.values():
        if x is None:
            continue
        if master.startswith("TAPCELL"):
            blocked.append((x, y, x + sizes[master][0], y + sizes[master][1]))
        elif master == MACRO:
            blocked.append((x - MACRO_HALO, y - MACRO_HALO, x + sizes[master][0] + MACRO_HALO, y + sizes[master][1] + MACRO_HALO))
    blocked = np.array(blocked).reshape(-1, 4)

    wrong = []
    for number, (x0, y0, x1, y1) in sorted(complete.items()):
        if x1 - x0 > GROUP_LENGTH + 1e-3 or y1 - y0 > GROUP_HEIGHT + 1e-3:
            wrong.append(f"g{number} spans {x1 - x0:.2f} x {y1 - y0:.2f} um")

        # Cell by cell, since a shorter row can leave a tap inside the group's box.
        for name, master, x, y in groups[number].values():
            right, top = x + sizes[master][0], y + sizes[master][1]
            hits = (blocked[:, 0] < right - 1e-3) & (blocked[:, 2] > x + 1e-3) & (blocked[:, 1] < top - 1e-3) & (blocked[:, 3] > y + 1e-3)
            if hits.any():
                wrong.append(f"{name} on a tap or macro halo")
    check(not wrong, f"every complete group within two rows and {GROUP_LENGTH} um, clear of taps and macro halos"
          + (f"; {len(wrong)} not: {wrong[:5]}" if wrong else ""))


def check_grid(floorplan, regions, sizes, complete):
    core = core_of(floorplan)
    missing = [name for name in [f"column_slice{index}" for index in range(4)] + ["column_east"] if name not in regions]
    if missing:
        miss(f"floorplan has no region {', '.join(missing)}, so the spare grid is not checked")
        return None
    xs = grid_x(grid_columns(regions, floorplan.units, core), floorplan, sizes)
    check(len(xs) == GRID_X_COUNT, f"{len(xs)} grid x positions (planned {GRID_X_COUNT}): " + ", ".join(f"{x:.2f}" for x in xs))
    pitch = (core[3] - core[1]) / GRID_ROWS
    ys = [core[1] + (row + 0.5) * pitch for row in range(GRID_ROWS)]

    # Nearest free complete group for every grid point
    centres = {number: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for number, box in complete.items()}
    taken = set()
    worst = (0.0, 0.0)
    for y in ys:
        for x in xs:
            near = [(abs(cx - x) + abs(cy - y), number) for number, (cx, cy) in centres.items()
                    if number not in taken and abs(cx - x) <= GROUP_LENGTH and abs(cy - y) <= GROUP_HEIGHT]
            if not near:
                miss(f"no complete spare group within {GROUP_LENGTH} um in x and {GROUP_HEIGHT} um in y of grid point ({x:.2f}, {y:.2f})")
                continue
            number = min(near)[1]
            taken.add(number)
            cx, cy = centres[number]
            worst = (max(worst[0], abs(cx - x)), max(worst[1], abs(cy - y)))
    points = len(xs) * len(ys)
    check(len(taken) == points, f"{len(taken)} of {points} grid points hold a complete spare group"
          f" (grid pitch {pitch:.2f} um, largest offset {worst[0]:.2f} um in x, {worst[1]:.2f} um in y)")

    control = sorted(set(complete) - taken)
    outside = [f"g{number}" for number in control
               if not (core[0] <= complete[number][0] and complete[number][2] <= core[2]
                       and core[1] <= complete[number][1] and complete[number][3] <= core[3])]
    check(not outside, f"{len(control)} control-region groups inside the core" + (f" ({len(outside)} not: {outside[:5]})" if outside else ""))
    return len(taken), len(control)


def check_ties(layout, groups, pins, inputs):
    # Keep only real terminals, because routed nets also list wire points in brackets.
    nets = {net: [(inst, pin) for inst, pin in terms if inst == "PIN" or inst in layout.components]
            for net, terms in layout.nets.items()}
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of.setdefault(term, []).append(net)

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT_PORT" if pin in inputs else "PORT"
        return pins.get(layout.components[inst][0], {}).get(pin)

    def drivers(net):
        return [(inst, pin) for inst, pin in nets[net] if direction(inst, pin) in ("OUTPUT", "INPUT_PORT")]

    def driven_clock(attached):
        if len(attached) != 1 or attached[0].startswith("spare_"):
            return False
        sources = drivers(attached[0])
        return len(sources) == 1 and (sources[0][0] == "PIN" or not layout.components[sources[0][0]][0].startswith("TIELO"))

    known = {f"spare_g{number}_tie" for number in groups}
    strangers = sorted(net for net in nets if net.startswith("spare_") and net not in known)
    check(not strangers, "no spare net of an unknown group" + (f" ({len(strangers)}: {strangers[:5]})" if strangers else ""))

    bad_ties = 0
    wrong_inputs, used_outputs, bad_clocks = [], [], []
    for number, cells in sorted(groups.items()):
        tie = f"spare_g{number}_tie"
        members = {name for name, *_ in cells.values()}
        if tie not in nets:
            miss(f"tie net {tie} missing")
            bad_ties += 1
            continue
        terms = nets[tie]
        faults = []
        if drivers(tie) != [(f"spare_g{number}_tielo", "L")]:
            faults.append(f"driven by {['/'.join(term) for term in drivers(tie)]}, not spare_g{number}_tielo/L alone")
        outside = ["/".join(term) for term in terms if term[0] not in members]
        if outside:
            faults.append(f"reaches {outside[:5]} outside its group")
        for role, (name, master, *_) in cells.items():
            for pin, kind in pins.get(master, {}).items():
                if kind == "INPUT" and not (role == "flop" and pin == "CLK") and (name, pin) not in terms:
                    faults.append(f"misses input {name}/{pin}")
        if faults:
            miss(f"tie net {tie} {'; '.join(faults)}")
            bad_ties += 1

        for role, (name, master, *_) in cells.items():
            for pin, kind in pins.get(master, {}).items():
                attached = net_of.get((name, pin), [])
                if kind == "OUTPUT" and role != "tielo" and attached:
                    used_outputs.append(f"{name}/{pin} on {attached}")
                elif role == "flop" and pin == "CLK":
                    if not driven_clock(attached):
                        bad_clocks.append(f"{name}/CLK on {attached or 'no net'}")
                elif kind == "INPUT" and attached != [tie]:
                    wrong_inputs.append(f"{name}/{pin} on {attached or 'no net'}")

    check(bad_ties == 0, f"{len(groups) - bad_ties} of {len(groups)} tie nets driven by their own TIELOx1 alone and"
          " holding every input of their group but the flop's CLK, and nothing else")
    check(not wrong_inputs, "every spare input on its own tie net alone" + (f"; {len(wrong_inputs)} not: {wrong_inputs[:5]}" if wrong_inputs else ""))
    check(not used_outputs, "every spare output open" + (f"; {len(used_outputs)} not: {used_outputs[:5]}" if used_outputs else ""))
    check(not bad_clocks, "every spare flop's CLK on a driven net that is not a tie"
          + (f"; {len(bad_clocks)} not: {bad_clocks[:5]}" if bad_clocks else ""))


def check_reach(layout):
    names, spots, unplaced = [], [], 0
    for name, (master, x, y, _) in layout.components.items():
        if name.startswith("spare_") or master == MACRO or master.startswith(NOT_LOGIC):
            continue
        if x is None:
            unplaced += 1
            continue
        names.append(name)
        spots.append((x, y))
    check(unplaced == 0, f"{len(names)} standard cells placed" + (f", {unplaced} not, and they are left out of the distances" if unplaced else ""))
    if not spots:
        miss("no standard cells, so the distance to the spares is not checked")
        return
    cells = np.array(spots)

    by_role = {role: [] for role in ROLES}
    for name, (_, x, y, _) in layout.components.items():
        found = SPARE_NAME.fullmatch(name)
        if found and found[2] in ROLES and x is not None:
            by_role[found[2]].append((x, y))

    for role, spots in by_role.items():
        spares = np.array(spots)
        if len(spares) == 0:
            miss(f"{role}: no placed spare, so every cell is out of reach")
            continue
        nearest = np.empty(len(cells))
        for start in range(0, len(cells), 20000):
            chunk = cells[start:start + 20000]
            distance = np.abs(chunk[:, None, 0] - spares[None, :, 0]) + np.abs(chunk[:, None, 1] - spares[None, :, 1])
            nearest[start:start + 20000] = distance.min(axis=1)
        far = int(nearest.argmax())
        check(nearest[far] <= REACH, f"{role}: farthest cell {nearest[far]:.2f} um from a spare (limit {REACH:.0f} um),"
              f" {names[far]} at ({cells[far][0]:.2f}, {cells[far][1]:.2f})")


def check_layout(floorplan_path, layout_path, floorplan, layout, sizes):
    """The spare checks, printing into and counting with check_floorplan's misses"""
    try:
        pins = master_pins()
        regions = read_regions(floorplan_path)
        status, inputs = read_layout_extras(layout_path)
    except (OSError, TypeError, ValueError, IndexError) as error:
        miss(f"can't read the spare inputs: {error}")
        return
    if not floorplan.rows or not layout.components or not layout.nets:
        miss(f"floorplan without rows, or {layout_path} without COMPONENTS or NETS, so the spares are not checked")
        return
    if not status:
        miss(f"no spare cells in {layout_path}")
        return

    groups, complete = collect_groups(layout, status, sizes)
    check_shapes(layout, sizes, groups, complete)
    counts = check_grid(floorplan, regions, sizes, complete)
    check_ties(layout, groups, pins, inputs)
    check_reach(layout)

    spares = [master for name, (master, *_) in layout.components.items() if name.startswith("spare_")]
    unknown = sorted({master for master in spares if master not in sizes})
    if unknown:
        miss(f"spare masters not in the kit's LEF, so their area is not counted: {unknown[:5]}")
    area = sum(sizes[master][0] * sizes[master][1] for master in spares if master in sizes)
    grid, control = counts if counts else ("?", "?")
    check(area <= AREA_BUDGET, f"spare area {area:.1f} um2 (limit {AREA_BUDGET:.0f} um2): {len(groups)} groups"
          f" ({grid} grid, {control} control), {len(spares)} cells")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        sizes = check_floorplan.master_sizes()
        floorplan = Def(sys.argv[1])
        layout = Def(sys.argv[2])
    except (OSError, TypeError, ValueError) as error:
        print(f"MISS  can't read the inputs: {error}")
        return 1
    check_layout(sys.argv[1], sys.argv[2], floorplan, layout, sizes)
    misses = check_floorplan.misses
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
