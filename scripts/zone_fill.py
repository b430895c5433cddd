#!/usr/bin/env python3
# Spine fill by zone and unit

import argparse
import csv
import math
import re
from collections import Counter
from pathlib import Path

import numpy

from check_common import SPARE_PREFIX, Check, main_wrapper
from check_floorplan import Layout, read_def, read_lef, read_settings, tcl_list
from layout_targets import ROW_HEIGHT, areas

TAP_PREFIXES = ("TAP", "PHY_EDGE_ROW")
CLOCK_PREFIXES = ("clkbuf", "clkload", "cts")
CLOCK_NET_PREFIX = "clknet"
# Split these units by their next level, because their parts stand in different places
SPLIT_UNITS = {"u_stage": re.compile(r"g_ram\[\d+\]")}
OWN_KINDS = ("spares", "taps", "clock tree")
TOLERANCE = 1e-6


def hierarchy_unit(name):
    """Unit of a hierarchical name (g_pagebuf[2].u_pagebuf.g_buf[1] is g_pagebuf[2])."""
    head, dot, rest = name.partition(".")
    if not dot:
        return "top"
    split = SPLIT_UNITS.get(head)
    if split:
        match = split.match(rest)
        if match:
            return head + "." + match.group(0)
    return head


def read_pin_shapes(paths, wanted):
    """Centre of each pin's first rectangle for the wanted masters, in the master's own frame."""
    shapes = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in wanted else None
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin is not None and pin not in shapes.setdefault(master, {}):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                x0, y0, x1, y1 = numbers[-4:]
                shapes[master][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return shapes


def placed_point(orientation, point, size):
    """A point of a master's frame within its placed box, for a DEF orientation."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def find_zones(check, layout, settings):
    """Zones of the spine from west to east and south to north, each as (name, box)."""
    for key in ("engine_master", "ram_master"):
        if not settings.get(key):
            check.stop("the flow settings give no %s" % key)
    engine_master = settings["engine_master"]
    ram_master = settings["ram_master"]

    # Find the spine between the engines
    engines = layout.of_master(engine_master)
    if not engines:
        check.stop("no %s engine in the layout" % engine_master)
    middle = (layout.die[0] + layout.die[2]) / 2
    boxes = [layout.box(name) for name in engines]
    west = [box for box in boxes if (box[0] + box[2]) / 2 < middle]
    east = [box for box in boxes if (box[0] + box[2]) / 2 >= middle]
    if not west or not east:
        check.stop("%d engines west and %d east of the die's middle, need both sides" % (len(west), len(east)))
    core = layout.core()
    spine = (max(box[2] for box in west), core[1], min(box[0] for box in east), core[3])
    if spine[2] <= spine[0]:
        check.stop("the engines leave no spine (%.2f to %.2f um)" % (spine[0], spine[2]))
    check.say("spine x %.3f-%.3f um (%.2f um wide), y %.3f-%.3f um, between %d engines" % (
        spine[0], spine[2], spine[2] - spine[0], spine[1], spine[3], len(engines)))

    # Group the macros into columns by overlapping x ranges
    macros = [(layout.box(name), name) for name in layout.of_master(ram_master)]
    if not macros:
        check.stop("no %s macro in the layout" % ram_master)
    outside = [name for box, name in macros
               if box[0] < spine[0] - TOLERANCE or box[2] > spine[2] + TOLERANCE
               or box[1] < spine[1] - TOLERANCE or box[3] > spine[3] + TOLERANCE]
    if outside:
        check.stop("%d macros lie outside the spine, such as %s" % (len(outside), outside[0]))
    columns = []
    for box, name in sorted(macros):
        if columns and box[0] < columns[-1]["x"][1] - TOLERANCE:
            column = columns[-1]
            column["x"] = (column["x"][0], max(column["x"][1], box[2]))
            column["macros"].append((box, name))
        else:
            columns.append({"x": (box[0], box[2]), "macros": [(box, name)]})
    # Split the columns in half, so the centre column lies between the middle two even where the
    # engines leave the spine off centre; an odd middle column goes by its own centre
    half = len(columns) // 2
    if len(columns) % 2 and sum(columns[half]["x"]) / 2 < (spine[0] + spine[2]) / 2:
        half += 1
    west_columns = columns[:half]
    east_columns = columns[half:]
    for number, column in enumerate(west_columns, 1):
        column["name"] = "west column %d" % number
    for number, column in enumerate(reversed(east_columns), 1):
        column["name"] = "east column %d" % number
    for column in columns:
        column["macros"].sort(key=lambda item: item[0][1])
        check.say("%s at x %.3f-%.3f um: %s" % (column["name"], column["x"][0], column["x"][1],
                                               ", ".join(name for _, name in column["macros"])))

    # Name the channels beside and between the columns
    bottom = min(box[1] for box, _ in macros)
    top = max(box[3] for box, _ in macros)
    edges = [spine[0]] + [value for column in columns for value in column["x"]] + [spine[2]]
    channels = []
    for index in range(len(columns) + 1):
        channels.append((edges[2 * index], edges[2 * index + 1]))
    names = []
    for index in range(len(channels)):
        if index == 0:
            names.append("west strip")
        elif index == len(channels) - 1:
            names.append("east strip")
        elif index == len(west_columns):
            names.append("centre column")
        elif index < len(west_columns):
            names.append("west band %d" % index)
        else:
            names.append("east band %d" % (len(columns) - index))

    # Cut the macros' height into zones, west to east
    zones = [("south end", (spine[0], spine[1], spine[2], bottom))]
    for index, (left, right) in enumerate(channels):
        if right - left > TOLERANCE:
            zones.append((names[index], (left, bottom, right, top)))
        if index == len(columns):
            break
        column = columns[index]
        free = bottom
        gaps = []
        for box, _ in column["macros"]:
            if box[1] > free + TOLERANCE:
                gaps.append((free, box[1]))
            free = max(free, box[3])
        if top > free + TOLERANCE:
            gaps.append((free, top))
        for number, (low, high) in enumerate(gaps, 1):
            zones.append(("%s gap %d" % (column["name"], number), (column["x"][0], low, column["x"][1], high)))
    zones.append(("north end", (spine[0], top, spine[2], spine[3])))
    check.say("%d macros in %d columns over y %.3f-%.3f um, %d zones" % (
        len(macros), len(columns), bottom, top, len(zones)))
    return spine, columns, zones


class Units:
    """Unit of each standard cell, by its name or else by the named cells that it drives or that drive it."""

    def __init__(self, layout, settings):
        self.layout = layout
        components = layout.design["components"]
        self.own = {}
        for name, component in components.items():
            self.own[name] = self.own_unit(name, layout.masters[component["master"]]["class"])

        # Collect the loads and drivers of every net
        self.loads = {}
        self.drivers = {}
        self.load_ports = set()
        self.driver_ports = set()
        self.inputs = {}
        self.outputs = {}
        pairs = tcl_list(settings.get("macro_clock_pins", ""))
        clock_pins = set(zip(pairs[0::2], pairs[1::2]))
        clock_nets = set()
        for net, connections in layout.net_pins.items():
            loads = []
            drivers = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.design["pins"].get(pin)
                    if port and port["direction"] == "OUTPUT":
                        self.load_ports.add(net)
                    else:
                        self.driver_ports.add(net)
                    continue
                master_name = components[instance]["master"]
                master = layout.masters[master_name]
                if pin in master["clock_pins"] or (master_name, pin) in clock_pins:
                    clock_nets.add(net)
                if master["pins"].get(pin) == "OUTPUT":
                    drivers.append(instance)
                    self.outputs.setdefault(instance, []).append(net)
                else:
                    loads.append(instance)
                    self.inputs.setdefault(instance, []).append(net)
            self.loads[net] = loads
            self.drivers[net] = drivers
            if net.startswith(CLOCK_NET_PREFIX):
                clock_nets.add(net)

        # Trace the clock tree back from the clock pins through unnamed cells
        self.clock_cells = set()
        pending = list(clock_nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for driver in self.drivers.get(net, []):
                if self.own[driver] is not None or driver in self.clock_cells:
                    continue
                self.clock_cells.add(driver)
                inputs = self.inputs.get(driver, [])
                if len(inputs) == 1 and inputs[0] not in seen:
                    seen.add(inputs[0])
                    pending.append(inputs[0])
        self.forward = {}
        self.backward = {}
        self.ways = Counter()
        self.ties = 0

    @staticmethod
    def own_unit(name, cell_class):
        if name.startswith(SPARE_PREFIX):
            return "spares"
        if name.startswith(TAP_PREFIXES) or "WELLTAP" in cell_class:
            return "taps"
        if name.startswith(CLOCK_PREFIXES):
            return "clock tree"
        if "." in name or "$" in name:
            return hierarchy_unit(name)
        if cell_class.startswith("BLOCK"):
            return name
        return None

    def passes(self, name):
        return self.own[name] is None and name not in self.clock_cells

    def named(self, name):
        unit = self.own[name]
        return unit is not None and unit not in OWN_KINDS

    def forward_step(self, name):
        nets = self.outputs.get(name, [])
        return [load for net in nets for load in self.loads[net]], any(net in self.load_ports for net in nets)

    def backward_step(self, name):
        nets = self.inputs.get(name, [])
        return [driver for net in nets for driver in self.drivers[net]], any(net in self.driver_ports for net in nets)

    def cone(self, start, memo, step):
        """Named cells first reached from a cell through unnamed cells, and whether a port is reached."""
        expanded = set()
        stack = [start]
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            neighbours, port = step(name)
            if name not in expanded:
                expanded.add(name)
                stack.extend(other for other in neighbours
                             if self.passes(other) and other not in memo and other not in expanded)
                continue
            stack.pop()

            # Share a lone neighbour's set to keep buffer chains cheap
            found = set()
            sources = []
            for other in neighbours:
                if self.named(other):
                    found.add(other)
                elif self.passes(other) and other in memo:
                    sources.append(memo[other])
            if not found and len(sources) == 1:
                memo[name] = (sources[0][0], port or sources[0][1])
                continue
            for names, reached in sources:
                found |= names
                port = port or reached
            memo[name] = (frozenset(found), port)
        return memo[start]

    def centre(self, name):
        x0, y0, x1, y1 = self.layout.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def vote(self, names, cell):
        votes = Counter(self.own[name] for name in names)
        most = max(votes.values())
        tied = sorted(unit for unit, count in votes.items() if count == most)
        if len(tied) == 1:
            return tied[0]

        # Break a tie by the nearest named cell, since shared buses often load two units alike
        self.ties += 1
        here = self.centre(cell)

        def distance(unit):
            return min(math.dist(here, self.centre(name)) for name in names if self.own[name] == unit)
        return min(tied, key=lambda unit: (distance(unit), unit))

    def unit(self, name):
        if self.own[name] is not None:
            self.ways["by name"] += 1
            return self.own[name]
        if name in self.clock_cells:
            self.ways["on clock nets"] += 1
            return "clock tree"
        loads, forward_port = self.cone(name, self.forward, self.forward_step)
        if loads:
            self.ways["by their loads"] += 1
            return self.vote(loads, name)
        drivers, backward_port = self.cone(name, self.backward, self.backward_step)
        if drivers:
            self.ways["by their drivers"] += 1
            return self.vote(drivers, name)
        self.ways["reaching only ports" if forward_port or backward_port else "unconnected"] += 1
        return "ports" if forward_port or backward_port else "unconnected"


def row_area(rows, box):
    width = numpy.clip(numpy.minimum(rows[:, 2], box[2]) - numpy.maximum(rows[:, 0], box[0]), 0, None)
    height = numpy.clip(numpy.minimum(rows[:, 3], box[3]) - numpy.maximum(rows[:, 1], box[1]), 0, None)
    return float((width * height).sum())


def crossings(layout, columns, shapes):
    """Nets with pins west and east of each column within each of its macros' height."""
    points = []
    nets = []
    boxes = {}
    for index, (net, connections) in enumerate(layout.net_pins.items()):
        if len(connections) < 2:
            continue
        for instance, pin in connections:
            if instance == "PIN":
                location = layout.design["pins"].get(pin, {}).get("location")
                if location is None:
                    continue
                point = (location[0] / layout.dbu, location[1] / layout.dbu)
            else:
                if instance not in boxes:
                    boxes[instance] = layout.box(instance)
                box = boxes[instance]
                component = layout.design["components"][instance]
                shape = shapes.get(component["master"], {}).get(pin)
                if shape is None:
                    point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                else:
                    x, y = placed_point(component["orientation"], shape, layout.masters[component["master"]]["size"])
                    point = (box[0] + x, box[1] + y)
            points.append(point)
            nets.append(index)
    points = numpy.array(points).reshape(-1, 2)
    nets = numpy.array(nets, dtype=int)
    counts = []
    for column in columns:
        west = points[:, 0] < column["x"][0]
        east = points[:, 0] > column["x"][1]
        for box, name in column["macros"]:
            level = (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])
            both = numpy.intersect1d(numpy.unique(nets[level & west]), numpy.unique(nets[level & east]))
            counts.append((column["name"], name, box, len(both)))
    return counts


def body(check):
    parser = argparse.ArgumentParser(description="Report the fill of every zone of the cluster's spine, unit by unit.")
    parser.add_argument("def_file", help="placed or routed DEF of the cluster")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and engine LEF files")
    parser.add_argument("--settings", required=True, help="flow/cluster/settings.tcl")
    parser.add_argument("--most", type=float, default=0.80, help="largest fill of a zone, cell area over row area")
    parser.add_argument("--csv", help="write the area of each unit in each zone to this CSV file")
    args = parser.parse_args()

    # Read the views
    for path in [args.def_file, args.settings] + args.lef:
        check.need_file(path)
    check.say("reading %s" % args.def_file)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    if "die" not in design or not design["rows"] or not design["components"]:
        check.stop("%s has no die, rows or components" % args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        check.stop("no LEF for %s" % " ".join(unknown[:5]))
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        check.stop("%d %s not placed, such as %s" % (
            len(unplaced), "component is" if len(unplaced) == 1 else "components are", unplaced[0]))
    layout = Layout(design, masters)
    settings = read_settings(args.settings)
    check.say("%d components, %d nets, %d rows" % (len(design["components"]), len(design["nets"]), len(design["rows"])))

    spine, columns, zones = find_zones(check, layout, settings)

    # Take the spine's standard cells by centre, leaving out fill
    names = []
    centres = []
    cell_areas = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or "SPACER" in master["class"]:
            continue
        x0, y0, x1, y1 = layout.box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if spine[0] <= x < spine[2] and spine[1] <= y < spine[3]:
            names.append(name)
            centres.append((x, y))
            cell_areas.append(master["size"][0] * master["size"][1])
    centres = numpy.array(centres).reshape(-1, 2)
    cell_areas = numpy.array(cell_areas)
    check.say("%d standard cells in the spine, %.1f um2" % (len(names), cell_areas.sum()))

    # Attribute the spine's cells to units
    units = Units(layout, settings)
    cell_units = [units.unit(name) for name in names]
    check.say("units: %s, %d ties broken by the nearest named cell" % (
        ", ".join("%d %s" % (count, way) for way, count in units.ways.most_common()), units.ties))
    unit_names = sorted(set(cell_units))
    numbers = {unit: index for index, unit in enumerate(unit_names)}
    unit_index = numpy.array([numbers[unit] for unit in cell_units], dtype=int)
    tap = unit_names.index("taps") if "taps" in unit_names else -1

    # Sum rows and cells in every zone and in the whole spine
    rows = numpy.array([(float(words[3]) / layout.dbu, float(words[4]) / layout.dbu,
                         float(words[3]) / layout.dbu + int(words[7]) * float(words[11]) / layout.dbu,
                         float(words[4]) / layout.dbu + ROW_HEIGHT) for words in design["rows"]])
    results = []
    in_zone = numpy.zeros(len(names), dtype=bool)
    for name, box in zones + [("spine", spine)]:
        inside = ((centres[:, 0] >= box[0]) & (centres[:, 0] < box[2]) &
                  (centres[:, 1] >= box[1]) & (centres[:, 1] < box[3])) if len(names) else numpy.zeros(0, dtype=bool)
        if name != "spine":
            in_zone |= inside
        by_unit = numpy.bincount(unit_index[inside], weights=cell_areas[inside], minlength=len(unit_names))
        counts = numpy.bincount(unit_index[inside], minlength=len(unit_names))
        cells = float(by_unit.sum())
        rows_here = row_area(rows, box)
        fill = cells / rows_here if rows_here > 0 else (float("inf") if cells > 0 else 0.0)
        results.append({
            "zone": name, "box": box, "rows": rows_here, "cells": cells, "count": int(counts.sum()),
            "taps": float(by_unit[tap]) if tap >= 0 else 0.0, "fill": fill,
            "units": sorted(((unit_names[index], float(by_unit[index]), int(counts[index]))
                             for index in range(len(unit_names)) if counts[index]), key=lambda item: (-item[1], item[0])),
        })
    if not in_zone.all():
        check.say("%d spine cells lie over macros, in no zone" % int((~in_zone).sum()))

    # Print the zone table
    print()
    print("%-24s %-17s %-17s %10s %10s %9s %7s" % ("zone", "x um", "y um", "rows um2", "cells um2", "taps um2", "fill"))
    for result in results:
        box = result["box"]
        print("%-24s %-17s %-17s %10.2f %10.2f %9.2f %6.1f%%" % (
            result["zone"], "%.3f-%.3f" % (box[0], box[2]), "%.3f-%.3f" % (box[1], box[3]),
            result["rows"], result["cells"], result["taps"], 100 * result["fill"]))

    # Print each zone's units
    for result in results:
        print()
        print("%s: %d cells, %.2f um2 in %.2f um2 of rows" % (result["zone"], result["count"], result["cells"], result["rows"]))
        print("  %-24s %7s %10s %7s" % ("unit", "cells", "area um2", "fill"))
        for unit, area, count in result["units"]:
            print("  %-24s %7d %10.2f %6.1f%%" % (unit, count, area, 100 * area / result["rows"] if result["rows"] else 0.0))

    # Count the nets that cross each macro
    shapes = read_pin_shapes(args.lef, {component["master"] for component in design["components"].values()
                                        if masters[component["master"]]["class"].startswith("BLOCK")})
    print()
    print("M6 crossings: nets with pins west and east of a column within a macro's height")
    print("  %-16s %-48s %-17s %6s" % ("column", "macro", "y um", "nets"))
    for column, macro, box, count in crossings(layout, columns, shapes):
        print("  %-16s %-48s %-17s %6d" % (column, macro, "%.3f-%.3f" % (box[1], box[3]), count))
    print()

    # Take the die's row utilization as the layout report gives it
    cells, _, die_rows, _ = areas(layout)
    spine_result = results[-1]
    check.say("die: cells %.0f um2 in %.0f um2 of rows (%.1f%%), spine: cells %.0f um2 in %.0f um2 of rows (%.1f%%)" % (
        cells, die_rows, 100 * cells / die_rows, spine_result["cells"], spine_result["rows"], 100 * spine_result["fill"]))

    # Write the units of every zone
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["zone", "unit", "cell_area_um2", "cells", "row_area_um2", "fill"])
            for result in results:
                for unit, area, count in result["units"]:
                    writer.writerow([result["zone"], unit, "%.4f" % area, count, "%.4f" % result["rows"],
                                     "%.4f" % (area / result["rows"] if result["rows"] else 0.0)])
                writer.writerow([result["zone"], "all", "%.4f" % result["cells"], result["count"],
                                 "%.4f" % result["rows"], "%.4f" % result["fill"]])
        check.say("wrote %s" % args.csv)

    for result in results[:-1]:
        if result["fill"] > args.most:
            check.problem("%s is %.1f%% full, over %.1f%%" % (result["zone"], 100 * result["fill"], 100 * args.most))
    fullest = max(results[:-1], key=lambda result: result["fill"])
    check.finish("%s, spine row utilization %.1f%% (die %.1f%%), fullest zone %s at %.1f%%" % (
        Path(args.def_file).name, 100 * spine_result["fill"], 100 * cells / die_rows, fullest["zone"], 100 * fullest["fill"]))


if __name__ == "__main__":
    main_wrapper(Check("zone_fill"), body)
