#!/usr/bin/env python3
# deliberate test bug: the gate that feeds u_in_link.active in the routed netlist is
# swapped for its complement
import re

from built import build_dir, fail, rewrite

REGISTER = "u_in_link.active$"
COMPLEMENTS = {"NOR2": "OR2x2", "OR2": "NOR2x1", "NAND2": "AND2x2", "AND2": "NAND2x1",
               "BUF": "INVx2", "INV": "BUFx2", "AOI21": "AO21x1", "AO21": "AOI21x1",
               "OAI21": "OA21x2", "OA21": "OAI21x1", "AND3": "NAND3x1", "NAND3": "AND3x1",
               "OR3": "NOR3x1", "NOR3": "OR3x1"}


def swap(text):
    register = re.search(rf"^\s*SDF\w+ \\{re.escape(REGISTER)}\S*\s+\((.*?)\);", text, re.M | re.S)
    data = register and re.search(r"\.D\(([^()]*)\)", register[1])
    if not data:
        fail(f"no register {REGISTER} with a data pin in the routed netlist")
    net = data[1].strip()
    output = text.find(f".Y({net}", 0)
    while output >= 0 and text[output + 3 + len(net)] not in " )":
        output = text.find(f".Y({net}", output + 1)
    if output < 0:
        fail(f"no gate drives {net}")
    start = text.rfind(";", 0, output) + 1
    gate = re.match(r"\s*((\w+?)x\w+?_ASAP7_75t_(?:R|L|SL)) ", text[start:])
    if not gate or gate[2] not in COMPLEMENTS:
        fail(f"the gate that drives {net} has no complement listed")
    suffix = gate[1][gate[1].index("_ASAP7"):]
    master = COMPLEMENTS[gate[2]] + suffix
    return text[:start + gate.start(1)] + master + text[start + gate.end(1):]


rewrite(build_dir() / "final.v", swap)
