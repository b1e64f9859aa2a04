#!/usr/bin/env python3
# deliberate test bug: every RVT standard cell of the final DEF becomes its SLVT twin
import re

from built import build_dir, fail, rewrite


def swap(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no COMPONENTS section in the final DEF")
    section, count = re.subn(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R ", r"\1SL ",
                             text[start:end], flags=re.M)
    if count == 0:
        fail("no RVT cell in the final DEF")
    return text[:start] + section + text[end:]


rewrite(build_dir() / "final.def", swap)
