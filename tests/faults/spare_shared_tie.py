#!/usr/bin/env python3
# deliberate test bug: one input of a spare cell moves from its own group's tie
# net onto the tie net of another group in the routed DEF
import re

from built import build_dir, fail, rewrite


def share(text):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not nets:
        fail("no NETS section in the routed DEF")
    ties = list(re.finditer(r"^\s*- (spare_g\d{3}_tie)([^;]*);\n", nets[1], re.M))
    if len(ties) < 2:
        fail("fewer than two spare tie nets in the routed DEF")
    own, other = ties[0], ties[1]
    pin = re.search(r" \( (spare_g\d{3}_nand2_0) A \)", own[2])
    if not pin:
        fail(f"no nand2_0 input on {own[1]}")

    # Edit the later net first, so the earlier offsets still hold.
    offset = nets.start(1)
    at = offset + other.end(1)
    text = text[:at] + pin[0] + text[at:]
    start = offset + own.start(2) + pin.start()
    return text[:start] + text[start + len(pin[0]):]


rewrite(build_dir() / "final.def", share)
