#!/usr/bin/env python3
# Utilization and engine channels of a layout

import argparse
from pathlib import Path

from check_common import Check, main_wrapper
from check_floorplan import Layout, read_def, read_lef

ROW_HEIGHT = 0.27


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


def body(check):
    parser = argparse.ArgumentParser(description="Measure utilization and engine channels in a level's DEF.")
    parser.add_argument("level", choices=("engine", "cluster"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEF files")
    parser.add_argument("--utilization", type=float, default=0.56, help="least utilization of the engine")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between engines, in um")
    args = parser.parse_args()

    # Read the views
    for path in [args.def_file] + args.lef:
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
    check.finish("%s %s, %s" % (args.level, Path(args.def_file).name, ", ".join(summary)))


if __name__ == "__main__":
    main_wrapper(Check("layout_targets"), body)
