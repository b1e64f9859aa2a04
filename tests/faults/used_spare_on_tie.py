#!/usr/bin/env python3
# deliberate test bug: one input of a spare that the metal fix uses moves from
# its fix net back onto its own group's tie net in the routed DEF
import re
import sys
from pathlib import Path

from built import build_dir, fail, rewrite

OUTPUTS = ("Y", "QN", "H", "L")


def first_used_input(entries, ties):
    """First spare input on a net that is no tie, the flop's clock aside"""
    for entry in entries:
        if entry[1] in ties:
            continue
        for pin in re.finditer(r" \( (spare_g(\d{3})_\w+) (\w+) \)", entry[2]):
            if pin[3] not in OUTPUTS + ("CLK",):
                return entry, pin
    return None, None


def retie(text):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not nets:
        fail("no NETS section in the routed DEF")
    entries = list(re.finditer(r"^\s*- (\S+)([^;]*);\n", nets[1], re.M))
    ties = {entry[1]: entry for entry in entries if re.fullmatch(r"spare_g\d{3}_tie", entry[1])}
    if not ties:
        fail("no spare tie nets in the routed DEF")

    entry, pin = first_used_input(entries, ties)
    if not pin:
        fail("no used spare in the routed DEF, so no input can move back onto its tie net")
    own = ties.get(f"spare_g{pin[2]}_tie")
    if not own:
        fail(f"no tie net spare_g{pin[2]}_tie for {pin[1]}")

    # Edit the later net first, so the earlier offsets still hold.
    offset = nets.start(1)
    edits = [(offset + entry.start(2) + pin.start(), len(pin[0]), ""), (offset + own.start(2), 0, pin[0])]
    for at, length, insert in sorted(edits, reverse=True):
        text = text[:at] + insert + text[at + length:]
    return text


folder = build_dir() if len(sys.argv) > 1 else Path("build/mmse_release")
rewrite(folder / "final.def", retie)
