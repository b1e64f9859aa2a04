#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, taken from a resynthesized netlist.

scripts/eco_cones.py NETLIST PATCH_TCL --registers PATTERN.. --outputs PATTERN..

The cones of the named registers' data pins and of the named output ports are
followed back to registers, input ports and constants. Their gates are
written as a Tcl patch for the layout: the cells with their masters, every
pin's connection, the leaves by register or port name, and the roots.
"""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# Cells that end a cone: registers, clock gates, latches and the register files
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeregfile)")
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


def cell_directions(lef_files):
    """Output pins of every cell in the LEF files"""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports, and instances as name -> (master, {pin: net})"""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs, outputs = set(), set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = unescape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, connections = cell.group(1), unescape(cell.group(2)), cell.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", connections, re.S):
            net = pin.group(2).strip()
            if net.startswith("{"):
                # A bus pin takes its bits most significant first
                bits = [unescape(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                continue
            pins[pin.group(1)] = unescape(net) if net else None
        instances[name] = (master, pins)
    return inputs, outputs, instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("--registers", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()

    lef_dir = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / "fakeregfile_128x64.lef"]
    for lef in lefs:
        if not lef.is_file():
            fail(f"no LEF at {lef}")
    if len(lefs) < 4:
        fail(f"cell LEFs missing in {lef_dir}")
    outputs_of = cell_directions(lefs)

    inputs, outputs, instances = read_netlist(arguments.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs_of:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs_of[master] and net is not None:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Roots
    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
    ports = sorted(port for port in outputs if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.outputs))
    for pattern in arguments.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            fail(f"no register matches {pattern}")
    for pattern in arguments.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for port in ports):
            fail(f"no output port matches {pattern}")
    for register in registers:
        master = instances[register][0]
        if not master.startswith("DFFHQN"):
            fail(f"new register {register} is a {master}, which has no scan twin in the swap")

    # Cones, from each root back to registers, input ports and constants
    gates = {}
    leaves = {}
    order = []

    def follow(net):
        if net is None:
            fail("an unconnected input pin in a cone")
        if CONSTANT.match(net):
            leaves[net] = ("constant", CONSTANT.match(net).group(1))
            return
        if net in inputs:
            leaves[net] = ("port", net)
            return
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            kind = "new_register" if name in registers else "register"
            leaves[net] = (kind, name, pin)
            return
        if name in gates:
            return
        gates[name] = master
        for input_pin, input_net in sorted(pins.items()):
            if input_pin not in outputs_of[master]:
                follow(input_net)
        order.append(name)

    root_nets = []
    for register in registers:
        follow(instances[register][1]["D"])
    for port in ports:
        follow(port)
        root_nets.append(port)

    # Names in the layout: cells and nets of the patch get the prefix, and
    # each net is named by its number
    net_names = {}

    def patch_net(net):
        if net in leaves:
            return None
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
        return net_names[net]

    cell_names = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(order)}

    lines = [f"# Generated by scripts/eco_cones.py from {Path(arguments.netlist).name}: "
             f"{len(registers)} registers, {len(ports)} outputs, {len(order)} gates"]
    lines.append("set eco_cells {")
    for name in order:
        lines.append(f"    {{{cell_names[name]} {gates[name]} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in registers:
        lines.append(f"    {{{tcl_word(register)} {instances[register][0]}}}")
    lines.append("}")

    # Connections: pin, then the patch net, a leaf or a root
    lines.append("set eco_pins {")
    for name in order:
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            lines.append(f"    {{{cell_names[name]} {pin} {connection(net, leaves, patch_net, ports)}}}")
    for register in registers:
        net = instances[register][1]["D"]
        lines.append(f"    {{{tcl_word(register)} D {connection(net, leaves, patch_net, ports)}}}")
    lines.append("}")

    # Registers and ports in the fan-in of each patch cell, for its first
    # place. A new register stands for the registers and ports of its own
    # data cone.
    def cone_leaves(name, seen, expand):
        master, pins = instances[name]
        found = set()
        for pin, net in pins.items():
            if pin in outputs_of[master] or net is None:
                continue
            if net in leaves:
                leaf = leaves[net]
                if leaf[0] in ("register", "port"):
                    found.add(leaf[1])
                elif leaf[0] == "new_register" and expand:
                    found |= register_leaves.get(leaf[1], set())
            elif driver[net][0] not in seen:
                seen.add(driver[net][0])
                found |= cone_leaves(driver[net][0], seen, expand)
        return found

    register_leaves = {}
    for register in registers:
        net = instances[register][1]["D"]
        if net in leaves:
            register_leaves[register] = {leaves[net][1]} if leaves[net][0] in ("register", "port") else set()
        else:
            register_leaves[register] = cone_leaves(driver[net][0], {driver[net][0]}, False)
    fan_in = {name: cone_leaves(name, {name}, True) for name in order}
    lines.append("set eco_fan_in {")
    for register in registers:
        lines.append(f"    {{{tcl_word(register)} {{{' '.join(tcl_word(leaf) for leaf in sorted(register_leaves[register]))}}}}}")
    for name in order:
        lines.append(f"    {{{cell_names[name]} {{{' '.join(tcl_word(leaf) for leaf in sorted(fan_in[name]))}}}}}")
    lines.append("}")

    lines.append(f"set eco_outputs {{{' '.join(tcl_word(port) for port in ports)}}}")
    Path(arguments.patch).write_text("\n".join(lines) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"ECO cones: {len(registers)} new registers, {len(ports)} outputs, {len(order)} gates, "
          f"{len(net_names)} nets, leaves " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def connection(net, leaves, patch_net, ports):
    """A pin's connection: net NAME, port NAME, register NAME PIN, new_register NAME PIN or constant V"""
    if net in leaves:
        return "{" + " ".join(tcl_word(part) for part in leaves[net]) + "}"
    name = patch_net(net)
    if net in ports:
        return f"{{output {tcl_word(net)} {name}}}"
    return f"{{net {name}}}"


if __name__ == "__main__":
    main()
