#!/usr/bin/env python3
# Small cluster layouts for the spine fill report

import argparse
from pathlib import Path

GENERATOR = "tests/cases/own_checks/zone_layouts.py"
DBU = 1000
SITE = 54
ROW = 270
ROWS = 200

# Masters as class, width and height in um, and pins (name, direction, clock)
MASTERS = {
    "DFFHQNx1_ASAP7_75t_R": ("CORE", 1.08, 0.27, [("CLK", "INPUT", True), ("D", "INPUT", False), ("QN", "OUTPUT", False)]),
    "NAND2x1_ASAP7_75t_R": ("CORE", 0.324, 0.27, [("A", "INPUT", False), ("B", "INPUT", False), ("Y", "OUTPUT", False)]),
    "BUFx2_ASAP7_75t_R": ("CORE", 0.27, 0.27, [("A", "INPUT", False), ("Y", "OUTPUT", False)]),
    "INVx1_ASAP7_75t_R": ("CORE", 0.162, 0.27, [("A", "INPUT", False), ("Y", "OUTPUT", False)]),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", 0.108, 0.27, []),
    "FILLER_ASAP7_75t_R": ("CORE SPACER", 0.054, 0.27, []),
    "fakeram_256x128": ("BLOCK", 5.4, 10.8, [("clk", "INPUT", False), ("addr_in", "INPUT", False), ("rd_out", "OUTPUT", False)]),
    "cmp_engine": ("BLOCK", 21.6, 27.0, [("clk_core", "INPUT", False), ("data_in", "INPUT", False), ("data_out", "OUTPUT", False)]),
}
# Pin heights on the blocks' west edges, in um
PIN_HEIGHTS = {
    "fakeram_256x128": {"clk": 1.0, "addr_in": 2.0, "rd_out": 3.0},
    "cmp_engine": {"clk_core": 13.5, "data_in": 15.0, "data_out": 16.0},
}

# Engines in the corners, the west pair mirrored, and two macro columns a side
ENGINES = [("u_engine2", 0, 0, "FN"), ("u_engine0", 0, 27000, "FN"),
           ("u_engine3", 86400, 0, "N"), ("u_engine1", 86400, 27000, "N")]
MACROS = [
    ("g_pagebuf[2].u_pagebuf.g_buf[1].u_ram.u_macro", 27000, 10800, "FN"),
    ("g_pagebuf[0].u_pagebuf.g_buf[1].u_ram.u_macro", 27000, 32400, "FN"),
    ("g_pagebuf[2].u_pagebuf.g_buf[0].u_ram.u_macro", 37800, 10800, "FN"),
    ("g_pagebuf[0].u_pagebuf.g_buf[0].u_ram.u_macro", 37800, 32400, "FN"),
    ("u_stage.g_ram[3].u_ram.u_macro", 64800, 10800, "N"),
    ("u_stage.g_ram[1].u_ram.u_macro", 64800, 24300, "N"),
    ("g_pagebuf[3].u_pagebuf.g_buf[0].u_ram.u_macro", 75600, 10800, "N"),
    ("g_pagebuf[1].u_pagebuf.g_buf[0].u_ram.u_macro", 75600, 32400, "N"),
]
SPINE = (21600, 86400)
DIE = (0, 0, 108000, ROWS * ROW)
PORTS = [("clk_core", "INPUT", 54000, 0), ("in_a", "INPUT", 50000, 0), ("out_a", "OUTPUT", 52000, 0),
         ("in_b", "INPUT", 30000, 54000), ("rd_out", "OUTPUT", 60000, 54000)]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def lef_text():
    lines = ["# Written by %s: cells, macro and engine of the zone layouts, with sizes and pins only" % GENERATOR,
             "VERSION 5.8 ;", ""]
    for name, (cell_class, width, height, pins) in MASTERS.items():
        lines += ["MACRO %s" % name, "  CLASS %s ;" % cell_class, "  SIZE %.3f BY %.3f ;" % (width, height)]
        for pin, direction, clock in pins:
            lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction]
            if clock:
                lines.append("    USE CLOCK ;")
            if name in PIN_HEIGHTS:
                y = PIN_HEIGHTS[name][pin]
                lines += ["    PORT", "      LAYER M4 ;",
                          "        RECT 0.000 %.3f 0.084 %.3f ;" % (y - 0.012, y + 0.012), "    END"]
            lines.append("  END %s" % pin)
        lines += ["END %s" % name, ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def settings_text():
    return "\n".join([
        "# Written by %s: the cluster settings that the spine fill report reads" % GENERATOR,
        "set engine_master cmp_engine",
        "set ram_master fakeram_256x128",
        "set macro_clock_pins {fakeram_256x128 clk}",
    ]) + "\n"


def row_lines(with_macros):
    """Rows of the spine, cut where a macro stands."""
    lines = []
    for row in range(ROWS):
        low, high = row * ROW, row * ROW + ROW
        blocked = sorted((x, x + 5400) for _, x, y, _ in MACROS if with_macros and y < high and low < y + 10800)
        free = []
        start = SPINE[0]
        for left, right in blocked:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < SPINE[1]:
            free.append((start, SPINE[1]))
        for part, (left, right) in enumerate(free):
            lines.append("ROW ROW_%d_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (
                row, part, left, low, "FS" if row % 2 else "N", (right - left) // SITE, SITE))
    return lines


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def place(self, name, master, x, row):
        self.components.append("- %s %s + PLACED ( %d %d ) %s ;" % (
            escaped(name), master, x, row * ROW, "FS" if row % 2 else "N"))

    def fix(self, name, master, x, y, orientation):
        self.components.append("- %s %s + FIXED ( %d %d ) %s ;" % (escaped(name), master, x, y, orientation))

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)


def build(with_macros=True, crowded=False, unplaced=False):
    layout = Layout()
    for name, x, y, orientation in ENGINES:
        layout.fix(name, "cmp_engine", x, y, orientation)
    if with_macros:
        for name, x, y, orientation in MACROS:
            layout.fix(name, "fakeram_256x128", x, y, orientation)

    # Place taps at both ends of every row
    for row in range(ROWS):
        layout.place("TAP_TAPCELL_ROW_%d" % row, "TAPCELL_ASAP7_75t_R", SPINE[0], row)
        layout.place("PHY_EDGE_ROW_%d_Right" % row, "TAPCELL_ASAP7_75t_R", SPINE[1] - 108, row)

    # Clock the flops and macros through an unnamed buffer, and the engines through a tree buffer
    layout.place("_30_", "BUFx2_ASAP7_75t_R", 54000, 2)
    layout.connect("clk_core", ("PIN", "clk_core"), ("_30_", "A"))
    layout.place("clkbuf_0_clk_core", "BUFx2_ASAP7_75t_R", 54000, 180)
    layout.connect("clk_core", ("clkbuf_0_clk_core", "A"))
    layout.connect("clknet_0_clk_core", ("clkbuf_0_clk_core", "Y"),
                   *[(name, "clk_core") for name, _, _, _ in ENGINES])
    clocked = []
    if with_macros:
        clocked += [(name, "clk") for name, _, _, _ in MACROS]

    # Put forty u_alpha flops in west band 1, each fed back through a gate in the west strip
    for index in range(40):
        row = 40 + index // 5
        flop = "u_alpha.q[%d]$_DFF_P_" % index
        gate = "_%d_" % (100 + index)
        layout.place(flop, "DFFHQNx1_ASAP7_75t_R", 32400 + (index % 5) * 1080, row)
        layout.place(gate, "NAND2x1_ASAP7_75t_R", 21708 + (index % 5) * 324, row)
        layout.connect("n_alpha_d_%d" % index, (gate, "Y"), (flop, "D"))
        layout.connect("n_alpha_q_%d" % index, (flop, "QN"), (gate, "A"))
        clocked.append((flop, "CLK"))

    # Put three u_beta flops in the centre column, and a buffer that loads two u_alpha gates and one of them
    for index in range(3):
        flop = "u_beta.q[%d]$_DFF_P_" % index
        layout.place(flop, "DFFHQNx1_ASAP7_75t_R", 48600 + index * 1080, 41)
        clocked.append((flop, "CLK"))
    layout.place("rebuffer1", "BUFx2_ASAP7_75t_R", 45900, 41)
    layout.connect("n_vote", ("rebuffer1", "Y"), ("_100_", "B"), ("_101_", "B"), ("u_beta.q[0]$_DFF_P_", "D"))
    layout.connect("n_beta_q_0", ("u_beta.q[0]$_DFF_P_", "QN"), ("rebuffer1", "A"))

    # Drive a page buffer from the centre column and an engine from the west strip
    layout.place("load_slew1", "BUFx2_ASAP7_75t_R", 46980, 42)
    layout.connect("n_beta_q_1", ("u_beta.q[1]$_DFF_P_", "QN"), ("load_slew1", "A"))
    if with_macros:
        layout.connect("n_address", ("load_slew1", "Y"), ("g_pagebuf[2].u_pagebuf.g_buf[0].u_ram.u_macro", "addr_in"))
    layout.place("_20_", "INVx1_ASAP7_75t_R", 21708, 150)
    layout.connect("in_b", ("PIN", "in_b"), ("_20_", "A"))
    layout.connect("n_engine_in", ("_20_", "Y"), ("u_engine0", "data_in"))

    # Carry a staging buffer's output to a port through two buffers in east column 2's upper gap
    layout.place("max_length1", "BUFx2_ASAP7_75t_R", 66960, 140)
    layout.place("max_length2", "BUFx2_ASAP7_75t_R", 67500, 141)
    if with_macros:
        layout.connect("n_stage_out", ("u_stage.g_ram[1].u_ram.u_macro", "rd_out"), ("max_length1", "A"))
    layout.connect("n_stage_buffered", ("max_length1", "Y"), ("max_length2", "A"))
    layout.connect("rd_out", ("max_length2", "Y"), ("PIN", "rd_out"))

    # Add a port-to-port buffer, a spare pair, fill and a net from engine to engine
    layout.place("input1", "BUFx2_ASAP7_75t_R", 50004, 1)
    layout.connect("in_a", ("PIN", "in_a"), ("input1", "A"))
    layout.connect("out_a", ("input1", "Y"), ("PIN", "out_a"))
    layout.place("spare_0_inv_0", "INVx1_ASAP7_75t_R", 54000, 190)
    layout.place("spare_0_nand2_0", "NAND2x1_ASAP7_75t_R", 54216, 190)
    layout.connect("spare_0_zero", ("spare_0_inv_0", "A"), ("spare_0_nand2_0", "A"), ("spare_0_nand2_0", "B"))
    for index in range(20):
        layout.place("FILLER_%d" % index, "FILLER_ASAP7_75t_R", 43200 + index * SITE, 100)
    layout.connect("n_cross", ("u_engine2", "data_out"), ("u_engine3", "data_in"))

    # Put two hundred u_gamma flops in the centre column, ten a row
    for index in range(200):
        flop = "u_gamma.r[%d]$_DFF_P_" % index
        layout.place(flop, "DFFHQNx1_ASAP7_75t_R", 43200 + (index % 10) * 2160, 60 + index // 10)
        clocked.append((flop, "CLK"))

    # Load one u_beta and one u_gamma flop from a buffer beside the u_gamma flop
    layout.place("rebuffer2", "BUFx2_ASAP7_75t_R", 43200, 80)
    layout.connect("n_beta_q_2", ("u_beta.q[2]$_DFF_P_", "QN"), ("rebuffer2", "A"))
    layout.connect("n_tie", ("rebuffer2", "Y"), ("u_beta.q[2]$_DFF_P_", "D"), ("u_gamma.r[190]$_DFF_P_", "D"))

    # Fill east band 1 with five hundred and twenty u_delta flops
    if crowded:
        for index in range(520):
            flop = "u_delta.w[%d]$_DFF_P_" % index
            layout.place(flop, "DFFHQNx1_ASAP7_75t_R", 70200 + (index % 5) * 1080, 40 + index // 5)
            clocked.append((flop, "CLK"))

    if unplaced:
        layout.components.append("- _40_ INVx1_ASAP7_75t_R ;")
    layout.connect("n_clock", ("_30_", "Y"), *clocked)
    return layout


def write_def(path, title, layout, with_macros):
    lines = ["# Written by %s: %s" % (GENERATOR, title), "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;",
             "BUSBITCHARS \"[]\" ;", "DESIGN cmp_cluster ;", "UNITS DISTANCE MICRONS %d ;" % DBU,
             "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE]
    lines += row_lines(with_macros)
    lines.append("PINS %d ;" % len(PORTS))
    for name, direction, x, y in PORTS:
        lines += ["- %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                  "  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( %d %d ) N ;" % (x, y)]
    lines.append("END PINS")
    lines += ["COMPONENTS %d ;" % len(layout.components)] + layout.components + ["END COMPONENTS"]
    lines.append("NETS %d ;" % len(layout.nets))
    for net, pins in layout.nets.items():
        lines.append("- %s %s + USE SIGNAL ;" % (escaped(net), " ".join(
            "( %s %s )" % (instance if instance == "PIN" else escaped(instance), pin) for instance, pin in pins)))
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    print("zone_layouts: wrote %s (%d components, %d nets)" % (path, len(layout.components), len(layout.nets)))


def main():
    parser = argparse.ArgumentParser(description="Write the small cluster layouts of the spine fill report's tests.")
    parser.add_argument("out", help="folder to write into")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells.lef").write_text(lef_text())
    (folder / "settings.tcl").write_text(settings_text())
    print("zone_layouts: wrote %s and %s" % (folder / "cells.lef", folder / "settings.tcl"))
    cases = [
        ("zones.def", "two macro columns a side, the centre column the fullest zone", {}),
        ("zones_crowded.def", "the same with east band 1 filled past 80%", {"crowded": True}),
        ("zones_unplaced.def", "the same with one gate not placed", {"unplaced": True}),
        ("zones_no_macros.def", "the engines without the spine's macros", {"with_macros": False}),
    ]
    for name, title, options in cases:
        write_def(folder / name, title, build(**options), options.get("with_macros", True))


if __name__ == "__main__":
    main()
