#!/usr/bin/env python3
# deliberate test bug: apb_clk moves from the west edge to the east edge of the placed DEF
import re

from built import build_dir, fail, rewrite


def move(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pin = re.search(r"^\s*- apb_clk \+ NET apb_clk [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", text, re.M)
    if not die or not pin:
        fail("no die area or no apb_clk pin in the placed DEF")
    left, right = int(die[1]), int(die[3])
    x = int(pin[1])
    if x - left > right - x:
        fail("apb_clk is not on the west half")
    mirrored = str(right - (x - left))
    return text[:pin.start(1)] + mirrored + text[pin.end(1):]


rewrite(build_dir() / "place.def", move)
