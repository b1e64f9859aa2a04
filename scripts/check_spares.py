#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed mmse DEF to their plan.

Usage: check_spares.py [--fixed] FLOORPLAN_DEF LAYOUT_DEF

--fixed is for a layout that carries a metal fix. The spares that the fix
uses are listed and held to the fix's rules, and the others to the plan.

Exits 1 on any miss, and on a file that is missing or can't be read.
"""

import math
import re
import sys
from pathlib import Path

import numpy as np

import check_floorplan
from check_floorplan import MACRO, MACRO_HALO, Def, check, miss, passed, unescape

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
TIE_NAME = re.compile(r"spare_g\d{3}_tie")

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


class Netlist:
    """Terminals of the layout's nets and the direction of each"""

    def __init__(self, layout, pins, inputs):
        self.layout, self.pins, self.inputs = layout, pins, inputs

        # Keep only real terminals, because routed nets also list wire points in brackets.
        self.nets = {net: [(inst, pin) for inst, pin in terms if inst == "PIN" or inst in layout.components]
                     for net, terms in layout.nets.items()}
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of.setdefault(term, []).append(net)

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT_PORT" if pin in self.inputs else "PORT"
        return self.pins.get(self.layout.components[inst][0], {}).get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if self.direction(inst, pin) in ("OUTPUT", "INPUT_PORT")]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if self.direction(inst, pin) in ("INPUT", "PORT")]

    def driven_clock(self, attached):
        if len(attached) != 1 or attached[0].startswith("spare_"):
            return False
        sources = self.drivers(attached[0])
        return len(sources) == 1 and (sources[0][0] == "PIN" or not self.layout.components[sources[0][0]][0].startswith("TIELO"))


def check_ties(layout, groups, pins, inputs):
    netlist = Netlist(layout, pins, inputs)
    nets, net_of, drivers, driven_clock = netlist.nets, netlist.net_of, netlist.drivers, netlist.driven_clock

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


def fix_pins(role, master, pins):
    """Signal pins of a spare, the flop's clock aside, which stays on the tree"""
    return [(pin, kind) for pin, kind in pins.get(master, {}).items()
            if kind in ("INPUT", "OUTPUT") and not (role == "flop" and pin == "CLK")]


def find_used(netlist, groups, pins):
    used = {}
    for number, cells in sorted(groups.items()):
        tie = f"spare_g{number}_tie"
        members = {name for name, *_ in cells.values()}
        for role, (name, master, *_) in cells.items():
            attached = {pin: netlist.net_of.get((name, pin), []) for pin, _ in fix_pins(role, master, pins)}

            # The TIELO always drives the tie net, so it counts as used only
            # when that net also reaches beyond the inputs of its own group.
            if role == "tielo":
                beyond = [term for net in attached.get("L", []) for term in netlist.nets[net]
                          if term != (name, "L") and not (term[0] in members and netlist.direction(*term) == "INPUT")]
                taken = bool(beyond)
            else:
                taken = any(net != tie for on in attached.values() for net in on)
            if taken:
                used[name] = (number, role, master)
    return used


def check_fixed_ties(layout, groups, pins, inputs):
    netlist = Netlist(layout, pins, inputs)
    nets, net_of = netlist.nets, netlist.net_of
    tie_nets = {net for net in nets if TIE_NAME.fullmatch(net)}

    # Nets of a fix may be named after its spares, so only an unknown group is wrong.
    strangers = sorted(net for net in nets if net.startswith("spare_")
                       and ((found := SPARE_NAME.fullmatch(net)) is None or found[1] not in groups))
    check(not strangers, "no spare net of an unknown group" + (f" ({len(strangers)}: {strangers[:5]})" if strangers else ""))

    # Used spares
    used = find_used(netlist, groups, pins)
    order = list(ROLES)
    for name, (number, role, master) in sorted(used.items(), key=lambda item: (item[1][0], order.index(item[1][1]))):
        on = [f"{pin}={' and '.join(net_of.get((name, pin), [])) or 'open'}"
              for pin, kind in pins.get(master, {}).items() if kind in ("INPUT", "OUTPUT")]
        print(f"used  g{number} {role:7} {master:20} {name}: {' '.join(on)}")
    total = sum(len(cells) for cells in groups.values())
    touched = sorted({number for number, *_ in used.values()})
    if used:
        passed(f"{len(used)} spares used in {len(touched)} group{'s' if len(touched) > 1 else ''}"
               f" ({', '.join(f'g{number}' for number in touched)}), {total - len(used)} unused")
    else:
        miss(f"no spare is used, so the layout carries no fix on the spares; {total} unused")

    bad_ties = 0
    wrong_inputs, used_outputs, bad_clocks, tied_inputs, bad_outputs = [], [], [], [], []
    for number, cells in sorted(groups.items()):
        tie = f"spare_g{number}_tie"
        members = {name for name, *_ in cells.values()}
        if tie not in nets:
            miss(f"tie net {tie} missing")
            bad_ties += 1
            continue
        terms = nets[tie]
        faults = []
        if netlist.drivers(tie) != [(f"spare_g{number}_tielo", "L")]:
            faults.append(f"driven by {['/'.join(term) for term in netlist.drivers(tie)]}, not spare_g{number}_tielo/L alone")
        outside = ["/".join(term) for term in terms if term[0].startswith("spare_") and term[0] not in members]
        if outside:
            faults.append(f"reaches {outside[:5]} outside its group")
        for role, (name, master, *_) in cells.items():
            if name in used:
                continue
            for pin, kind in fix_pins(role, master, pins):
                if kind == "INPUT" and (name, pin) not in terms:
                    faults.append(f"misses input {name}/{pin}")
        if faults:
            miss(f"tie net {tie} {'; '.join(faults)}")
            bad_ties += 1

        for role, (name, master, *_) in cells.items():
            for pin, kind in pins.get(master, {}).items():
                attached = net_of.get((name, pin), [])
                if role == "flop" and pin == "CLK":
                    if not netlist.driven_clock(attached):
                        bad_clocks.append(f"{name}/CLK on {attached or 'no net'}")
                elif kind == "INPUT" and name not in used:
                    if attached != [tie]:
                        wrong_inputs.append(f"{name}/{pin} on {attached or 'no net'}")
                elif kind == "INPUT":
                    if not attached:
                        tied_inputs.append(f"{name}/{pin} open")
                    elif len(attached) > 1:
                        tied_inputs.append(f"{name}/{pin} on several nets ({' and '.join(attached)})")
                    elif attached[0] in tie_nets:
                        tied_inputs.append(f"{name}/{pin} on tie net {attached[0]}")
                elif kind == "OUTPUT" and name not in used:
                    if role != "tielo" and attached:
                        used_outputs.append(f"{name}/{pin} on {attached}")
                elif kind == "OUTPUT":
                    if not attached:
                        bad_outputs.append(f"{name}/{pin} open, driving nothing")
                    for net in attached:
                        if not netlist.loads(net):
                            bad_outputs.append(f"{name}/{pin} on {net}, which has no load")
                        others = [term for term in netlist.drivers(net) if term != (name, pin)]
                        if others:
                            bad_outputs.append(f"{name}/{pin} on {net} beside driver {'/'.join(others[0])}")

    check(bad_ties == 0, f"{len(groups) - bad_ties} of {len(groups)} tie nets driven by their own TIELOx1 alone and"
          " holding every input of their group's unused spares but the flop's CLK, and no spare of another group")
    check(not wrong_inputs, "every input of an unused spare on its own tie net alone"
          + (f"; {len(wrong_inputs)} not: {wrong_inputs[:5]}" if wrong_inputs else ""))
    check(not used_outputs, "every output of an unused spare open" + (f"; {len(used_outputs)} not: {used_outputs[:5]}" if used_outputs else ""))
    check(not tied_inputs, "every input of a used spare on one net, and on no spare tie net"
          + (f"; {len(tied_inputs)} not: {', '.join(tied_inputs[:5])}" if tied_inputs else ""))
    check(not bad_outputs, "every output of a used spare driving at least one load, with no other driver"
          + (f"; {len(bad_outputs)} not: {', '.join(bad_outputs[:5])}" if bad_outputs else ""))
    check(not bad_clocks, "every spare flop's CLK on a driven net that is not a tie"
          + (f"; {len(bad_clocks)} not: {bad_clocks[:5]}" if bad_clocks else ""))
    return used


def nearest_distance(cells, spares):
    nearest = np.empty(len(cells))
    for start in range(0, len(cells), 20000):
        chunk = cells[start:start + 20000]
        distance = np.abs(chunk[:, None, 0] - spares[None, :, 0]) + np.abs(chunk[:, None, 1] - spares[None, :, 1])
        nearest[start:start + 20000] = distance.min(axis=1)
    return nearest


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
        return None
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
        nearest = nearest_distance(cells, spares)
        far = int(nearest.argmax())
        check(nearest[far] <= REACH, f"{role}: farthest cell {nearest[far]:.2f} um from a spare (limit {REACH:.0f} um),"
              f" {names[far]} at ({cells[far][0]:.2f}, {cells[far][1]:.2f})")
    return cells


def report_unused_reach(layout, used, cells):
    """What a further fix can still reach, given as information with no limit"""
    by_role = {role: [] for role in ROLES}
    for name, (_, x, y, _) in layout.components.items():
        found = SPARE_NAME.fullmatch(name)
        if found and found[2] in ROLES and x is not None and name not in used:
            by_role[found[2]].append((x, y))
    parts = []
    for role, spots in by_role.items():
        if spots:
            parts.append(f"{role} {nearest_distance(cells, np.array(spots)).max():.2f}")
        else:
            parts.append(f"{role} none left")
    print(f"info  farthest cell from an unused spare, by role, in um (no limit): {', '.join(parts)}")


def check_layout(floorplan_path, layout_path, floorplan, layout, sizes, fixed=False):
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
    if fixed:
        used = check_fixed_ties(layout, groups, pins, inputs)
    else:
        check_ties(layout, groups, pins, inputs)
    cells = check_reach(layout)
    if fixed and cells is not None:
        report_unused_reach(layout, used, cells)

    spares = [master for name, (master, *_) in layout.components.items() if name.startswith("spare_")]
    unknown = sorted({master for master in spares if master not in sizes})
    if unknown:
        miss(f"spare masters not in the kit's LEF, so their area is not counted: {unknown[:5]}")
    area = sum(sizes[master][0] * sizes[master][1] for master in spares if master in sizes)
    grid, control = counts if counts else ("?", "?")
    check(area <= AREA_BUDGET, f"spare area {area:.1f} um2 (limit {AREA_BUDGET:.0f} um2): {len(groups)} groups"
          f" ({grid} grid, {control} control), {len(spares)} cells")


def main():
    arguments = sys.argv[1:]
    fixed = arguments[:1] == ["--fixed"]
    if fixed:
        arguments = arguments[1:]
    if len(arguments) != 2 or any(argument.startswith("-") for argument in arguments):
        print(__doc__)
        return 1
    try:
        sizes = check_floorplan.master_sizes()
        floorplan = Def(arguments[0])
        layout = Def(arguments[1])
    except (OSError, TypeError, ValueError) as error:
        print(f"MISS  can't read the inputs: {error}")
        return 1
    check_layout(arguments[0], arguments[1], floorplan, layout, sizes, fixed)
    misses = check_floorplan.misses
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
