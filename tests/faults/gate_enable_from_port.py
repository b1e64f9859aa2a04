#!/usr/bin/env python3
# deliberate test bug: the enable of one register-file clock gate moves onto the
# net of the in_valid input buffer in the final DEF
import re

from built import build_dir, fail, rewrite

PORT = "in_valid"
GATE = re.compile(r" \( (\S*u_(?:read|write)_gate\.u_icg) ENA \)")


def connections(statement):
    head = statement.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def move(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section in the final DEF")

    # Port net, its one buffer and the buffer's output net
    port_net = re.compile(rf"^    - \S+ [^;+]*\( PIN {re.escape(PORT)} \)[^;]*;", re.M).search(text, start, end)
    if not port_net:
        fail(f"no net of port {PORT}")
    loads = [pin for pin in connections(port_net[0]) if pin[0] != "PIN"]
    if len(loads) != 1:
        fail(f"port {PORT} has {len(loads)} loads, not one buffer")
    buffer, _ = loads[0]
    master = re.compile(rf"^    - {re.escape(buffer)} (\S+) ", re.M).search(text, 0, start)
    if not master or not master[1].startswith("BUF"):
        fail(f"the load of port {PORT} is no buffer")
    output = f" ( {buffer} Y )"
    driven = text.find(output, start, end)
    if driven < 0:
        fail(f"no net on the output of {buffer}")

    # First register-file gate enable in the NETS section
    gate = GATE.search(text, start, end)
    if not gate:
        fail("no register-file clock gate enable in the NETS section")
    if text.rfind("\n    - ", start, gate.start()) == text.rfind("\n    - ", start, driven):
        fail(f"{gate[1]} already hangs on the output of {buffer}")

    # Edit the later place first, so the earlier offset still holds.
    edits = [(gate.start(), len(gate[0]), ""), (driven + len(output), 0, gate[0])]
    for at, length, insert in sorted(edits, reverse=True):
        text = text[:at] + insert + text[at + length:]
    name = re.sub(r"\\(.)", r"\1", gate[1])
    print(f"{name} ENA moved onto the output net of {buffer}, the buffer of {PORT}")
    return text


rewrite(build_dir() / "final.def", move)
