#!/usr/bin/env python3
"""Equivalence of a netlist of the flow with the RTL: tools/equiv.py NETLIST WORK_DIR."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
WALL_SECONDS = 900


def fail(message):
    print(f"EQUIV FAIL: {message}")
    sys.exit(1)


def libraries():
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} library in {LIB_DIR}")
            files.append(found[0])
    files.append(LIB_DIR / "fakeregfile_128x64.lib")
    return files


def strip_scan_out(source, target):
    """The scan outputs exist only in the netlist's chains, so they become wires of a copy."""
    text = source.read_text()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
    if count != 1:
        fail(f"no scan_out output in {source}")
    target.write_text(header + body)


def main():
    if len(sys.argv) != 3:
        fail("usage: tools/equiv.py NETLIST WORK_DIR")
    netlist = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")

    # The checker refuses inputs in its own folder and paths through links.
    work = Path(os.path.realpath(work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    libs = libraries()

    # Reference from the RTL
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", design["top"], "--remove-port", "scan_out",
               "--lib", str(LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
               "--lib", str(LIB_DIR / "fakeregfile_128x64.lib"),
               "-o", str(reference), "--findings", str(inputs / "findings.txt")]
    command += [str(ROOT / name) for name in design["files"]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not reference.is_file():
        fail(f"reference not written, see {work / 'ref.log'}")

    strip_scan_out(netlist, inputs / "net.v")

    stages = netlist.parent / "synth_stages"
    hints = ""
    if stages.is_dir():
        shutil.copytree(stages, inputs / "stages")
        hints = "hints: ['in/stages']\n"

    # Scan is held off and both clocks are listed, so glitches and crossings are left unchecked.
    job = work / "job.yaml"
    job.write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{design['top']}'\n"
        f"verilog_design2_top: '{design['top']}'\n"
        f"liberty_files: [{', '.join(repr(str(path)) for path in libs)}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'apb_clk']\n"
        "control_rule: off\n"
        "constants: {scan_en: 0, scan_mode: 0}\n"
        "reset: {rst_n: 0, apb_rst_n: 0}\n"
        "reset_cycles: 3\n"
        "unset_registers: chosen_after_reset\n"
        + hints +
        f"budget_wall_s: {WALL_SECONDS}\n"
        "threads: 8\n")

    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True,
                                text=True, timeout=WALL_SECONDS + 300)
    except subprocess.TimeoutExpired:
        fail("time-out")
    log = result.stdout + result.stderr
    (work / "eqcheck.log").write_text(log)
    verdicts = [line for line in log.splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
    if result.returncode != 0:
        fail(f"{netlist.name}: {verdict}, see {work / 'eqcheck.log'}")
    print(f"EQUIV PASS: {netlist.name} equals the RTL ({verdict})")


if __name__ == "__main__":
    main()
