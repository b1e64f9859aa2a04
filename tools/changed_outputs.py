#!/usr/bin/env python3
"""Outputs and registers whose logic differs between two synthesized netlists.

Usage: tools/changed_outputs.py OLD_NETLIST NEW_NETLIST WORK_DIR

The equivalence checker compares the two with registers paired by name, and
the points that it finds different are written to WORK_DIR/changed_points.txt,
one a line. Exits 1 when the netlists are equal, when the checker gives no
answer, or when its diagnosis line is missing.
"""

import subprocess
import sys
from pathlib import Path

import equiv


def main():
    if len(sys.argv) != 4:
        equiv.fail("usage: tools/changed_outputs.py OLD_NETLIST NEW_NETLIST WORK_DIR")
    old, new = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    for path in (old, new):
        if not path.is_file():
            equiv.fail(f"no netlist at {path}")
    out = Path(sys.argv[3]).resolve()
    work, inputs = equiv.prepare(out / "changed_outputs")
    equiv.strip_scan_out(old, inputs / "old.v")
    equiv.strip_scan_out(new, inputs / "new.v")
    libs = equiv.libraries()
    (work / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/old.v']\n"
        "  - ['in/new.v']\n"
        "verilog_design1_top: 'mmse'\n"
        "verilog_design2_top: 'mmse'\n"
        f"liberty_files: [{', '.join(repr(str(path)) for path in libs)}]\n"
        "registers: paired\n"
        "clock: ['clk', 'apb_clk']\n"
        "control_rule: off\n"
        "constants: {scan_en: 0, scan_mode: 0}\n"
        f"budget_wall_s: {equiv.WALL_SECONDS}\n"
        f"threads: {equiv.THREADS}\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "eqcheck.log").write_text(log)
    if result.returncode == 0:
        equiv.fail(f"{new.name} equals {old.name}: the patch changes no logic")
    if result.returncode != 1:
        equiv.fail(f"no answer (exit {result.returncode}), see {work / 'eqcheck.log'}")
    marker = "diagnosis: points that differ"
    lines = [line for line in log.splitlines() if marker in line]
    if len(lines) != 1 or "): " not in lines[0]:
        equiv.fail(f"no list of differing points, see {work / 'eqcheck.log'}")
    points = [point.strip() for point in lines[0].split("): ", 1)[1].split(",")]
    (out / "changed_points.txt").write_text("\n".join(points) + "\n")
    print(f"Changed points ({len(points)}): {', '.join(points)}")


if __name__ == "__main__":
    main()
