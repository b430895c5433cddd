#!/usr/bin/env python3
# Utilization, engine channels and spare cells of a layout

import argparse
import csv
import math
import re
from pathlib import Path

import numpy

from check_common import SPARE_PREFIX, Check, main_wrapper
from check_floorplan import Layout, read_def, read_lef, read_settings, tcl_list

ROW_HEIGHT = 0.27
NOT_LOGIC = ("WELLTAP", "SPACER", "ANTENNACELL")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
SPARE_GROUP = re.compile(re.escape(SPARE_PREFIX) + r"(\d+)_")


def areas(layout):
    """Cell and tap area, macro and block area, row area and die area, in um2; fill is left out."""
    cells = blocks = 0.0
    for component in layout.design["components"].values():
        master = layout.masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            blocks += area
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cells += area
    rows = 0.0
    for words in layout.design["rows"]:
        width = int(words[7]) * float(words[11]) / layout.dbu
        rows += width * ROW_HEIGHT
    x0, y0, x1, y1 = layout.die
    return cells, blocks, rows, (x1 - x0) * (y1 - y0)


def engine_channels(check, layout):
    """Gaps between the engines that share a side of the spine, in um."""
    engines = {name: layout.box(name) for name, component in layout.design["components"].items()
               if component["master"] == "cmp_engine" and component["location"] is not None}
    if len(engines) != 4:
        check.stop("%d placed engines in the layout, expected 4" % len(engines))
    gaps = []
    names = sorted(engines)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            box, other = engines[first], engines[second]
            if min(box[2], other[2]) - max(box[0], other[0]) <= 0:
                continue
            lower, upper = (box, other) if box[1] < other[1] else (other, box)
            gaps.append((upper[1] - lower[3], first, second))
    if len(gaps) != 2:
        check.stop("found %d pairs of engines one above the other, expected 2" % len(gaps))
    return gaps


def function(master):
    """Master name without its drive and Vt suffix (AND2x2_ASAP7_75t_R is AND2)."""
    return re.sub(r"x[p0-9]+f?$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))


def is_unused(layout, name):
    """Every input but the clock on a spare tie, and no load on the output."""
    master = layout.masters[layout.design["components"][name]["master"]]
    for pin, direction in master["pins"].items():
        net = layout.pin_net.get((name, pin))
        if direction == "INPUT" and pin not in master["clock_pins"]:
            if net is None or not net.startswith(SPARE_PREFIX):
                return False
        elif direction == "OUTPUT" and net is not None:
            if any(connection != (name, pin) for connection in layout.net_pins[net]):
                return False
    return True


def centres(layout, names):
    points = numpy.empty((len(names), 2))
    for index, name in enumerate(names):
        x0, y0, x1, y1 = layout.box(name)
        points[index] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return points


def farthest(cells, points):
    """Largest distance from a cell to the nearest point, and the index of that cell."""
    nearest = numpy.empty(len(cells))
    step = max(1, 2000000 // len(points))
    for start in range(0, len(cells), step):
        block = cells[start:start + step]
        squares = (block[:, 0, None] - points[None, :, 0]) ** 2 + (block[:, 1, None] - points[None, :, 1]) ** 2
        nearest[start:start + step] = squares.min(axis=1)
    index = int(nearest.argmax())
    return math.sqrt(nearest[index]), index


def spare_report(check, layout, settings, reach, list_path=None):
    """Count the spares by function and measure how far each placed cell is from an unused spare of each."""
    if settings.get("spare_prefix") != SPARE_PREFIX:
        check.problem("the flow settings name spares %r, the checks %r" % (settings.get("spare_prefix"), SPARE_PREFIX))
    mix = tcl_list(settings.get("spare_cells", ""))[1::2]
    if not mix:
        check.stop("the flow settings list no spare cells (spare_cells)")

    # Standard cells, spares and their groups
    logic = []
    spares = []
    for name, component in layout.design["components"].items():
        cell_class = layout.masters[component["master"]]["class"]
        if not cell_class.startswith("CORE") or any(word in cell_class for word in NOT_LOGIC):
            continue
        (spares if name.startswith(SPARE_PREFIX) else logic).append(name)
    standard = len(logic) + len(spares)
    if not spares:
        check.problem("no spare cells, no instance name starts with %s" % SPARE_PREFIX)
        return "no spares"
    unknown = sorted(set(mix) - set(layout.masters))
    if unknown:
        check.stop("no LEF for the spare masters %s" % " ".join(unknown))
    groups = {}
    for name in spares:
        match = SPARE_GROUP.match(name)
        groups.setdefault(match.group(1) if match else None, []).append(layout.design["components"][name]["master"])
    complete = sum(1 for group, masters in groups.items() if group is not None and sorted(masters) == sorted(mix))
    share = 100.0 * len(spares) / standard
    check.say("spares: %d cells in %d groups, %d of them with the full mix of %d, %.2f%% of %d standard-cell instances" % (
        len(spares), len([group for group in groups if group is not None]), complete, len(mix), share, standard))
    if None in groups:
        check.problem("%d spares outside the group naming %s<group>_<kind>" % (len(groups[None]), SPARE_PREFIX))
    strangers = sorted({master for masters in groups.values() for master in masters} - set(mix))
    if strangers:
        check.problem("spare masters outside the flow's mix: %s" % " ".join(strangers))
    unclocked = [name for name in spares if any((name, pin) not in layout.pin_net
                 for pin in layout.masters[layout.design["components"][name]["master"]]["clock_pins"])]
    if unclocked:
        check.problem("%d spare flops without a clock, such as %s" % (len(unclocked), unclocked[0]))

    # Unused spares of each function, and the distance to the nearest from every placed cell
    by_function = {}
    ties = set()
    for name in spares:
        master = layout.design["components"][name]["master"]
        by_function.setdefault(function(master), []).append(name)
        if layout.masters[master]["class"] in TIE_CLASSES:
            ties.add(function(master))
    functions = sorted(set(by_function) | {function(master) for master in mix})
    if not logic:
        check.stop("no placed standard cell to measure from")
    cells = centres(layout, logic)
    check.say("distances: Euclidean, between cell centres, from each of %d placed standard cells "
              "(taps, fillers, decaps and spares left out) to the nearest unused spare of each function" % len(cells))
    worst = (0.0, "")
    far = []
    for name in functions:
        members = by_function.get(name, [])
        if name in ties:
            check.say("spare %-10s %5d cells, the groups' ties, not measured" % (name, len(members)))
            continue
        free = [member for member in members if is_unused(layout, member)]
        if not free:
            check.problem("no unused %s spare (%d in use)" % (name, len(members)))
            continue
        distance, index = farthest(cells, centres(layout, free))
        check.say("spare %-10s %5d cells, %5d unused, farthest cell %.2f um away (%s)%s" % (
            name, len(members), len(free), distance, logic[index], ", over %.0f um" % reach if distance > reach else ""))
        if distance > reach:
            far.append("%s %.2f um at %s" % (name, distance, logic[index]))
        worst = max(worst, (distance, name))
    # Write the list of spares by kind and place for the hand-off
    if list_path:
        with open(list_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "group", "function", "cell", "x_um", "y_um", "state", "clock_net"])
            for name in sorted(spares, key=lambda spare: (int(SPARE_GROUP.match(spare).group(1)) if SPARE_GROUP.match(spare) else -1, spare)):
                master = layout.design["components"][name]["master"]
                x0, y0, x1, y1 = layout.box(name)
                clocks = [layout.pin_net.get((name, pin), "") for pin in layout.masters[master]["clock_pins"]]
                match = SPARE_GROUP.match(name)
                state = "tie" if function(master) in ties else "unused" if is_unused(layout, name) else "used"
                writer.writerow([name, match.group(1) if match else "", function(master), master,
                                 "%.3f" % ((x0 + x1) / 2), "%.3f" % ((y0 + y1) / 2), state, " ".join(clocks)])
        check.say("wrote the list of %d spares to %s" % (len(spares), list_path))

    if far:
        check.problem("%d of %d functions have a cell over %.0f um from their nearest unused spare: %s" % (
            len(far), len(functions) - len(ties), reach, ", ".join(far)))
    return "spares %.2f%%, farthest cell %.2f um from an unused %s" % (share, worst[0], worst[1])


def body(check):
    parser = argparse.ArgumentParser(description="Measure utilization, engine channels and spare cells in a level's DEF.")
    parser.add_argument("level", choices=("engine", "cluster"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEF files")
    parser.add_argument("--utilization", type=float, default=0.56, help="least utilization of the engine")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between engines, in um")
    parser.add_argument("--settings", required=True, help="the level's flow settings, which list the spare cells")
    parser.add_argument("--spare-list", help="write the spares by kind and place to this CSV file")
    parser.add_argument("--spare-reach", type=float, default=25.0,
                        help="largest distance from a placed cell to an unused spare of each function, in um")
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
        check.stop("%d components are not placed, such as %s" % (len(unplaced), unplaced[0]))
    layout = Layout(design, masters)
    layers = sorted(design["routed_layers"])
    check.say("%d components, signal wires on %s" % (
        len(design["components"]), " ".join(layers) if layers else "no layer (not routed)"))

    # Utilization of the engine's core, and of the cluster's die and rows
    cells, blocks, rows, die = areas(layout)
    if args.level == "engine":
        x0, y0, x1, y1 = layout.core()
        share = (cells + blocks) / ((x1 - x0) * (y1 - y0))
        summary = ["utilization %.1f%%" % (100 * share)]
        check.say("cells %.0f um2, macros %.0f um2, core utilization %.1f%% (at least %.0f%%)" % (
            cells, blocks, 100 * share, 100 * args.utilization))
        if share < args.utilization:
            check.problem("engine utilization %.1f%% is below %.0f%%" % (100 * share, 100 * args.utilization))
    else:
        summary = ["die utilization %.1f%%" % (100 * (cells + blocks) / die),
                   "row utilization %.1f%%" % (100 * cells / rows)]
        check.say("cells %.0f um2 in %.0f um2 of rows (%.1f%%), cells, macros and engines %.1f%% of the die" % (
            cells, rows, 100 * cells / rows, 100 * (cells + blocks) / die))

    # Channels between the engines on each side
    if args.level == "cluster":
        for gap, lower, upper in engine_channels(check, layout):
            check.say("channel between %s and %s: %.2f um (at most %.0f)" % (lower, upper, gap, args.channel))
            summary.append("%s-%s channel %.2f um" % (lower, upper, gap))
            if gap < 0 or gap > args.channel:
                check.problem("channel between %s and %s is %.2f um" % (lower, upper, gap))

    # Spare cells
    summary.append(spare_report(check, layout, read_settings(args.settings), args.spare_reach, args.spare_list))
    check.finish("%s %s, %s" % (args.level, Path(args.def_file).name, ", ".join(summary)))


if __name__ == "__main__":
    main_wrapper(Check("layout_targets"), body)
