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
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from compare_views import CheckError, attribute, parse_liberty  # noqa: E402


class PlantError(Exception):
    pass


def pins(group):
    """Every pin group under a group, in file order."""
    for child in group.groups:
        if child.kind == "pin":
            yield child
        yield from pins(child)


def shift_arc_value(path):
    """Add 1 ps to the first table value of a non-APB pin's timing arc from a non-APB pin."""
    lines = path.read_text().splitlines(keepends=True)
    for pin in pins(parse_liberty(path)):
        name = pin.args[0]
        if name.startswith("apb_"):
            continue
        for timing in (group for group in pin.groups if group.kind == "timing"):
            if str(attribute(timing, "related_pin") or "").startswith("apb_"):
                continue
            for table in timing.groups:
                line = next((line for key, _, line in table.attributes if key == "values"), None)
                if line is None:
                    continue
                for index in range(line - 1, len(lines)):
                    value = re.search(r'"\s*([-0-9.eE+]+)', lines[index])
                    if value:
                        old = value.group(1)
                        new = f"{float(old) + 1.0:g}"
                        lines[index] = lines[index][:value.start(1)] + new + lines[index][value.end(1):]
                        return "".join(lines), f"{name}: first arc value {old} -> {new} ps"
    raise PlantError("no non-APB arc with a table found")


def drop_direction(path, apb):
    lines = path.read_text().splitlines(keepends=True)
    for pin in pins(parse_liberty(path)):
        name = pin.args[0]
        line = next((line for key, _, line in pin.attributes if key == "direction"), None)
        if name.startswith("apb_") != apb or line is None:
            continue
        if not re.fullmatch(r"\s*direction\s*:[^;]*;\s*", lines[line - 1]):
            raise PlantError(f"pin {name}: direction not on a line of its own")
        del lines[line - 1]
        return "".join(lines), f"{name}: direction removed"
    raise PlantError(f"no {'APB' if apb else 'non-APB'} pin holds a direction")


CASES = [
    ("unchanged copy", None, 0),
    ("non-APB arc value 1 ps larger", shift_arc_value, 1),
    ("non-APB pin without direction", lambda path: drop_direction(path, False), 1),
    ("APB pin without direction", lambda path: drop_direction(path, True), 1),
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
                text, what = plant(case_dir / MODEL)
            except (PlantError, CheckError) as error:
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
