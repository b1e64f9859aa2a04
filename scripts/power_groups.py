#!/usr/bin/env python3
"""Power of a sign-off run by group: register-file clock pins, registers, clock tree, logic and repair buffers.

Usage: scripts/power_groups.py SIGNOFF_DIR [--limits LIMITS_TOML]
"""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

UNITS = ("u_in_link", "u_wt_link", "u_apb_regs", "u_sequencer", "u_recip", "gen_lane", "u_bus_pipe",
         "gen_gram", "gen_set")
REPAIR = ("rebuffer", "load_slew", "wire", "max_cap", "max_length", "split")
CLOCK_PINS = ("rclk", "wclk")


def fail(message):
    sys.exit(f"POWER GROUPS FAIL: {message}")


def need(path):
    if not path.is_file():
        fail(f"no {path}")
    return path


def unit_of(instance):
    if lane := re.match(r"gen_lane\[(\d+)\]", instance):
        return f"gen_lane[{lane[1]}]"
    prefix = re.split(r"[.\[]", instance, maxsplit=1)[0]
    return prefix if prefix in UNITS else "other"


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or math.isnan(value):
        fail(f"report.json has no figure {name}")
    return float(value)


# Energy of one transition on each clock pin of the macro, in J
def clock_pin_energy(liberty_path):
    text = liberty_path.read_text()
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt_unit = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not (cap_unit and volt_unit and cell):
        fail(f"{liberty_path}: no capacitive_load_unit, voltage_unit or cell")
    farads = float(cap_unit[1]) * {"ff": 1e-15, "pf": 1e-12}[cap_unit[2].lower()]
    # Liberty gives internal energy in units of capacitance times voltage squared.
    joules = farads * float(volt_unit[1]) ** 2
    energies = {}
    for pin in CLOCK_PINS:
        body = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not body:
            fail(f"{liberty_path}: no pin {pin}")
        values = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", body[1], re.S)
            if not table:
                fail(f"{liberty_path}: pin {pin} has no {edge}")
            numbers = [float(number) for number in table[1].split(",")]
            if max(numbers) - min(numbers) > 1e-9:
                print(f"note: {pin} {edge} depends on slew, taking the mean of {numbers}")
            values.append(sum(numbers) / len(numbers))
        energies[pin] = joules * sum(values) / 2
    return cell[1], energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--limits", type=Path, help="limits file, to split out its macro_mw")
    args = parser.parse_args()
    folder = args.signoff_dir

    report = json.loads(need(folder / "report.json").read_text())
    power_mw = figure(report, "power_mw")
    reported = {name: figure(report, f"{name}_power_mw")
                for name in ("macro", "clock", "sequential", "combinational", "leakage")}
    workload_ns = figure(report, "workload_ns")

    # Instances, and the timer's clock and register groups
    rows = need(folder / "power" / "instances.tsv").read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has no header line")
    instances = []
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        try:
            instances.append((fields[0], fields[1], *map(float, fields[2:6])))
        except (ValueError, IndexError):
            fail(f"instances.tsv line {number} unparsed: {line[:80]}")
    group_of = {name: group for group, name in
                re.findall(r"^GROUP (\w+) (\S+)$", need(folder / "power" / "clocks.log").read_text(), re.M)}
    if not group_of:
        fail("clocks.log has no GROUP lines")

    # Macro clock pins, from the macro's view and the workload's transitions
    libraries = sorted((folder / "power").glob("macro*.lib"))
    if not libraries:
        fail(f"no macro Liberty in {folder / 'power'}")
    energy = {}
    for path in libraries:
        name, pins = clock_pin_energy(path)
        energy[name] = pins
    activity = {}
    for pin, density in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}$',
                                   need(folder / "activity" / "activity.tcl").read_text(), re.M):
        activity[pin.replace("\\", "")] = float(density)

    groups = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    macros = collections.Counter()
    clock_transitions = 0.0
    for instance, cell, internal, switching, leak, total in instances:
        dynamic = (internal + switching) * 1e3
        if abs(internal + switching + leak - total) > 1e-15 + 1e-6 * abs(total):
            fail(f"{instance}: total differs from its parts")
        if cell in energy:
            macros[cell] += 1
            pin_mw = 0.0
            for pin, joules in energy[cell].items():
                density = activity.get(f"{instance}.{pin}")
                if density is None:
                    fail(f"no activity on {instance}.{pin}")
                pin_mw += joules * density * 1e3
                clock_transitions += density * workload_ns * 1e-9
            groups["macro clock pins"] += pin_mw
            groups["macro other pins"] += dynamic - pin_mw
            leakage["macro"] += leak * 1e3
            continue
        group = group_of.get(instance)
        if group == "clock":
            key = "clock tree"
        elif group == "sequential":
            key = f"registers {unit_of(instance)}"
        elif instance.startswith("hold"):
            key = "hold buffers"
        elif instance.startswith(REPAIR):
            key = "repair buffers"
        elif re.match(r"(input|output)\d+$", instance):
            key = "port buffers"
        else:
            key = f"logic {unit_of(instance)}"
        groups[key] += dynamic
        leakage[key.split()[0]] += leak * 1e3

    cell_sum = sum(row[5] for row in instances) * 1e3
    added = power_mw - cell_sum
    groups["macro_mw of the limits"] = added
    if args.limits:
        limits = tomllib.loads(need(args.limits).read_text())
        stated = limits.get("power", {}).get("macro_mw", {})
        expected = sum(stated.get(cell, 0.0) * count for cell, count in macros.items())
        if abs(expected - added) > 0.01:
            fail(f"power_mw exceeds the cells' sum by {added:.3f} mW, the limits' macro_mw gives {expected:.3f} mW")
    groups["leakage"] = sum(leakage.values())

    # Report
    order = ["macro clock pins", "macro other pins", "macro_mw of the limits"]
    order += sorted(key for key in groups if key.startswith("registers "))
    order += ["clock tree"]
    order += sorted(key for key in groups if key.startswith("logic "))
    order += ["hold buffers", "repair buffers", "port buffers", "leakage"]
    lanes = [key for key in order if "gen_lane[" in key]
    print(f"{'group':32s} {'mW':>9s} {'%':>6s}")
    for key in order:
        if key in groups:
            print(f"{key:32s} {groups[key]:9.3f} {100 * groups[key] / power_mw:6.1f}")
    for kind in ("registers", "logic"):
        keys = [key for key in lanes if key.startswith(kind)]
        print(f"{kind + ' gen_lane[*] together':32s} {sum(groups[key] for key in keys):9.3f}")
    total = sum(groups.values())
    print(f"{'sum':32s} {total:9.3f}")
    print(f"{'power_mw':32s} {power_mw:9.3f}")

    # Macro clock pin detail
    for cell, pins in energy.items():
        text = ", ".join(f"{pin} {joules * 1e12:.4g} pJ" for pin, joules in pins.items())
        print(f"{cell}: {macros[cell]} instances, energy per clock-pin transition {text}, "
              f"{clock_transitions:.0f} transitions on their clock pins in {workload_ns:.1f} ns")
    print(f"cells sum to {cell_sum:.3f} mW, sign-off adds {added:.3f} mW to its macros "
          f"({added / max(sum(macros.values()), 1):.3f} mW each)")

    # Against the timer's own groups, with leakage in each
    ours = {
        "macro": groups["macro clock pins"] + groups["macro other pins"] + added + leakage["macro"],
        "clock": groups["clock tree"] + leakage["clock"],
        "sequential": sum(groups[key] for key in groups if key.startswith("registers ")) + leakage["registers"],
        "leakage": groups["leakage"],
    }
    ours["combinational"] = power_mw - ours["macro"] - ours["clock"] - ours["sequential"]
    for name, value in ours.items():
        print(f"report.json {name}_power_mw {reported[name]:.3f}, these groups {value:.3f}")
        if abs(value - reported[name]) > 0.01:
            fail(f"{name} groups give {value:.3f} mW, report.json {reported[name]:.3f} mW")
    if abs(total - power_mw) > 0.005:
        fail(f"groups sum to {total:.3f} mW, power_mw is {power_mw:.3f} mW")
    print(f"POWER GROUPS: {len(order)} groups sum to {total:.3f} mW of power_mw {power_mw:.3f} mW")


if __name__ == "__main__":
    main()
