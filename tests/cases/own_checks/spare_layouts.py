#!/usr/bin/env python3
# Layouts with spare groups for the layout report

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import SPARE_PREFIX  # noqa: E402
from check_floorplan import read_def, read_lef, read_settings, tcl_list  # noqa: E402

GENERATOR = "tests/cases/own_checks/spare_layouts.py"
DBU = 1000
SITE = 54
ROW = 270

# Spare masters: width in sites, inputs, output and clock pin
MASTERS = {
    "INVx1_ASAP7_75t_R": (3, "A", "Y", None),
    "BUFx2_ASAP7_75t_R": (5, "A", "Y", None),
    "NAND2x1_ASAP7_75t_R": (6, "A B", "Y", None),
    "NOR2x1_ASAP7_75t_R": (6, "A B", "Y", None),
    "AND2x2_ASAP7_75t_R": (6, "A B", "Y", None),
    "OR2x2_ASAP7_75t_R": (6, "A B", "Y", None),
    "XOR2x1_ASAP7_75t_R": (12, "A B", "Y", None),
    "XNOR2x1_ASAP7_75t_R": (12, "A B", "Y", None),
    "AOI21x1_ASAP7_75t_R": (8, "A1 A2 B", "Y", None),
    "OAI21x1_ASAP7_75t_R": (8, "A1 A2 B", "Y", None),
    "AO22x1_ASAP7_75t_R": (9, "A1 A2 B1 B2", "Y", None),
    "NAND3x1_ASAP7_75t_R": (11, "A B C", "Y", None),
    "NOR3x1_ASAP7_75t_R": (11, "A B C", "Y", None),
    "AO32x1_ASAP7_75t_R": (8, "A1 A2 A3 B1 B2", "Y", None),
    "OAI22x1_ASAP7_75t_R": (10, "A1 A2 B1 B2", "Y", None),
    "SDFHx1_ASAP7_75t_R": (25, "D SE SI", "QN", "CLK"),
    "DFFASRHQNx1_ASAP7_75t_R": (26, "D RESETN SETN", "QN", "CLK"),
    "DFFHQNx1_ASAP7_75t_R": (20, "D", "QN", "CLK"),
    "TIEHIx1_ASAP7_75t_R": (3, "", "H", None),
    "TIELOx1_ASAP7_75t_R": (3, "", "L", None),
}
COMMON_MIX = ["inv_0 INVx1", "inv_1 INVx1", "buf BUFx2", "nand2_0 NAND2x1", "nand2_1 NAND2x1", "nor2 NOR2x1",
              "and2 AND2x2", "or2 OR2x2", "xor2 XOR2x1", "xnor2 XNOR2x1", "aoi21 AOI21x1", "oai21 OAI21x1",
              "ao22 AO22x1", "nand3 NAND3x1", "nor3 NOR3x1"]
TIES = ["tiehi TIEHIx1", "tielo TIELOx1"]
MIXES = {
    "engine": COMMON_MIX + ["ao32 AO32x1", "sdfh SDFHx1", "dffasr DFFASRHQNx1"] + TIES,
    "cluster": COMMON_MIX + ["oai22 OAI22x1", "dffhqn DFFHQNx1", "sdfh SDFHx1", "dffasr DFFASRHQNx1"] + TIES,
}


def mix_of(level):
    return [(kind, master + "_ASAP7_75t_R") for kind, master in (entry.split() for entry in MIXES[level])]


def group(number, centre, mix, widths):
    """Components and nets of one group, its cells in two rows around a centre, in DEF units."""
    total = sum(widths[master] for _, master in mix)
    half = math.ceil(total / 2 / SITE) * SITE
    x0 = round((centre[0] - half / 2) / SITE) * SITE
    y0 = round(centre[1] / ROW) * ROW
    one = "%s%d_one" % (SPARE_PREFIX, number)
    zero = "%s%d_zero" % (SPARE_PREFIX, number)
    components = []
    nets = {one: [], zero: []}
    clocked = []
    x = x0
    line = 0
    tie = 0
    for kind, master in mix:
        name = "%s%d_%s" % (SPARE_PREFIX, number, kind)
        if x + widths[master] > x0 + half + SITE and line == 0:
            x = x0
            line = 1
        y = y0 + (line - 1) * ROW
        components.append("- %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, "FS" if (y // ROW) % 2 else "N"))
        x += widths[master]
        _, inputs, output, clock_pin = MASTERS[master]
        if output == "H":
            nets[one].append((name, output))
        elif output == "L":
            nets[zero].append((name, output))
        for pin in inputs.split():
            if pin in ("RESETN", "SETN"):
                nets[one].append((name, pin))
            elif clock_pin:
                nets[zero].append((name, pin))
            else:
                nets[one if tie % 2 else zero].append((name, pin))
                tie += 1
        if clock_pin:
            clocked.append((name, clock_pin))
    return components, nets, clocked


def net_lines(nets):
    return ["- %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pin for pin in pins)) for name, pins in nets.items()]


def lef_text(level_masters):
    lines = ["# Written by %s: cells of the spare layouts, with sizes and pins only" % GENERATOR,
             "VERSION 5.8 ;", ""]
    for name, cell_class, width, height, pins in level_masters:
        lines += ["MACRO %s" % name, "  CLASS %s ;" % cell_class, "  SIZE %.3f BY %.3f ;" % (width, height)]
        for pin, direction, clock in pins:
            lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction]
            if clock:
                lines.append("    USE CLOCK ;")
            lines.append("  END %s" % pin)
        lines += ["END %s" % name, ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def write_lef(path):
    masters = [("LOGIC", "CORE", 16.2, 0.27, [("A", "INPUT", False), ("Y", "OUTPUT", False)]),
               ("TAPCELL_ASAP7_75t_R", "CORE WELLTAP", 0.108, 0.27, []),
               ("BANK", "BLOCK", 30.024, 43.2, []),
               ("cmp_engine", "BLOCK", 90.0, 145.0, [])]
    for name, (sites, inputs, output, clock) in MASTERS.items():
        cell_class = {"H": "CORE TIEHIGH", "L": "CORE TIELOW"}.get(output, "CORE")
        pins = [(pin, "INPUT", False) for pin in inputs.split()] + [(output, "OUTPUT", False)]
        if clock:
            pins.insert(0, (clock, "INPUT", True))
        masters.append((name, cell_class, sites * SITE / DBU, 0.27, pins))
    path.write_text(lef_text(masters))


def write_settings(path, level):
    lines = ["# Written by %s: the spare mix of the %s's flow settings" % (GENERATOR, level),
             "set spare_prefix %s" % SPARE_PREFIX, "set spare_cells {"]
    lines += ["  %-8s %s" % pair for pair in mix_of(level)]
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_def(path, title, design, die, rows, components, nets):
    lines = ["# Written by %s: %s" % (GENERATOR, title), "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;",
             "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % design, "UNITS DISTANCE MICRONS %d ;" % DBU,
             "DIEAREA ( %d %d ) ( %d %d ) ;" % die]
    lines += rows
    lines += ["PINS 1 ;", "- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL",
              "  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( %d %d ) N ;" % (die[0], (die[1] + die[3]) // 2),
              "END PINS"]
    lines += ["COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS"]
    lines += ["NETS %d ;" % len(nets)] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def synthetic(level, group_centres, logic_cells, removed=(), used=False):
    """Components and nets of a level's test layout with groups at the given centres."""
    mix = mix_of(level)
    widths = {master: MASTERS[master][0] * SITE for _, master in mix}
    components = list(logic_cells)
    nets = {}
    clock = [("PIN", "clk_core")]
    for number, centre in enumerate(group_centres):
        if number in removed:
            continue
        parts, group_nets, clocked = group(number, centre, mix, widths)
        components += parts
        nets.update(group_nets)
        clock += clocked

    # Put one group's XOR2 on a logic net and let its NAND3 drive a logic cell
    if used:
        number = len(group_centres) - 1
        xor = "%s%d_xor2" % (SPARE_PREFIX, number)
        for pins in nets.values():
            if (xor, "A") in pins:
                pins.remove((xor, "A"))
        nets["n_fix_in"] = [("u_logic_0_0", "Y"), (xor, "A")]
        nets["n_fix_out"] = [("%s%d_nand3" % (SPARE_PREFIX, number), "Y"), ("u_logic_0_1", "A")]
    nets["clk_core"] = clock
    return components, net_lines(nets)


def engine_cases(folder):
    sites = 1852
    rows_count = 160
    die = (0, 0, sites * SITE, rows_count * ROW)
    rows = ["ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (
        row, 0, row * ROW, "FS" if row % 2 else "N", sites, SITE) for row in range(rows_count)]
    centres = [(17500, 10800), (52500, 10800), (17500, 32400), (52500, 32400)]
    keep_out = [(x - 6000, y - 600, x + 6000, y + 600) for x, y in centres]

    # Logic west of the macro, three cells a row, leaving room for the groups
    logic = ["- u_bank BANK + FIXED ( 69984 0 ) N ;"]
    for row in range(rows_count):
        orientation = "FS" if row % 2 else "N"
        logic.append("- TAP_%d_west TAPCELL_ASAP7_75t_R + FIXED ( 0 %d ) %s ;" % (row, row * ROW, orientation))
        for index in range(3):
            x = 108 + (row % 4) * 1350 + index * 23220
            box = (x, row * ROW, x + 16200, row * ROW + ROW)
            if any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] for area in keep_out):
                continue
            logic.append("- u_logic_%d_%d LOGIC + PLACED ( %d %d ) %s ;" % (row, index, x, row * ROW, orientation))

    cases = [
        ("engine.def", "four complete groups, every cell within 25 um of each function", (), False),
        ("engine_group_removed.def", "the north-east group taken out", (3,), False),
        ("engine_spare_used.def", "the north-east group's XOR2 input on a logic net and its NAND3 driving a cell",
         (), True),
        ("engine_no_spares.def", "the same logic without spares", (0, 1, 2, 3), False),
    ]
    for name, title, removed, used in cases:
        components, nets = synthetic("engine", centres, logic, removed, used)
        write_def(folder / name, title, "cmp_engine", die, rows, components, nets)
        print("spare_layouts: wrote %s (%d components, %d nets)" % (folder / name, len(components), len(nets)))


def cluster_case(folder):
    sites = 2778
    rows_count = 40
    die = (0, 0, 340000, 400000)
    rows = ["ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (
        row, 95000, row * ROW, "FS" if row % 2 else "N", sites, SITE) for row in range(rows_count)]
    centres = [(113750, 5400), (151250, 5400), (188750, 5400), (226250, 5400)]
    keep_out = [(x - 6000, y - 600, x + 6000, y + 600) for x, y in centres]

    # Engines 4 um apart in the corners, the centre column's logic along the south edge
    logic = ["- u_engine0 cmp_engine + PLACED ( 0 0 ) FN ;",
             "- u_engine1 cmp_engine + PLACED ( 250000 0 ) N ;",
             "- u_engine2 cmp_engine + PLACED ( 0 149000 ) FN ;",
             "- u_engine3 cmp_engine + PLACED ( 250000 149000 ) N ;"]
    for row in range(rows_count):
        orientation = "FS" if row % 2 else "N"
        for index in range(6):
            x = 95000 + (row % 4) * 1350 + index * 24300
            box = (x, row * ROW, x + 16200, row * ROW + ROW)
            if any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] for area in keep_out):
                continue
            logic.append("- u_logic_%d_%d LOGIC + PLACED ( %d %d ) %s ;" % (row, index, x, row * ROW, orientation))
    components, nets = synthetic("cluster", centres, logic)
    write_def(folder / "cluster.def", "engines 4 um apart and four complete groups in the centre column", "cmp_cluster",
              die, rows, components, nets)
    print("spare_layouts: wrote %s (%d components, %d nets)" % (folder / "cluster.def", len(components), len(nets)))


def add_to_layout(args):
    """Add groups on a grid to a level's DEF, then write it again with one group taken out."""
    masters = read_lef(args.lef)
    print("spare_layouts: reading %s" % args.base, flush=True)
    design = read_def(args.base)
    settings = read_settings(args.settings)
    pairs = tcl_list(settings["spare_cells"])
    mix = list(zip(pairs[0::2], pairs[1::2]))
    scale = design["dbu"] / DBU
    widths = {master: round(masters[master]["size"][0] * DBU) for _, master in mix}

    # Stand a group on the cell nearest the centre of the logic in every tile of the grid that holds some
    tiles = {}
    pitch = args.pitch * DBU
    for name, component in design["components"].items():
        cell_class = masters[component["master"]]["class"]
        if not cell_class.startswith("CORE") or any(word in cell_class for word in ("WELLTAP", "SPACER", "ANTENNACELL")):
            continue
        x, y = (value / scale for value in component["location"])
        tiles.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
    # Keep the groups clear of the macros' keep-outs, since nothing legalizes them here
    blocks = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            x, y = (value / scale for value in component["location"])
            width, height = (value * DBU for value in master["size"])
            blocks.append((x - 6 * DBU, y - 2 * DBU, x + width + 6 * DBU, y + height + 2 * DBU))
    centres = []
    for cells in tiles.values():
        middle = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        clear = [cell for cell in cells if not any(
            box[0] < cell[0] < box[2] and box[1] < cell[1] < box[3] for box in blocks)]
        if clear:
            centres.append(min(clear, key=lambda cell: math.dist(cell, middle)))
    # Take out the group farthest from its neighbours, which leaves the largest hole
    def isolation(index):
        return min(math.dist(centres[index], other) for number, other in enumerate(centres) if number != index)
    lonely = max(range(len(centres)), key=isolation)
    print("spare_layouts: %d groups on a %.0f um grid, group %d is %.1f um from its nearest neighbour" % (
        len(centres), args.pitch, lonely, isolation(lonely) / DBU))

    stem = Path(args.base).stem
    for suffix, removed in (("spares", ()), ("group_removed", (lonely,))):
        components = []
        nets = {}
        clocked = []
        for number, centre in enumerate(centres):
            if number in removed:
                continue
            parts, group_nets, group_clocked = group(number, centre, mix, widths)
            components += parts
            nets.update(group_nets)
            clocked += group_clocked
        if scale != 1:
            components = [re.sub(r"\( (\d+) (\d+) \)", lambda match: "( %d %d )" % (
                int(match.group(1)) * scale, int(match.group(2)) * scale), line) for line in components]
        target = Path(args.out) / ("%s_%s.def" % (stem, suffix))
        with open(args.base) as source, open(target, "w") as output:
            output.write("# Written by %s from %s: %d groups added%s\n" % (
                GENERATOR, args.base, len(centres) - len(removed), ", group %d taken out" % lonely if removed else ""))
            for line in source:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    line = "COMPONENTS %d ;\n" % (int(words[1]) + len(components))
                elif words[:1] == ["NETS"]:
                    line = "NETS %d ;\n" % (int(words[1]) + len(nets))
                elif words[:2] == ["END", "COMPONENTS"]:
                    output.write("".join("    %s\n" % component for component in components))
                elif words[:2] == ["END", "NETS"]:
                    output.write("".join("    %s\n" % net for net in net_lines(nets)))
                elif words[:2] == ["-", args.clock]:
                    line = line.replace("- %s " % args.clock, "- %s %s " % (
                        args.clock, " ".join("( %s %s )" % pin for pin in clocked)), 1)
                output.write(line)
        print("spare_layouts: wrote %s (%d spares)" % (target, len(components)))


def main():
    parser = argparse.ArgumentParser(description="Write layouts with spare groups for the layout report's tests.")
    parser.add_argument("out", help="folder to write into")
    parser.add_argument("--base", help="add groups to this DEF instead of writing the small test layouts")
    parser.add_argument("--lef", nargs="+", help="LEF files of the base DEF")
    parser.add_argument("--settings", help="flow settings of the base DEF's level, for the spare mix")
    parser.add_argument("--pitch", type=float, default=24.0, help="grid of the added groups, in um")
    parser.add_argument("--clock", default="clk_core", help="net of the spare flops' clock")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if args.base:
        if not args.lef or not args.settings:
            parser.error("--base needs --lef and --settings")
        add_to_layout(args)
        return
    write_lef(folder / "cells.lef")
    for level in MIXES:
        write_settings(folder / ("%s_settings.tcl" % level), level)
    engine_cases(folder)
    cluster_case(folder)


if __name__ == "__main__":
    main()
