#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from check_common import SPARE_PREFIX

# Floorplan and scan targets of each level
TARGETS = {
    "engine": {
        "utilization": 0.56,
        "frozen_core_um": (99.252, 158.760),
        "die_area_um2": 16650.0,
        "aspect_ratio": 1.6,
        "aspect_tolerance": 0.02,
        "least_band_um": 12.0,
        "chains": {"clk_core": [0, 1, 2, 3]},
        "pin_edges": {"W": ["*"]},
    },
    "cluster": {
        "engine_gap_um": 10.0,
        "die_area_um2": 110000.0,
        "chains": {"clk_core": [16, 17, 18], "clk_reg": [19]},
        "engine_chains": 4,
        "pin_edges": {
            "S": ["s_axis_*", "m_axis_*", "clk_core", "rst_core_n"],
            "N": ["reg_*", "clk_reg", "rst_reg_n", "scan_*"],
        },
    },
}
SYNCHRONIZER = re.compile(r"(^|[./])stage[12](\$|_reg|$)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF[HL]QN|SDF[HL])x")
ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print("check_floorplan: %s: %s" % ("pass" if passed else "FAIL", message), flush=True)
        if not passed:
            self.failures += 1

    def note(self, message):
        print("check_floorplan: %s" % message, flush=True)


def plain(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef(paths):
    """Return each macro's class, size, pin directions and clock pins."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}, "clock_pins": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                master["clock_pins"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(lines):
    """Yield the statements of a DEF section, each joined up to its semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set(),
              "special_layers": set()}
    section = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            lines = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, lines)
            section = None
        elif section:
            lines.append(line)
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = plain(words[1])
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "orientation": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            design["pins"][name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "net": plain(re.search(r"\+ NET (\S+)", statement).group(1)),
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            head = statement.split("+")[0]
            connections = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["nets"][name] = connections
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))


def read_settings(path):
    """Source the flow's settings in tclsh and return its variables."""
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    """Split a Tcl list, keeping braced elements whole."""
    items = []
    depth = 0
    word = ""
    for character in value:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if character.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += character
    if word:
        items.append(word)
    return items


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        die = design["die"]
        self.die = [value / self.dbu for value in die]
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / self.dbu for value in component["location"])
        return (x, y, x + width, y + height)

    def of_master(self, master):
        return sorted(name for name, component in self.design["components"].items() if component["master"] == master)

    def core(self):
        boxes = []
        for words in self.design["rows"]:
            site = words[2]
            x, y = float(words[3]) / self.dbu, float(words[4]) / self.dbu
            count = int(words[7])
            step = float(words[11]) / self.dbu
            boxes.append((x, y, x + count * step, y + 0.27))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.design["components"][instance]["master"]
            if self.masters[master]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def inputs_of(self, instance):
        master = self.masters[self.design["components"][instance]["master"]]
        return [pin for pin, direction in master["pins"].items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]

    def clock_root(self, instance):
        """Follow a flop's clock back through buffers, inverters and clock gates to a port."""
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inputs = self.inputs_of(driver[0])
            if "CLK" in inputs:
                net = self.pin_net[(driver[0], "CLK")]
            elif len(inputs) == 1:
                net = self.pin_net[(driver[0], inputs[0])]
            else:
                return None
        return None

    def reach(self, net, wanted):
        """Return the wanted pins, ports and block pins that a net reaches through buffers and inverters,
        each with the number of inverters on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.net_pins.get(current, []):
                if instance == "PIN":
                    if self.design["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin, inversions))
                    continue
                master_name = self.design["components"][instance]["master"]
                master = self.masters[master_name]
                if master["pins"].get(pin) != "INPUT":
                    continue
                if pin in wanted or master["class"].startswith("BLOCK"):
                    found.append((instance, pin, inversions))
                    continue
                outputs = [name for name, direction in master["pins"].items() if direction == "OUTPUT"]
                if re.match(r"^(BUF|INV|CKINVDC|HB)", master_name) and len(outputs) == 1 and (instance, outputs[0]) in self.pin_net:
                    step = 1 if re.match(r"^(INV|CKINVDC)", master_name) else 0
                    pending.append((self.pin_net[(instance, outputs[0])], inversions + step))
        return found


def check_common(report, layout, settings, limits, level):
    targets = TARGETS[level]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]

    # Routing layers in the settings and the layout
    signal_top = tcl_list(settings["signal_layers"].replace("-", " "))[-1]
    clock_top = tcl_list(settings["clock_layers"].replace("-", " "))[-1]
    report.check(signal_top == top_layer, "signal routing ends on %s, the specification's top layer %s" % (signal_top, top_layer))
    report.check(clock_top == top_layer or clock_top < top_layer, "clock routing ends on %s, at or below %s" % (clock_top, top_layer))
    above = sorted(layer for layer in layout.design["routed_layers"] if layer_index(layer) > layer_index(top_layer))
    report.check(not above, "no signal wire above %s%s" % (top_layer, " (found %s)" % " ".join(above) if above else ""))
    pin_layers = {pin["layer"] for pin in layout.design["pins"].values() if pin["use"] == "SIGNAL"}
    report.check(all(layer and layer_index(layer) <= layer_index(top_layer) for layer in pin_layers),
                 "signal pins on %s, none above %s" % (" ".join(sorted(filter(None, pin_layers))), top_layer))
    supply_pins = {pin["layer"] for pin in layout.design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_pins == {supply_layer}, "supply pins on %s (specification %s)" % (" ".join(sorted(filter(None, supply_pins))) or "none", supply_layer))
    above = sorted(layer for layer in layout.design["special_layers"] if layer_index(layer) > layer_index(supply_layer))
    report.check(not above, "no supply wire above %s" % supply_layer)

    # Pin sides
    left, bottom, right, top = layout.die
    misplaced = []
    for name, pin in layout.design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["location"] is None:
            misplaced.append(name + " (unplaced)")
            continue
        x, y = (value / layout.dbu for value in pin["location"])
        if x <= left + 0.5:
            edge = "W"
        elif x >= right - 0.5:
            edge = "E"
        elif y <= bottom + 0.5:
            edge = "S"
        elif y >= top - 0.5:
            edge = "N"
        else:
            edge = "inside"
        wanted = []
        for side, patterns in targets["pin_edges"].items():
            if any(glob_match(pattern, name) for pattern in patterns):
                wanted.append(side)
        if edge not in wanted:
            misplaced.append("%s on %s" % (name, edge))
    report.check(not misplaced, "every signal pin on its edge%s" % (", not " + ", ".join(misplaced[:5]) if misplaced else ""))

    # Keep-outs around macros and engines
    side = float(settings["macro_side_halo"])
    end = float(settings["macro_end_halo"])
    blocks = [name for name, component in layout.design["components"].items()
              if layout.masters[component["master"]]["class"].startswith("BLOCK")]
    intruders = []
    grid = defaultdict(list)
    for name in blocks:
        x0, y0, x1, y1 = layout.box(name)
        keep = (x0 - side + 0.001, y0 - end + 0.001, x1 + side - 0.001, y1 + end - 0.001)
        for cell_x in range(int(keep[0] // 10), int(keep[2] // 10) + 1):
            for cell_y in range(int(keep[1] // 10), int(keep[3] // 10) + 1):
                grid[(cell_x, cell_y)].append((name, keep))
    for name, component in layout.design["components"].items():
        master = layout.masters[component["master"]]
        if not master["class"].startswith("CORE") or "WELLTAP" in master["class"] or component["location"] is None:
            continue
        x0, y0, x1, y1 = layout.box(name)
        for block, keep in grid.get((int(x0 // 10), int(y0 // 10)), []):
            if x0 < keep[2] and x1 > keep[0] and y0 < keep[3] and y1 > keep[1]:
                intruders.append("%s at %s" % (name, block))
    report.check(not intruders, "no cell within %.1f um beside or %.1f um above or below a macro%s" % (
        side, end, ", found %d such as %s" % (len(intruders), intruders[0]) if intruders else ""))

    # Macros and engines inside the die, apart from each other
    boxes = [(name, layout.box(name)) for name in blocks]
    outside = [name for name, box in boxes
               if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top]
    overlaps = []
    for index, (first, box) in enumerate(boxes):
        for second, other in boxes[index + 1:]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                overlaps.append("%s and %s" % (first, second))
    report.check(not outside and not overlaps, "%d macros inside the die, none overlapping%s" % (
        len(boxes), ", not " + ", ".join((outside + overlaps)[:3]) if outside or overlaps else ""))


def layer_index(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def check_engine(report, layout, settings):
    targets = TARGETS["engine"]

    # Outline and utilization
    x0, y0, x1, y1 = layout.core()
    width, height = x1 - x0, y1 - y0
    report.check(abs(height / width - targets["aspect_ratio"]) <= targets["aspect_tolerance"],
                 "core %.1f x %.1f um, portrait %.3f:1 (target %.1f:1)" % (width, height, height / width, targets["aspect_ratio"]))
    frozen = targets["frozen_core_um"]
    report.check(abs(width - frozen[0]) < 0.01 and abs(height - frozen[1]) < 0.01,
                 "core %.3f x %.3f um, the outline of the RTL freeze %.3f x %.3f um" % (width, height, *frozen))
    report.check(tcl_list(settings["frozen_core"]) == ["%.3f" % value for value in frozen],
                 "flow holds the frozen core %s" % settings["frozen_core"])
    die = layout.die
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check(die_area <= targets["die_area_um2"],
                 "die %.0f um2 (at most %.0f)" % (die_area, targets["die_area_um2"]))
    area = 0.0
    for name, component in layout.design["components"].items():
        master = layout.masters[component["master"]]
        if master["class"].startswith(("CORE", "BLOCK")) and "SPACER" not in master["class"]:
            area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    return utilization


def check_engine_floorplan(report, layout, settings, utilization, stage):
    targets = TARGETS["engine"]
    if stage == "floorplan":
        report.check(utilization >= targets["utilization"] - 0.005,
                     "starting utilization %.1f%% with scan flops (%.0f%% at the RTL freeze, rising with later cells)" % (
                         100 * utilization, 100 * targets["utilization"]))
    else:
        report.note("placed utilization %.1f%%" % (100 * utilization))

    # Macro columns from west to east, each R0 with its banks stacked in order
    master = settings["macro_master"]
    macros = layout.of_master(master)
    report.check(len(macros) == 12, "%d %s macros" % (len(macros), master))
    columns = []
    for pattern in tcl_list(settings["macro_columns"]):
        banks = []
        for name in macros:
            match = re.search(re.escape(pattern) + r"\[(\d+)\]", name)
            if match:
                banks.append((int(match.group(1)), name))
        banks.sort()
        names = [name for _, name in banks]
        report.check(len(names) == 4, "column %s has %d banks" % (pattern, len(names)))
        if not names:
            return
        report.check(all(layout.design["components"][name]["orientation"] == "N" for name in names),
                     "column %s all R0, pin edge west" % pattern)
        lefts = {round(layout.box(name)[0], 3) for name in names}
        bottoms = [layout.box(name)[1] for name in names]
        report.check(len(lefts) == 1 and bottoms == sorted(bottoms), "column %s stacked in bank order at one x" % pattern)
        columns.append((pattern, min(lefts), max(layout.box(name)[2] for name in names)))
    lefts = [left for _, left, _ in columns]
    report.check(lefts == sorted(lefts), "columns from west to east: %s" % " ".join(pattern for pattern, _, _ in columns))
    edge = layout.core()[0]
    for pattern, left, right in columns:
        band = left - edge
        report.check(band >= targets["least_band_um"], "logic band west of %s is %.1f um (at least %.0f)" % (pattern, band, targets["least_band_um"]))
        edge = right

    # Pins within the centred span of a spine macro group
    span = layout.masters[settings["pin_span_master"]]["size"][1]
    middle = (layout.die[1] + layout.die[3]) / 2
    outside = [name for name, pin in layout.design["pins"].items()
               if pin["use"] == "SIGNAL" and pin["location"] and abs(pin["location"][1] / layout.dbu - middle) > span / 2 + 0.5]
    report.check(not outside, "signal pins within the %.1f um span at mid-height%s" % (span, ", not " + " ".join(outside[:4]) if outside else ""))


def check_cluster_floorplan(report, layout, settings):
    targets = TARGETS["cluster"]
    places = tcl_list(settings["engine_places"])
    places = {places[index]: tuple(tcl_list(places[index + 1])) for index in range(0, len(places), 2)}
    middle = (layout.die[0] + layout.die[2]) / 2
    engine_boxes = {}

    # Engines in the corners, the west pair mirrored
    for name, (side, half) in sorted(places.items()):
        component = layout.design["components"].get(name)
        if component is None or component["location"] is None:
            report.check(False, "engine %s placed" % name)
            continue
        box = layout.box(name)
        engine_boxes[name] = box
        wanted = "FN" if side == "west" else "N"
        report.check(component["orientation"] == wanted, "%s %s, pins facing the spine" % (name, "MY" if wanted == "FN" else "R0"))
        corner_x = box[0] - layout.die[0] if side == "west" else layout.die[2] - box[2]
        corner_y = box[1] - layout.die[1] if half == "south" else layout.die[3] - box[3]
        report.check(corner_x < 2.0 and corner_y < 2.0, "%s in the %s-%s corner" % (name, half, side))
    for side in ("west", "east"):
        pair = [engine_boxes[name] for name, place in places.items() if place[0] == side and name in engine_boxes]
        if len(pair) == 2:
            pair.sort(key=lambda box: box[1])
            gap = pair[1][1] - pair[0][3]
            report.check(0 <= gap <= targets["engine_gap_um"], "%s engines %.2f um apart (at most %.0f)" % (side, gap, targets["engine_gap_um"]))

    # Die within the chip's pitch for clusters
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    report.check(die_area <= targets["die_area_um2"], "die %.0f um2 (at most %.0f)" % (die_area, targets["die_area_um2"]))

    # Two columns of three buffers a side, in the order the settings give, pin edges facing the centre
    rams = layout.of_master(settings["ram_master"])
    report.check(len(rams) == 12, "%d %s macros" % (len(rams), settings["ram_master"]))
    roles = {}
    for ram in rams:
        staging = re.search(settings["staging_regexp"], ram)
        page = re.search(settings["page_buffer_regexp"], ram)
        if staging:
            roles[("staging", staging.group(1))] = ram
        elif page:
            roles[("page" + page.group(2), page.group(1))] = ram
    at = {place: re.search(r"(\d+)$", name).group(1) for name, place in places.items()}
    columns = tcl_list(settings["spine_columns"])
    edges = {}
    for side in ("west", "east"):
        for column, stack in zip(columns[0::2], columns[1::2]):
            names = []
            for place in tcl_list(stack):
                role, half = place.split(":")
                names.append(roles.get((role, at.get((side, half)))))
            if None in names:
                report.check(False, "%s %s column has every buffer the settings list" % (side, column))
                continue
            boxes = [layout.box(name) for name in names]
            wanted = "FN" if side == "west" else "N"
            facing = all(layout.design["components"][name]["orientation"] == wanted for name in names)
            lefts = {round(box[0], 3) for box in boxes}
            bottoms = [box[1] for box in boxes]
            report.check(facing and len(lefts) == 1 and bottoms == sorted(bottoms),
                         "%s %s column: %s stacked from south to north at one x, pin edges facing the centre" % (
                             side, column, ", ".join(tcl_list(stack))))
            edges[(side, column)] = (boxes[0][0], boxes[0][2])

    # Zone widths from the engines to the centre column
    widths = {"strip": float(settings["channel_width"]), "band": float(settings["band_width"]),
              "centre": float(settings["centre_width"])}
    if len(edges) == 4 and len(engine_boxes) == 4:
        west_engine = max(engine_boxes[name][2] for name, place in places.items() if place[0] == "west")
        east_engine = min(engine_boxes[name][0] for name, place in places.items() if place[0] == "east")
        zones = [
            ("west strip", edges[("west", "outer")][0] - west_engine, "strip"),
            ("west band", edges[("west", "inner")][0] - edges[("west", "outer")][1], "band"),
            ("centre column", edges[("east", "inner")][0] - edges[("west", "inner")][1], "centre"),
            ("east band", edges[("east", "outer")][0] - edges[("east", "inner")][1], "band"),
            ("east strip", east_engine - edges[("east", "outer")][1], "strip"),
        ]
        for zone, width, kind in zones:
            report.check(abs(width - widths[kind]) < 0.06, "%s %.2f um wide (%.1f planned)" % (zone, width, widths[kind]))

    # Staging buffers at the heights of their engines' pins, on their engines' halves
    for name, (side, half) in sorted(places.items()):
        if name not in engine_boxes:
            continue
        ram = roles.get(("staging", at[(side, half)]))
        if ram is None:
            report.check(False, "%s has a staging buffer" % name)
            continue
        engine = engine_boxes[name]
        box = layout.box(ram)
        offset = (box[1] + box[3]) / 2 - (engine[1] + engine[3]) / 2
        report.check(abs(offset) <= 0.1 * (box[3] - box[1]), "%s %.1f um from the mid-height of %s" % (ram, offset, name))

    # Engine chains pass straight through the cluster's ports
    for engine_index in range(4):
        for chain in range(targets["engine_chains"]):
            port = engine_index * targets["engine_chains"] + chain
            engine = "u_engine%d" % engine_index
            into = layout.reach(layout.pin_net.get(("PIN", "scan_in[%d]" % port)), set())
            out = layout.reach(layout.pin_net.get((engine, "scan_out[%d]" % chain)), set())
            report.check([item[:2] for item in into] == [(engine, "scan_in[%d]" % chain)] and
                         [item[:2] for item in out] == [("PIN", "scan_out[%d]" % port)],
                         "scan_in[%d] and scan_out[%d] reach only %s chain %d" % (port, port, engine, chain))


def check_chains(report, layout, level):
    targets = TARGETS[level]

    # Leave the spare flops out of the scan rules, since they stay off the chains
    spares = sorted(name for name, component in layout.design["components"].items()
                    if name.startswith(SPARE_PREFIX) and component["master"].startswith(("DFF", "SDF")))
    report.note("%d spare flops left out of the scan rules" % len(spares))
    flops = {name: component for name, component in layout.design["components"].items()
             if FLOP.match(component["master"]) and not name.startswith(SPARE_PREFIX)}
    plain_flops = [name for name, component in flops.items()
                   if not SCAN_FLOP.match(component["master"]) and not SYNCHRONIZER.search(name)]
    report.check(not plain_flops, "every flop but the synchronizers is a scan flop%s" % (
        ", not %d such as %s" % (len(plain_flops), plain_flops[0]) if plain_flops else ""))
    synchronizers = [name for name in flops if SYNCHRONIZER.search(name)]
    report.check(all(not SCAN_FLOP.match(flops[name]["master"]) for name in synchronizers),
                 "%d synchronizer flops left plain" % len(synchronizers))

    # Scan enable on every scan flop, from the port through buffers only
    enabled = {instance for instance, pin, inversions in layout.reach(layout.pin_net.get(("PIN", "scan_en")), {"SE"})
               if pin == "SE" and inversions % 2 == 0}
    scan = [name for name, component in flops.items() if SCAN_FLOP.match(component["master"])]
    not_enabled = [name for name in scan if name not in enabled]
    report.check(not not_enabled, "scan_en reaches SE of all %d scan flops%s" % (
        len(scan), ", not %d such as %s" % (len(not_enabled), not_enabled[0]) if not_enabled else ""))

    # Trace each chain from its input port to its output port
    stitched = set()
    for clock, ports in targets["chains"].items():
        lengths = []
        for port in ports:
            net = layout.pin_net.get(("PIN", "scan_in[%d]" % port))
            chain = []
            inversions = 0
            ended = False
            problem = ""
            while net is not None and len(chain) <= len(flops):
                reached = [item for item in layout.reach(net, {"SI"}) if item[1] == "SI" or
                           (item[0] == "PIN" and item[1].startswith("scan_out"))]
                if len(reached) != 1:
                    problem = "%d scan loads after %s" % (len(reached), chain[-1] if chain else "scan_in[%d]" % port)
                    break
                instance, pin, steps = reached[0]
                inversions += steps
                if instance == "PIN":
                    ended = pin == "scan_out[%d]" % port
                    if not ended:
                        problem = "ends on %s" % pin
                    break
                chain.append(instance)
                inversions += 1
                net = layout.pin_net.get((instance, "QN"))
            clocks = {layout.clock_root(name) for name in chain}
            report.check(ended and clocks == {clock} and not any(SYNCHRONIZER.search(name) for name in chain),
                         "chain %d: %d flops from scan_in to scan_out, clocks %s%s%s" % (
                             port, len(chain), " ".join(sorted(str(root) for root in clocks)) or "none",
                             ", output %s" % ("inverted" if inversions % 2 else "true"), ", " + problem if problem else ""))
            lengths.append(len(chain))
            stitched.update(chain)
        if lengths:
            report.check(max(lengths) - min(lengths) <= 1, "chains on %s balanced (%s)" % (clock, " ".join(map(str, lengths))))
    unstitched = [name for name in scan if name not in stitched]
    report.check(not unstitched, "every scan flop on a chain%s" % (", %d not, such as %s" % (len(unstitched), unstitched[0]) if unstitched else ""))

    # Spare flops off the chains, with their scan enable tied
    misplaced = sorted(name for name in stitched if name.startswith(SPARE_PREFIX))
    for name in spares:
        net = layout.pin_net.get((name, "SE"))
        if SCAN_FLOP.match(layout.design["components"][name]["master"]) and not (net or "").startswith(SPARE_PREFIX):
            misplaced.append(name)
    report.check(not misplaced, "%d spare flops off the chains, scan enable on a spare tie%s" % (
        len(spares), ", not %s" % " ".join(misplaced[:3]) if misplaced else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a level's layout and flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="DEF of the floorplan (with scan flops) or of the placement")
    parser.add_argument("--stage", choices=("floorplan", "placed"), required=True)
    parser.add_argument("--settings", required=True, help="the level's flow/LEVEL/settings.tcl")
    parser.add_argument("--limits", required=True, help="the level's signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEF files")
    args = parser.parse_args()

    report = Report()
    for path in [args.def_file, args.settings, args.limits] + args.lef:
        if not Path(path).is_file():
            print("check_floorplan: FAIL: missing %s" % path)
            sys.exit(1)
    report.note("reading %s" % args.def_file)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print("check_floorplan: FAIL: no LEF for %s" % " ".join(unknown[:5]))
        sys.exit(1)
    layout = Layout(design, masters)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    check_common(report, layout, settings, limits, args.level)
    if args.level == "engine":
        utilization = check_engine(report, layout, settings)
        check_engine_floorplan(report, layout, settings, utilization, args.stage)
    else:
        check_cluster_floorplan(report, layout, settings)
    if args.stage == "placed":
        check_chains(report, layout, args.level)

    if report.failures:
        print("check_floorplan: FAIL: %d checks failed" % report.failures)
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
