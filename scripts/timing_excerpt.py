#!/usr/bin/env python3
"""Worst setup paths at SS and worst hold paths at FF, from sign-off's timing reports."""

import argparse
import re
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]

NUMBER = r"-?\d+(?:\.\d+)?"
# A driver pin: fanout, cap, slew, delay, time, edge, pin and cell
DRIVER_LINE = re.compile(rf"^\s*(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
# A load pin: slew, delay, time, edge, pin and cell
LOAD_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
# A clock edge, latency, external delay or margin: delay, time and text
TIME_TEXTS = [r"clock \S+ \((?:rise|fall) edge\)", r"clock source latency", r"clock network delay \((?:propagated|ideal)\)",
              r"clock uncertainty", r"clock reconvergence pessimism", r"(?:input|output) external delay",
              r"library (?:setup|hold|recovery|removal) time", r"clock gating (?:setup|hold) time",
              r"(?:max|min)_delay", r"time (?:given to startpoint|borrowed from endpoint)"]
TIME_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[\^v]\s+)?(?:{'|'.join(TIME_TEXTS)})$")
TOTAL_LINE = re.compile(rf"^\s*{NUMBER}\s+data (?:arrival|required) time$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


@dataclass
class TimingPath:
    startpoint: str
    endpoint: str
    group: str
    slack: float
    stages: int


def is_pin(line):
    return bool(DRIVER_LINE.match(line) or LOAD_LINE.match(line))


def pin_name(line):
    driver = DRIVER_LINE.match(line)
    if driver:
        return driver[2]
    load = LOAD_LINE.match(line)
    return load[1] if load else None


def data_stages(lines, startpoint, where):
    """Cells on the data path, the launching register included.

    The data path starts at the startpoint's own line, after the launch
    clock's lines, and each cell shows as its driver pin.
    """
    start = None
    for index, line in enumerate(lines):
        name = pin_name(line)
        if name is not None and startpoint in (name, name.rsplit("/", 1)[0]):
            start = index
            break
    if start is None:
        raise ReportError(f"{where}: startpoint {startpoint} not on the path")
    stages = 0
    for line in lines[start:]:
        driver = DRIVER_LINE.match(line)
        if driver and "/" in driver.group(2):
            stages += 1
    return stages


def read_report(path, kind):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()
    paths = []
    number = 0

    def where():
        return f"{path}:{number}"

    def next_line():
        nonlocal number
        if number >= len(lines):
            raise ReportError(f"{path}: ends inside a path")
        number += 1
        return lines[number - 1]

    while number < len(lines):
        line = next_line()
        if not line.strip() or line.startswith("[WARNING"):
            continue
        found = re.match(r"^Startpoint: (\S+)", line)
        if not found:
            raise ReportError(f"{where()}: can't read '{line.strip()}'")
        startpoint = found[1]

        line = next_line()
        if line.strip().startswith("("):
            line = next_line()
        found = re.match(r"^Endpoint: (\S+)", line)
        if not found:
            raise ReportError(f"{where()}: no endpoint")
        endpoint = found[1]
        line = next_line()
        if line.strip().startswith("("):
            line = next_line()
        found = re.match(r"^Path Group: (.+)$", line)
        if not found:
            raise ReportError(f"{where()}: no path group")
        group = found[1].strip()
        found = re.match(r"^Path Type: (\w+)$", next_line())
        if not found or found[1] != kind:
            raise ReportError(f"{where()}: path type is not {kind}")

        while True:
            line = next_line()
            if line.startswith("-----"):
                break
            if line.strip() and not line.startswith("Fanout"):
                raise ReportError(f"{where()}: can't read '{line.strip()}'")
        arrival = []
        while True:
            line = next_line()
            if line.strip().endswith("data arrival time"):
                break
            if not (is_pin(line) or TIME_LINE.match(line)):
                raise ReportError(f"{where()}: can't read '{line.strip()}'")
            arrival.append(line)
        stages = data_stages(arrival, startpoint, where())

        while True:
            line = next_line()
            found = SLACK_LINE.match(line)
            if found:
                break
            if line.strip() and not (line.startswith("-----") or is_pin(line) or TIME_LINE.match(line) or TOTAL_LINE.match(line)):
                raise ReportError(f"{where()}: can't read '{line.strip()}'")
        paths.append(TimingPath(startpoint, endpoint, group, float(found[1]), stages))

    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def worst(paths, count):
    """The worst paths of the block, as far as the report can tell.

    The report holds the same number of worst paths for each path group. A
    path with more slack than the last path of a full group may have an
    unreported path of that group ahead of it, so the list stops before it.
    """
    by_group = {}
    for path in paths:
        by_group.setdefault(path.group, []).append(path.slack)
    per_group = max(len(slacks) for slacks in by_group.values())
    limit = min(max(slacks) for slacks in by_group.values() if len(slacks) == per_group)
    known = [path for path in sorted(paths, key=lambda path: path.slack) if path.slack <= limit]
    return known[:count], per_group


def literal(text):
    return f"``{text}``"


def table(rows):
    header = ["rank", "startpoint", "endpoint", "slack (ns)", "stages"]
    cells = [[str(rank), literal(path.startpoint), literal(path.endpoint), f"{path.slack:.4f}", str(path.stages)]
             for rank, path in enumerate(rows, 1)]
    widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="a sign-off output folder that holds timing/MODE/CORNER/")
    parser.add_argument("excerpt", type=Path, help="reStructuredText file to write")
    parser.add_argument("--count", type=int, default=10, help="paths in each table")
    parser.add_argument("--config", type=Path, default=Path("signoff/mmse.toml"), help="sign-off configuration that names the modes")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        modes = [mode["name"] for mode in tomllib.loads(args.config.read_text()).get("mode", [])]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL  can't read the modes from {args.config}: {error}")
        return 1
    if not modes:
        print(f"FAIL  {args.config} names no mode")
        return 1

    timing = args.signoff_out / "timing"
    text = [f".. Written by scripts/timing_excerpt.py from {timing}", "",
            "The stage count is the number of cells on the data path, the launching register included.", ""]
    try:
        if not timing.is_dir():
            raise ReportError(f"{timing}: missing")
        for mode in modes:
            for check, corner, kind in CHECKS:
                report = timing / mode / corner / f"{check}.rpt"
                paths = read_report(report, kind)
                rows, per_group = worst(paths, args.count)
                groups = sorted({path.group for path in paths})
                print(f"read  {report}: {len(paths)} paths in {len(groups)} path groups ({', '.join(groups)}), "
                      f"{len(rows)} listed")
                title = f"Worst {check} paths, {mode} mode at {corner}"
                text += [title, "-" * len(title), ""]
                text += table(rows)
                text.append("")
                if len(rows) < args.count:
                    text += [f"The report holds the {per_group} worst paths of each path group, and from "
                             f"these only the {len(rows)} worst of the block are certain.", ""]
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1

    args.excerpt.parent.mkdir(parents=True, exist_ok=True)
    args.excerpt.write_text("\n".join(text))
    print(f"wrote {args.excerpt}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
