#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a placed or routed DEF."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 35.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PREFIXES = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
DEFAULT_LEFS = [
    LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef",
    LEF_DIR / "asap7sc7p5t_28_L_1x_220121a.lef",
    LEF_DIR / "asap7sc7p5t_28_SL_1x_220121a.lef",
    LEF_DIR / "fakeregfile_128x64.lef",
]


class ParseError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def tokens(lines):
    for number, line in enumerate(lines, 1):
        for token in line.split():
            if token.startswith("#"):
                break
            # A writer may leave out the space before a semicolon.
            if token.endswith(";") and token != ";":
                yield number, token[:-1]
                yield number, ";"
            else:
                yield number, token


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        try:
            with open_text(path) as lef:
                master = None
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master = words[1]
                        classes[master] = ""
                    elif master and words and words[0] == "CLASS":
                        classes[master] = " ".join(word for word in words[1:] if word != ";")
                    elif master and words == ["END", master]:
                        master = None
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
    if not classes:
        raise ParseError("the LEF files name no masters")
    return classes


def read_components(path):
    try:
        with open_text(path) as def_file:
            stream = tokens(def_file)
            for number, token in stream:
                if token == "COMPONENTS":
                    break
            else:
                raise ParseError("no COMPONENTS section")

            number, declared = next(stream, (number, ""))
            if not declared.isdigit() or next(stream, (0, ""))[1] != ";":
                raise ParseError(f"line {number}: COMPONENTS has no count")

            components = []
            statement = []
            for number, token in stream:
                if not statement and token == "END":
                    if next(stream, (0, ""))[1] != "COMPONENTS":
                        raise ParseError(f"line {number}: END of another section inside COMPONENTS")
                    break
                if token != ";":
                    statement.append(token)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise ParseError(f"line {number}: unreadable component '{' '.join(statement)}'")
                components.append((statement[1], statement[2]))
                statement = []
            else:
                raise ParseError("COMPONENTS has no END")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    except (UnicodeDecodeError, EOFError, gzip.BadGzipFile) as error:
        raise ParseError(f"cannot read {path}: {error}")

    if len(components) != int(declared):
        raise ParseError(f"COMPONENTS declares {declared} cells and lists {len(components)}")
    return components


def classify(master, lef_classes):
    if master not in lef_classes:
        return "unknown"
    if lef_classes[master].startswith("BLOCK"):
        return "macro"
    for prefix, kind in PHYSICAL_PREFIXES.items():
        if master.startswith(prefix):
            return kind
    match = FLAVOUR_SUFFIX.search(master)
    if not match:
        return "unknown"
    return FLAVOURS[match.group(1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF, may be gzipped")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--lef", action="append", help="LEF with the masters (default: the kit's cells and the register file)")
    args = parser.parse_args()

    report_lines = [f"Vt mix of {args.def_file}", ""]
    try:
        lef_classes = read_lef_classes(args.lef or DEFAULT_LEFS)
        components = read_components(args.def_file)
    except ParseError as error:
        return finish(args.report, report_lines + [f"ERROR: {error}"], f"Vt mix: ERROR {error}", 2)

    counts = {}
    unknown_masters = {}
    for instance, master in components:
        kind = classify(master, lef_classes)
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "unknown":
            unknown_masters[master] = unknown_masters.get(master, 0) + 1

    # Shares
    rows = ["RVT", "LVT", "SLVT", "unknown"]
    total = sum(counts.get(row, 0) for row in rows)
    share = {row: 100.0 * counts.get(row, 0) / total if total else 0.0 for row in rows}

    report_lines.append(f"{'flavour':<10}{'cells':>10}{'share':>10}")
    for row in rows:
        report_lines.append(f"{row:<10}{counts.get(row, 0):>10}{share[row]:>9.1f}%")
    report_lines.append(f"{'total':<10}{total:>10}{100.0 if total else 0.0:>9.1f}%")
    report_lines.append("")
    left_out = ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in ["tap", "fill", "decap", "macro"])
    report_lines.append(f"left out: {left_out}")
    report_lines.append(f"limits: SLVT at most {SLVT_MAX_PCT:.0f}%, RVT at least {RVT_MIN_PCT:.0f}%")
    for master, count in sorted(unknown_masters.items()):
        report_lines.append(f"unknown master: {master} ({count})")

    summary = f"RVT {share['RVT']:.1f}%, LVT {share['LVT']:.1f}%, SLVT {share['SLVT']:.1f}% of {total} cells"
    if total == 0:
        return finish(args.report, report_lines + ["ERROR: no standard cells"], "Vt mix: ERROR no standard cells", 2)
    if unknown_masters:
        text = f"cells of no known flavour ({len(unknown_masters)} masters)"
        return finish(args.report, report_lines + [f"ERROR: {text}"], f"Vt mix: ERROR {text}", 2)

    misses = []
    if share["SLVT"] > SLVT_MAX_PCT:
        misses.append(f"SLVT above {SLVT_MAX_PCT:.0f}%")
    if share["RVT"] < RVT_MIN_PCT:
        misses.append(f"RVT below {RVT_MIN_PCT:.0f}%")
    if misses:
        verdict = "FAIL: " + ", ".join(misses)
        return finish(args.report, report_lines + [f"verdict: {verdict}"], f"Vt mix: {summary}: {verdict}", 1)
    return finish(args.report, report_lines + ["verdict: PASS"], f"Vt mix: {summary}: PASS", 0)


def finish(report, lines, summary, status):
    try:
        Path(report).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"Vt mix: ERROR cannot write {report}: {error.strerror}")
        return 2
    print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
