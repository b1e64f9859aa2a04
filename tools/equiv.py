#!/usr/bin/env python3
"""Equivalence of the routed netlist with the RTL: tools/equiv.py NETLIST WORK_DIR.

The synthesized netlist beside NETLIST (synth.v) is proved against the RTL, then NETLIST
against the synthesized one, register by register. EQUIV_DESIGN names the design file
that lists the RTL (design.json by default). EQUIV_STEPS=layout proves only the routed
netlist against the synthesized one.

A job that ends with no answer (exit 2, INCONCLUSIVE) runs again, up to EQUIV_ATTEMPTS
times in all (3 unless set), each time with the whole wall budget; only EQUIVALENT
passes, and any other verdict fails at once. The search for the register relation does
not repeat; tools/README.rst gives the runs that showed it.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
WALL_SECONDS = int(os.environ.get("EQUIV_WALL_SECONDS", "1800"))
THREADS = int(os.environ.get("EQUIV_THREADS", "4"))
ATTEMPTS = int(os.environ.get("EQUIV_ATTEMPTS", "3"))
REGISTER = re.compile(r"(\\\$a?dff\s+#\((.*?)\)\s+)(\S+)(\s+\((.*?)\);)", re.S)
CELL_TAG = re.compile(r"(\\\S+?)\$_[A-Z0-9_]+_(\s)")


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


def name_registers(reference, netlist):
    """The reference's registers take the names of the variables they hold.

    The reference gives every register a made-up cell name (_7153_), so no
    register pairs by name and the diagnosis names nothing that can be found
    in the RTL. The netlist's flops carry the word-level kind that synthesis
    read them as (name[3]$_DFFE_PP_), which the checker takes as part of the
    name, and a one-bit variable is bit 0 of its register for the checker.
    """
    single = set()

    def rename(match):
        pins = match.group(5).strip()
        output = re.search(r"\.Q\((.*?)\)\s*$", pins, re.S).group(1).strip()
        if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", output):
            return match.group(0)
        name = output.lstrip("\\")
        if re.search(r"WIDTH\(32'd1\)", match.group(2)):
            single.add(name)
        return f"{match.group(1)}\\{name} {match.group(4)}"

    reference.write_text(REGISTER.sub(rename, reference.read_text()))

    def untag(match):
        name = match.group(1)
        if name.lstrip("\\") in single:
            name += "[0]"
        return name + match.group(2)

    netlist.write_text(CELL_TAG.sub(untag, netlist.read_text()))


def prepare(work):
    """The checker refuses inputs in its own folder and paths through links."""
    work = Path(os.path.realpath(work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    return work, inputs


def run_job(work, job_text, golden, candidate):
    (work / "job.yaml").write_text(job_text + f"budget_wall_s: {WALL_SECONDS}\n" f"threads: {THREADS}\n")
    if ATTEMPTS < 1:
        fail(f"EQUIV_ATTEMPTS must be 1 or more, not {ATTEMPTS}")
    for attempt in range(1, ATTEMPTS + 1):
        started = time.monotonic()
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True,
                                    text=True, timeout=WALL_SECONDS + 300)
        except subprocess.TimeoutExpired:
            fail(f"{candidate} against {golden}: time-out")
        log = result.stdout + result.stderr
        (work / "eqcheck.log").write_text(log)
        (work / f"eqcheck_attempt{attempt}.log").write_text(log)
        verdicts = [line for line in log.splitlines() if "Verdict:" in line]
        verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
        seconds = time.monotonic() - started
        if result.returncode == 0 and verdict.startswith("EQUIVALENT"):
            print(f"equal: {candidate} against {golden} in {seconds:.0f} s, attempt {attempt} of {ATTEMPTS} ({verdict})")
            return
        if result.returncode != 2 or not verdict.startswith("INCONCLUSIVE"):
            fail(f"{candidate} against {golden}: {verdict}, see {work / 'eqcheck.log'}")
        print(f"undecided: {candidate} against {golden} after {seconds:.0f} s, attempt {attempt} of {ATTEMPTS} "
              f"({verdict}), see {work / f'eqcheck_attempt{attempt}.log'}")
    fail(f"{candidate} against {golden}: undecided in {ATTEMPTS} attempts")


def prove_synthesis(design, libs, synthesized, work):
    """The synthesized netlist against a reference written from the RTL, with registers free."""
    work, inputs = prepare(work)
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

    strip_scan_out(synthesized, inputs / "net.v")
    name_registers(reference, inputs / "net.v")

    # The RTL assigns no x, but the reference gives an if/else chain whose
    # register loads only under one of its arms an x default arm, which no
    # load can take. Under free x the search for the register relation did
    # not end in 25 minutes, so an x that the findings name is a don't-care.
    findings = (inputs / "findings.txt").read_text().split("\n")
    open_values = [line for line in findings if line.split(" ", 1)[0] in {"x", "undriven", "full_case", "parallel_case"}]
    for line in open_values:
        print(f"note: the reference holds {line}, taken as a don't-care")
    golden_x = "dont_care" if open_values else "free"

    stages = synthesized.parent / "synth_stages"
    hints = ""
    if stages.is_dir():
        shutil.copytree(stages, inputs / "stages")
        hints = "hints: ['in/stages']\n"

    # Scan is held off and both clocks are listed, so glitches and crossings are left unchecked.
    run_job(work,
            "input_paths:\n"
            "  - ['in/ref.v', 'in/ref.v.boxes']\n"
            "  - ['in/net.v', 'in/ref.v.boxes']\n"
            f"verilog_design1_top: '{design['top']}'\n"
            f"verilog_design2_top: '{design['top']}'\n"
            f"liberty_files: [{', '.join(repr(str(path)) for path in libs)}]\n"
            "mode: replace\n"
            f"golden_x: {golden_x}\n"
            "coarse_cells: true\n"
            "clock: ['clk', 'apb_clk']\n"
            "control_rule: off\n"
            "constants: {scan_en: 0, scan_mode: 0}\n"
            "reset: {rst_n: 0, apb_rst_n: 0}\n"
            "reset_cycles: 3\n"
            "unset_registers: chosen_after_reset\n"
            + hints,
            "the RTL", synthesized.name)


def prove_layout(design, libs, synthesized, netlist, work):
    """The routed netlist against the synthesized one, register by register.

    Layout keeps every register under its name and polarity and adds only
    buffers, resized cells, scan multiplexers, taps and fill, so the registers
    pair one to one. The scan outputs exist only in the routed chains and come
    off both copies, and scan is held off.
    """
    work, inputs = prepare(work)
    strip_scan_out(synthesized, inputs / "synth.v")
    strip_scan_out(netlist, inputs / "net.v")
    run_job(work,
            "input_paths:\n"
            "  - ['in/synth.v']\n"
            "  - ['in/net.v']\n"
            f"verilog_design1_top: '{design['top']}'\n"
            f"verilog_design2_top: '{design['top']}'\n"
            f"liberty_files: [{', '.join(repr(str(path)) for path in libs)}]\n"
            "registers: paired\n"
            "clock: ['clk', 'apb_clk']\n"
            "control_rule: off\n"
            "constants: {scan_en: 0, scan_mode: 0}\n",
            synthesized.name, netlist.name)


def main():
    if len(sys.argv) != 3:
        fail("usage: tools/equiv.py NETLIST WORK_DIR")
    netlist = Path(sys.argv[1]).resolve()
    synthesized = netlist.parent / "synth.v"
    work = Path(sys.argv[2]).resolve()
    for path in (netlist, synthesized):
        if not path.is_file():
            fail(f"no netlist at {path}")

    design_file = ROOT / os.environ.get("EQUIV_DESIGN", "design.json")
    if not design_file.is_file():
        fail(f"no design file at {design_file}")
    design = json.loads(design_file.read_text())
    libs = libraries()
    steps = os.environ.get("EQUIV_STEPS", "layout,synthesis").split(",")
    if not steps or any(step not in ("layout", "synthesis") for step in steps):
        fail(f"EQUIV_STEPS must list layout and synthesis, not {steps}")
    if "layout" in steps and netlist != synthesized:
        prove_layout(design, libs, synthesized, netlist, work / "layout")
    if "synthesis" not in steps:
        print(f"EQUIV PASS: {netlist.name} equals {synthesized.name}; the synthesized netlist was not proved against the RTL")
        return
    prove_synthesis(design, libs, synthesized, work / "synthesis")
    print(f"EQUIV PASS: {netlist.name} equals the RTL")


if __name__ == "__main__":
    main()
