#!/usr/bin/env python3
# deliberate test bug: the first register of scan chain 3 has its clock pin tied low
# in the routed netlist
import re
from pathlib import Path

from built import build_dir, fail, rewrite

CHAIN = 3


def first_register():
    report = Path(build_dir() / "reports/scan_chains.rpt")
    for line in report.read_text().splitlines():
        found = re.match(rf"chain\s+{CHAIN}\s+\w+\s+\d+ registers\s+\S+ um\s+(\S+) \.\. ", line)
        if found:
            return re.sub(r"\\(.)", r"\1", found[1])
    fail(f"no chain {CHAIN} in {report}")


def untie(text):
    name = first_register()
    instance = re.search(rf"^\s*SDF\w+ \\{re.escape(name)}\s+\((.*?)\);", text, re.M | re.S)
    if not instance:
        fail(f"no scan flop {name} in the routed netlist")
    clock = re.search(r"\.CLK\(([^()]*)\)", instance[1])
    if not clock:
        fail(f"{name} has no clock pin")
    start, end = instance.start(1) + clock.start(1), instance.start(1) + clock.end(1)
    return text[:start] + "1'b0" + text[end:]


rewrite(build_dir() / "final.v", untie)
