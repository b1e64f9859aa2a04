#!/usr/bin/env python3
"""Planted faults for the view comparison (scripts/compare_views.py).

Usage: python3 tests/faults/view_change.py OLD_VIEWS NEW_VIEWS WORK_DIR

Copies the LEF and the Liberty models of NEW_VIEWS into WORK_DIR once for
each case, damages the copy as the case says, and runs the comparison of
OLD_VIEWS against it. An unchanged copy must pass; each damaged copy must
fail. The script exits with 1 if any case ends otherwise, and with 2 if a
case cannot be planted.
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

MODEL = "mmse_func_SS.lib"
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', re.M)


class PlantError(Exception):
    pass


def pin_blocks(text):
    """(name, start, end) of every pin group, end just past its closing brace."""
    blocks = []
    for match in PIN.finditer(text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    blocks.append((match.group(1), match.start(), index + 1))
                    break
        else:
            raise PlantError(f"pin {match.group(1)} has no closing brace")
    return blocks


def first_pin(text, apb, needs):
    for name, start, end in pin_blocks(text):
        if name.startswith("apb_") == apb and re.search(needs, text[start:end]):
            return name, start, end
    raise PlantError(f"no {'APB' if apb else 'non-APB'} pin holds {needs!r}")


def shift_arc_value(text):
    """Add 1 ps to the first table value of a non-APB pin's timing arc from a non-APB pin."""
    for name, start, end in pin_blocks(text):
        if name.startswith("apb_"):
            continue
        block = text[start:end]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', block[timing.end():])
            if not related or related.group(1).strip().startswith("apb_"):
                continue
            values = re.search(r'values\s*\(\s*\\?\s*"\s*([-0-9.eE+]+)', block[timing.end():])
            if not values:
                continue
            at = start + timing.end() + values.start(1)
            old = values.group(1)
            new = f"{float(old) + 1.0:g}"
            return text[:at] + new + text[at + len(old):], f"{name}: first arc value {old} -> {new} ps"
    raise PlantError("no non-APB arc with a table found")


def drop_direction(text, apb):
    name, start, end = first_pin(text, apb, r"direction\s*:")
    block = text[start:end]
    line = re.search(r"^[ \t]*direction\s*:[^;]*;[ \t]*\n", block, re.M)
    if not line:
        raise PlantError(f"pin {name}: direction not on a line of its own")
    return text[:start] + block[:line.start()] + block[line.end():] + text[end:], f"{name}: direction removed"


CASES = [
    ("unchanged copy", None, 0),
    ("non-APB arc value 1 ps larger", shift_arc_value, 1),
    ("non-APB pin without direction", lambda text: drop_direction(text, False), 1),
    ("APB pin without direction", lambda text: drop_direction(text, True), 1),
]


def main():
    if len(sys.argv) != 4:
        print(__doc__.splitlines()[2])
        return 2
    old, new, work = (Path(arg) for arg in sys.argv[1:])
    for folder in (old, new):
        if not (folder / "mmse.lef").is_file() or not (folder / MODEL).is_file():
            print(f"ERROR: {folder} holds no mmse.lef or {MODEL}")
            return 2
    misses = 0
    for label, plant, expected in CASES:
        case_dir = work / re.sub(r"\W+", "_", label)
        shutil.rmtree(case_dir, ignore_errors=True)
        case_dir.mkdir(parents=True)
        for path in [new / "mmse.lef", *sorted(new.glob("*.lib"))]:
            shutil.copy(path, case_dir / path.name)
        what = "nothing changed"
        if plant:
            try:
                text, what = plant((case_dir / MODEL).read_text())
            except PlantError as error:
                print(f"ERROR {label}: {error}; the fault could not be planted")
                return 2
            (case_dir / MODEL).write_text(text)
        result = subprocess.run([sys.executable, "scripts/compare_views.py", str(old), str(case_dir),
                                 "--report", str(case_dir / "views.rpt")], capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("View comparison:")]
        if result.returncode not in (0, 1) or not verdict:
            print(f"ERROR {label}: the comparison ended with {result.returncode} and no verdict")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            return 2
        good = result.returncode == expected
        misses += not good
        outcome = ("passes" if expected == 0 else "caught") if good else ("fails" if expected == 0 else "MISSED")
        print(f"{outcome:7} {label} ({what}): {verdict[0]}")
    print(f"View comparison faults: {'PASS' if misses == 0 else 'FAIL'}, {len(CASES) - misses} of {len(CASES)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
