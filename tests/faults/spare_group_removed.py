#!/usr/bin/env python3
# deliberate test bug: the south-west spare group is taken out of the routed DEF,
# cells, tie net and clock pin
import re

from built import build_dir, fail, rewrite


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        fail(f"no {name} section in the routed DEF")
    return found


def remove(text):
    components = section(text, "COMPONENTS")
    spares = re.findall(r"^\s*- (spare_g(\d{3})_\w+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", components[2], re.M)
    if not spares:
        fail("no placed spare cells in the routed DEF")

    # Take the lowest, then westmost group. Control-region groups stand
    # between grid rows, so this one is on the grid and the grid check must
    # miss it.
    group = min(spares, key=lambda spare: (int(spare[3]), int(spare[2])))[1]
    prefix = f"spare_g{group}_"
    kept = [line for line in components[2].splitlines(keepends=True) if not line.lstrip().startswith(f"- {prefix}")]
    removed = components[2].count("\n") - len(kept)
    body = f"COMPONENTS {int(components[1]) - removed} ;\n" + "".join(kept) + "END COMPONENTS\n"
    text = text[:components.start()] + body + text[components.end():]

    nets = section(text, "NETS")
    entries = re.findall(r"\s*- .*?;\n", nets[2], re.S)
    if "".join(entries) != nets[2]:
        fail("NETS section not read entry by entry")
    kept = [re.sub(rf" \( {prefix}\w+ \w+ \)", "", entry) for entry in entries if not entry.lstrip().startswith(f"- {prefix}tie ")]
    if len(kept) != len(entries) - 1:
        fail(f"no tie net {prefix}tie")
    body = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"
    return text[:nets.start()] + body + text[nets.end():]


rewrite(build_dir() / "final.def", remove)
