#!/usr/bin/env python3
# deliberate test bug: the leaf clock net of one input-link port register is extracted
# with 100 times its resistance
import re

from built import build_dir, fail, rewrite

REGISTER = "u_in_link.buffer_data[0]$"
FACTOR = 100.0


def scale(text):
    names = text[text.find("*NAME_MAP"):text.find("\n*D_NET")]
    index = next((found[1] for found in re.finditer(r"^\*(\d+) (\S+)$", names, re.M)
                  if re.sub(r"\\(.)", r"\1", found[2]).startswith(REGISTER)), None)
    if index is None:
        fail(f"no register {REGISTER} in the SPEF")
    pin = re.search(rf"^\*I \*{index}:CLK ", text, re.M)
    if not pin:
        fail(f"no clock pin of {REGISTER} in the SPEF")
    start = text.rfind("\n*D_NET", 0, pin.start())
    end = text.find("\n*END", pin.start())
    resistors = text.find("\n*RES", start, end)
    if start < 0 or end < 0 or resistors < 0:
        fail(f"no resistors on the clock net of {REGISTER}")

    def heavier(line):
        return f"{line[1]}{float(line[2]) * FACTOR:g}"

    damaged = re.sub(r"^(\d+ \S+ \S+ )(\S+)$", heavier, text[resistors:end], flags=re.M)
    return text[:resistors] + damaged + text[end:]


rewrite(build_dir() / "final.spef", scale)
