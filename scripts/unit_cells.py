#!/usr/bin/env python3
# Cells and registers of a flat netlist by unit

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    instances = {}
    text = Path(path).read_text()
    statement = ""
    for line in text.splitlines():
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = INSTANCE.match(statement.strip())
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            pins = {}
            for pin, nets in CONNECTION.findall(match.group(3)):
                # Name each bit of a block's bus pin apart, since the pin takes a list of nets
                for index, net in enumerate(nets.strip("{} ").split(",")):
                    pins[pin if index == 0 else "%s:%d" % (pin, index)] = net.strip()
            instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
        statement = ""
    return instances


def unit_of(name, depth):
    parts = re.split(r"\.", name)
    if len(parts) <= 1:
        return None
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Count a flat netlist's cells and registers by the unit that they serve.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' pin directions")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that make a unit")
    args = parser.parse_args()

    print("unit_cells: reading %s" % args.netlist, flush=True)
    directions = read_directions(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        print("unit_cells: FAIL: no instances in %s" % args.netlist)
        return 1
    unknown = sorted({master for master, _ in instances.values() if master not in directions})
    blocks = {master for master in unknown if master.startswith("cmp_")}
    if set(unknown) - blocks:
        print("unit_cells: FAIL: no Liberty for %s" % ", ".join(sorted(set(unknown) - blocks)[:5]))
        return 1

    # Drivers of each net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output" and net:
                driver[net] = name

    # Name registers and macros by their unit, then give every other cell the unit of the first
    # register or macro that its output reaches
    unit = {}
    queue = deque()
    for name, (master, pins) in instances.items():
        named = unit_of(name, args.depth)
        if master in blocks:
            named = "engine inputs"
        sequential = master.startswith(("DFF", "SDF", "ICG", "fakeram", "fakeregfile")) or master in blocks
        if named and sequential:
            unit[name] = named
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output" or pin in ("CLK", "clk"):
                continue
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    cells = Counter()
    registers = Counter()
    for name, (master, _) in instances.items():
        owner = unit.get(name, "output ports")
        cells[owner] += 1
        if master.startswith(("DFF", "SDF")):
            registers[owner] += 1
    print("%-24s %8s %10s" % ("unit", "cells", "registers"))
    for owner, count in sorted(cells.items(), key=lambda item: -item[1]):
        print("%-24s %8d %10d" % (owner, count, registers[owner]))
    print("%-24s %8d %10d" % ("total", sum(cells.values()), sum(registers.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
