#!/usr/bin/env python3
"""Scan chains of a netlist, traced against the chain report: trace_chains.py NETLIST REPORT HEADER"""

import re
import sys
from pathlib import Path

CHAINS = 8
LINK_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


class TraceError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+) registers\s+\S+ um\s+(\S+) \.\. (\S+)\s*$", line)
        if not fields:
            continue
        chain, clock, count, first, last = fields.groups()
        chains[int(chain)] = {
            "clock": clock,
            "count": int(count),
            "first": re.sub(r"\\(.)", r"\1", first),
            "last": re.sub(r"\\(.)", r"\1", last),
        }
    return chains


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = {}
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        master, name, connections = found.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def scan_ends(net, cells, loads):
    # Scan inputs and scan outputs reached from a net through buffers and inverters alone
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append(("port", net, inversions))
            continue
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif LINK_CELL.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + bool(INVERTING_CELL.match(master))))
    return ends


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        ends = scan_ends(net, cells, loads)
        where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
        if not ends:
            raise TraceError(f"no scan input or scan_out {where}")
        if len(ends) > 1:
            raise TraceError(f"{len(ends)} scan loads {where}: " + ", ".join(end[1] for end in ends[:4]))
        kind, name, link_inversions = ends[0]
        inversions += link_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"ends on {name} {where}")
            return flops, inversions % 2
        if name in flops:
            raise TraceError(f"loops back to {name} {where}")
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            raise TraceError(f"{name} drives nothing")


def main():
    netlist, report, header = sys.argv[1:4]
    expected = read_report(report)
    if sorted(expected) != list(range(CHAINS)):
        print(f"chain report {report} lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")
        return 1
    cells, loads = read_netlist(netlist)

    # Each chain must match its line of the report in length and ends.
    lengths = []
    inverted = []
    failures = 0
    for chain in range(CHAINS):
        line = expected[chain]
        try:
            if line["clock"] not in ("clk", "apb_clk"):
                raise TraceError(f"shifts on {line['clock']}, neither clk nor apb_clk")
            flops, parity = trace(chain, cells, loads)
            if len(flops) != line["count"]:
                raise TraceError(f"{len(flops)} registers traced, {line['count']} in the report")
            if flops[0] != line["first"] or flops[-1] != line["last"]:
                raise TraceError(f"runs {flops[0]} .. {flops[-1]}, not {line['first']} .. {line['last']}")
        except TraceError as error:
            print(f"chain {chain}: cannot be traced: {error}")
            failures += 1
            continue
        print(f"chain {chain}: {len(flops)} registers on {line['clock']}, scan_out {'inverted' if parity else 'true'}")
        lengths.append(len(flops))
        inverted.append(parity)
    if failures:
        return 1

    # Bench parameters
    domains = [int(expected[chain]["clock"] == "apb_clk") for chain in range(CHAINS)]
    Path(header).write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n"
        f"localparam bit ON_APB_CLOCK [CHAINS] = '{{{', '.join(map(str, domains))}}};\n"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
