#!/usr/bin/env python3
# Integration figures from a build folder

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from check_common import ROOT, Check, read_chains
from power_breakdown import ENGINE_CELL, read_fixed_power, read_instances

CORNERS = ("SS", "TT", "FF")
EDGES = ("south", "north", "west", "east")
PIN_GROUPS = (
    ("``s_axis_*``", lambda name: name.startswith("s_axis_")),
    ("``m_axis_*``", lambda name: name.startswith("m_axis_")),
    ("``reg_*``", lambda name: name.startswith("reg_")),
    ("``scan_*`` (``scan_en``, ``scan_in``, ``scan_out``)", lambda name: name.startswith("scan_")),
    ("``clk_core``", lambda name: name == "clk_core"),
    ("``clk_reg``", lambda name: name == "clk_reg"),
    ("``rst_core_n``", lambda name: name == "rst_core_n"),
    ("``rst_reg_n``", lambda name: name == "rst_reg_n"),
)
MACRO_NAMES = {"fakeregfile_128x64": "register files", "fakeram_256x128": "buffers"}
CLUSTER_CHAIN_FLOPS = {"clk_core": "the cluster's own core flops", "clk_reg": "the register port's flops"}

GRADES = (("800 MHz", 1.25, "engine", "cluster"), ("900 MHz", 1.111, "engine_900", "cluster_900"))
ENGINES = 4
RAILS = ("VDD", "VSS")
POWER_TOLERANCE_MW = 0.05

# Chip-level figures of the pad plan and the scan shift mode
COPIES = 8
SUPPLY_V = 0.7
PADS_PER_RAIL = 56
SHIFT_PERIOD_NS = 10.0


class Unreadable(Exception):
    pass


def say(text):
    print("integration_figures: " + text, flush=True)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable("missing or empty input %s" % path)
    say("reading %s" % path)
    return path


def parse(pattern, text, where):
    match = re.match(pattern, text)
    if not match:
        raise Unreadable("%s cannot be read: %r" % (where, text))
    return match


def ps(value_ns):
    return "{:,.1f} ps".format(value_ns * 1000.0)


def um(value):
    return "%.3f" % value


def grouped(number):
    return "{:,}".format(number)


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = str(cell)
            if not text.strip():
                raise Unreadable("table %r has an empty cell in row %r" % (title, row))
            lines.append(("   * - " if column == 0 else "     - ") + text)
    return lines


# Build commit

def build_commit(build, commit):
    """Full hash of the checkout that built the hand-off, which must be the one named."""
    path = need_file(build / "handoff/manifest.csv")
    lines = path.read_text().splitlines()
    match = parse(r"# Hand-off views of checkout ([0-9a-f]{40})(-dirty)?$", lines[0], "%s line 1" % path)
    if match.group(2):
        raise Unreadable("%s was built from a checkout with uncommitted changes" % path)
    full = match.group(1)
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows or "stage commit" not in rows[0]:
        raise Unreadable("%s lists no file with its stage commit" % path)
    stage_commits = {row["stage commit"] for row in rows if row["stage"] != "checked in"}
    if stage_commits - {full}:
        raise Unreadable("%s names other stage commits: %s" % (path, ", ".join(sorted(stage_commits - {full}))))
    if not full.startswith(commit.lower()):
        raise Unreadable("the build is of commit %s, not %s" % (full, commit))
    return full


# Abstract

def read_abstract(path):
    """Size and pins of a LEF macro: name, direction, use and (layer, rectangle) shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    finished = False
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        words = line.split()
        where = "%s line %d" % (path, number)
        if not words:
            continue
        if words[0] == "SIZE":
            match = parse(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;$", line, where)
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = parse(r"\s*DIRECTION (INPUT|OUTPUT|INOUT) ;$", line, where).group(1)
        elif pin is not None and words[0] == "USE":
            pin["use"] = parse(r"\s*USE (SIGNAL|POWER|GROUND|CLOCK) ;$", line, where).group(1)
        elif pin is not None and words[0] == "LAYER":
            layer = parse(r"\s*LAYER (\S+) ;$", line, where).group(1)
        elif pin is not None and words[0] == "RECT":
            match = parse(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;$", line, where)
            if layer is None:
                raise Unreadable("%s: a shape of a pin without a layer" % where)
            pin["shapes"].append((layer, tuple(float(value) for value in match.groups())))
        elif words[0] in ("OBS", "END") and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words == ["END", "LIBRARY"]:
            finished = True
    if not finished:
        raise Unreadable("%s ends before END LIBRARY" % path)
    if size is None:
        raise Unreadable("%s gives no SIZE" % path)
    if not pins:
        raise Unreadable("%s lists no pin" % path)
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
            raise Unreadable("%s: pin %s lacks a shape, direction or use" % (path, name))
    return size, pins


def edge_of(rectangle, size, name):
    left, bottom, right, top = rectangle
    width, height = size
    if math.isclose(bottom, 0.0, abs_tol=1e-4):
        return "south", (left + right) / 2
    if math.isclose(top, height, abs_tol=1e-4):
        return "north", (left + right) / 2
    if math.isclose(left, 0.0, abs_tol=1e-4):
        return "west", (bottom + top) / 2
    if math.isclose(right, width, abs_tol=1e-4):
        return "east", (bottom + top) / 2
    raise Unreadable("pin %s at %r is not at the die edge" % (name, rectangle))


def outline_table(size):
    width, height = size
    return list_table("Outline of cmp_cluster (layout)", ["Width", "Height"],
                      [[um(width) + " um", um(height) + " um"]])


def pin_tables(size, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = next((label for label, member in PIN_GROUPS if member(name)), None)
        if label is None:
            raise Unreadable("signal pin %s belongs to no pin group" % name)
        layers = {layer for layer, _ in pin["shapes"]}
        places = {edge_of(rectangle, size, name) for _, rectangle in pin["shapes"]}
        if len(places) != 1:
            raise Unreadable("pin %s has %d shapes in different places" % (name, len(places)))
        edge, position = places.pop()
        group = groups.setdefault(label, {"edges": set(), "layers": set(), "positions": [], "INPUT": 0, "OUTPUT": 0})
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            raise Unreadable("signal pin %s has direction %s" % (name, pin["direction"]))
        group["edges"].add(edge)
        group["layers"] |= layers
        group["positions"].append(position)
        group[pin["direction"]] += 1

    # Signal pins by group, south edge first, each edge from west to east
    rows = []
    edge_totals = {}
    for label, group in groups.items():
        if len(group["edges"]) != 1:
            raise Unreadable("pin group %s lies on the edges %s" % (label, ", ".join(sorted(group["edges"]))))
    for label, group in sorted(groups.items(), key=lambda item: (EDGES.index(next(iter(item[1]["edges"]))),
                                                                 min(item[1]["positions"]))):
        edge = next(iter(group["edges"]))
        low, high = min(group["positions"]), max(group["positions"])
        span = um(low) if len(group["positions"]) == 1 else "%s to %s" % (um(low), um(high))
        if edge in ("west", "east"):
            span = "y " + span
        rows.append([label, edge, ", ".join(sorted(group["layers"])), group["INPUT"], group["OUTPUT"], span])
        totals = edge_totals.setdefault(edge, [0, 0])
        totals[0] += group["INPUT"]
        totals[1] += group["OUTPUT"]
    signal = list_table("Signal pins of cmp_cluster (layout)",
                        ["Group", "Edge", "Layer", "Inputs", "Outputs", "Span (x, um)"], rows)

    # Signal pins by edge
    rows = []
    for edge in EDGES:
        inputs, outputs = edge_totals.get(edge, (0, 0))
        rows.append([edge, inputs, outputs, inputs + outputs])
    signal += [""] + list_table("Signal pins of cmp_cluster by edge (layout)",
                                ["Edge", "Inputs", "Outputs", "Signal pins"], rows)

    # Supply pins
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = sorted({round(min(rectangle[2] - rectangle[0], rectangle[3] - rectangle[1]), 3)
                         for _, rectangle in pin["shapes"]})
        bottoms = {rectangle[1] for _, rectangle in pin["shapes"]}
        tops = {rectangle[3] for _, rectangle in pin["shapes"]}
        if len(bottoms) != 1 or len(tops) != 1:
            raise Unreadable("supply pin %s has straps of different lengths" % name)
        rows.append(["``%s``" % name, ", ".join(layers), len(pin["shapes"]), ", ".join(um(width) for width in widths)
                     + " um", "%s to %s" % (um(bottoms.pop()), um(tops.pop()))])
    if len(rows) != 2:
        raise Unreadable("the abstract has %d supply pins, not 2" % len(rows))
    supply = list_table("Supply pins of cmp_cluster (layout)",
                        ["Pin", "Layer", "Straps", "Width", "Extent (y, um)"], rows)
    return signal, supply


# Sign-off reports

def read_report(path):
    report = json.loads(need_file(path).read_text())
    if "figures" not in report or "checks" not in report:
        raise Unreadable("%s has no figures or checks" % path)
    return report


def figure(report, name, where):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable("%s gives no figure %s" % (where, name))
    return float(value)


def item_text(report, check, name, where):
    items = [item for item in report["checks"].get(check, {}).get("items", []) if item.get("name") == name]
    if len(items) != 1:
        raise Unreadable("%s has %d items %s in its %s check" % (where, len(items), name, check))
    return items[0]["text"]


def clock_tables(report, where):
    keys = {}
    for name in report["figures"]:
        match = re.match(r"clock_arrival_(.+)_([a-z]+)_([A-Z]+)_ns$", name)
        if match:
            keys.setdefault(match.group(1), {}).setdefault(match.group(2), set()).add(match.group(3))
    if not keys:
        raise Unreadable("%s gives no clock arrival" % where)

    # Mean arrival and largest offset at the port registers
    rows = []
    for clock in sorted(keys):
        for mode in sorted(keys[clock]):
            if keys[clock][mode] != set(CORNERS):
                raise Unreadable("%s times %s in %s at %s only" % (where, clock, mode, sorted(keys[clock][mode])))
            for corner in CORNERS:
                mean = figure(report, "clock_arrival_%s_%s_%s_ns" % (clock, mode, corner), where)
                text = item_text(report, "clocks", "port_skew/%s/%s/%s" % (mode, corner, clock), where)
                match = parse(r"([\d.]+) ns \(at most [\d.]+\), \S+ at [\d.]+, mean [\d.]+; \d+ of (\d+) port registers",
                              text, "%s port_skew/%s/%s/%s" % (where, mode, corner, clock))
                rows.append(["``%s``" % clock, mode, corner, ps(mean), ps(float(match.group(1))),
                             grouped(int(match.group(2)))])
    insertion = list_table("Clock insertion delay of cmp_cluster (cluster sign-off)",
                           ["Clock", "Mode", "Corner", "Insertion delay", "Largest port register offset from the mean",
                            "Port registers"], rows)

    # Clock slew
    rows = []
    for item in report["checks"]["clocks"]["items"]:
        if item["name"].startswith("slew/"):
            mode, corner = item["name"].split("/")[1:]
            match = parse(r"([\d.]+) ps \(at most ([\d.]+)\), \S+; \d+ of (\d+) pins", item["text"],
                          "%s %s" % (where, item["name"]))
            rows.append([mode, corner, "%.1f ps" % float(match.group(1)), match.group(2) + " ps",
                         grouped(int(match.group(3)))])
    if not rows:
        raise Unreadable("%s gives no clock slew" % where)
    slew = list_table("Clock slew inside cmp_cluster (cluster sign-off)",
                      ["Mode", "Corner", "Largest slew", "Limit", "Clock pins"], rows)
    return insertion, slew


def slack_table(report, where, grade):
    checks = (("setup", "SS", "setup, every path"), ("output_setup", "SS", "setup, to an output"),
              ("hold", "FF", "hold, every path"), ("output_hold", "FF", "hold, to an output"))
    modes = sorted({item["name"].split("/")[1] for item in report["checks"].get("slack", {}).get("items", [])
                    if item["name"].startswith("setup/")})
    if not modes:
        raise Unreadable("%s has no setup slack" % where)
    rows = []
    for mode in modes:
        for check, corner, label in checks:
            name = "%s/%s/%s" % (check, mode, corner)
            match = parse(r"(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$", item_text(report, "slack", name, where),
                          "%s %s" % (where, name))
            rows.append([label, mode, corner, ps(float(match.group(1))),
                         "``%s`` to ``%s``" % (match.group(2), match.group(3))])
    return list_table("Worst slack of cmp_cluster on the port budgets at %s (%s)" % (grade, where),
                      ["Check", "Mode", "Corner", "Slack", "Worst path"], rows)


def instance_sums(check, folder):
    """Count and internal, switching, leakage and total power in mW of the cells, each macro kind and the engines."""
    sums = {}
    for _, cell, *powers in read_instances(check, need_file(folder / "power/instances.tsv")):
        kind = cell if cell in MACRO_NAMES or cell == ENGINE_CELL else "cells"
        entry = sums.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for position, value in enumerate(powers, 1):
            entry[position] += value
    return sums


def power_parts(check, name, report, folder, fixed, engine_mw):
    """Parts of a run's workload power that add up to its total, as (value, text) in mW."""
    where = "%s sign-off" % name
    total = figure(report, "power_mw", where)
    sums = instance_sums(check, folder)
    engines = sums.pop(ENGINE_CELL, [0])[0]
    cells = sums.pop("cells", [0, 0.0, 0.0, 0.0, 0.0])
    if len(sums) != 1:
        raise Unreadable("%s has macro kinds %s, not one" % (where, sorted(sums)))
    kind, (count, internal, switching, leakage, _) = sums.popitem()
    if kind not in fixed:
        raise Unreadable("the limits give no fixed power for %s" % kind)

    # Engines of the cluster at the engine run's total
    wanted = ENGINES if name.startswith("cluster") else 0
    if engines != wanted:
        raise Unreadable("%s holds %d engines, not %d" % (where, engines, wanted))
    if engines:
        note = [parse(r"each cmp_engine counts with the ([\d.]+) mW of its own run", text, where).group(1)
                for text in report["checks"]["power"].get("notes", []) if text.startswith("each cmp_engine")]
        if len(note) != 1 or abs(float(note[0]) - engine_mw) > 0.05:
            raise Unreadable("%s counts the engine with %s mW, but its engine sign-off reads %.2f mW"
                             % (where, note or "no figure", engine_mw))

    # Check the instance rows against the report's groups
    macro_total = figure(report, "macro_power_mw", where)
    if abs(cells[4] - (total - macro_total)) > POWER_TOLERANCE_MW:
        raise Unreadable("the cells of %s/power/instances.tsv add up to %.3f mW, not the %.3f mW of the report"
                         % (folder, cells[4], total - macro_total))
    all_leakage = figure(report, "leakage_power_mw", where)
    if abs(cells[3] + leakage - all_leakage) > POWER_TOLERANCE_MW:
        raise Unreadable("the leakage of %s/power/instances.tsv adds up to %.3f mW, not the %.3f mW of the report"
                         % (folder, cells[3] + leakage, all_leakage))

    # Split the total and check that the parts add up to it
    own = sum(figure(report, group, where) for group in ("clock_power_mw", "sequential_power_mw",
                                                           "combinational_power_mw")) - cells[3]
    engine_text = "%.1f mW (%d x %.1f mW)" % (engines * engine_mw, engines, engine_mw) if engines else "none"
    parts = [
        (count * fixed[kind], "%.1f mW (%d x %g mW)" % (count * fixed[kind], count, fixed[kind])),
        (internal, "%.1f mW (%d %s)" % (internal, count, MACRO_NAMES[kind])),
        (switching, "%.1f mW" % switching),
        (own, "%.1f mW" % own),
        (all_leakage, "%.1f mW" % all_leakage),
        (engines * engine_mw, engine_text),
    ]
    added = sum(value for value, _ in parts)
    if abs(added - total) > POWER_TOLERANCE_MW:
        raise Unreadable("the parts of %s add up to %.3f mW (%s), not its total of %.3f mW"
                         % (where, added, ", ".join("%.3f" % value for value, _ in parts), total))
    say("%s: parts add up to %.3f mW against a total of %.3f mW" % (where, added, total))
    return parts + [(total, "%.1f mW" % total)]


def power_tables(check, reports, folders, fixed):
    columns = []
    runs = []
    totals = {}
    for grade, period, engine, cluster in GRADES:
        engine_mw = figure(reports[engine], "power_mw", "%s sign-off" % engine)
        for name in (engine, cluster):
            report = reports[name]
            where = "%s sign-off" % name
            if abs(figure(report, "period_ns", where) - period) > 0.001:
                raise Unreadable("%s runs at %g ns, not the %g ns of %s" % (where, report["figures"]["period_ns"],
                                                                          period, grade))
            run = parse(r"[\d.]+ mW on the run (\S+?),seed=\d+, mode (\S+), corner (\S+)$",
                        item_text(report, "power", "total", where), "%s power total" % where)
            if run.group(3) != "TT":
                raise Unreadable("%s reads power at %s, not TT" % (where, run.group(3)))
            columns.append(power_parts(check, name, report, folders[name], fixed, engine_mw))
            runs.append([where, grade, run.group(1), grouped(round(figure(report, "workload_ns", where))) + " ns",
                         "%.1f bytes" % figure(report, "bench_input_bytes_per_cycle", where)])
        totals[grade] = figure(reports[cluster], "power_mw", "%s sign-off" % cluster)
    workload = list_table("Workload runs of the power figures",
                          ["Run", "Grade", "Workload", "Length", "Input a cycle"], runs)

    # One row a part, one column a run
    labels = ["Fixed macro adder of the limits",
              "Macro clock pins (internal power from the macros' Liberty views)",
              "Nets driven by the macros (switching power)",
              "Clock tree, flops and logic, without leakage",
              "Leakage, macros included",
              "Engines, each at the total of the engine run",
              "Total"]
    rows = [[label] + [column[number][1] for column in columns] for number, label in enumerate(labels)]
    header = ["Part"] + ["%s, %s" % (name, grade) for grade, *_ in GRADES for name in ("engine", "cluster")]
    power = list_table("Workload power at TT by part (engine, cluster, engine_900 and cluster_900 sign-off)",
                       header, rows)

    # Supply current of the cluster
    rows = []
    for grade, *_ in GRADES:
        for copies in (1, COPIES):
            total = totals[grade] * copies
            current = total / SUPPLY_V
            rows.append([grade, copies, "%.1f mW" % total if copies == 1 else "%.2f W" % (total / 1000.0),
                         "{:,.0f} mA".format(current), "%.1f mA" % (current / (PADS_PER_RAIL * copies))])
    supply = list_table("Supply current of cmp_cluster at %g V (cluster and cluster_900 sign-off)" % SUPPLY_V,
                        ["Grade", "Copies", "Power", "Current on each rail",
                         "Mean current per pad (%d pads a rail per copy)" % PADS_PER_RAIL], rows)
    return workload + [""] + power, supply


def ir_table(reports):
    rows = []
    for grade, _, engine, cluster in GRADES:
        for level, name in (("engine", engine), ("cluster", cluster)):
            where = "%s sign-off" % name
            for rail in RAILS:
                match = parse(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ",
                              item_text(reports[name], "ir", "drop/" + rail, where), "%s drop/%s" % (where, rail))
                rows.append([level, grade, "``%s``" % rail, "%.2f%% (%s mV)" % (float(match.group(1)), match.group(3)),
                             "%s%%" % match.group(2), where])
    return list_table("Static IR drop at TT (engine, cluster, engine_900 and cluster_900 sign-off)",
                      ["Level", "Grade", "Rail", "Drop", "Limit", "Run"], rows)


# Scan chains

def scan_tables(build):
    engine = read_chains(need_file(build / "pnr/engine/scan_chains.txt"))
    cluster = read_chains(need_file(build / "pnr/cluster/scan_chains.txt"))
    ports = {}
    for number, chain in engine.items():
        for instance in range(4):
            ports[4 * instance + number] = chain
    for number, chain in cluster.items():
        if number in ports:
            raise Unreadable("scan port %d is listed by both the engine and the cluster" % number)
        ports[number] = chain
    if sorted(ports) != list(range(len(ports))):
        raise Unreadable("the scan ports are not numbered 0 to %d: %s" % (len(ports) - 1, sorted(ports)))

    # Engine chains by chain number, then runs of equal cluster chains
    rows = []
    for number in sorted(engine):
        chain = engine[number]
        rows.append([", ".join(str(4 * instance + number) for instance in range(4)), "``%s``" % chain["clock"],
                     "chain %d of engines 0 to 3" % number, grouped(chain["length"]),
                     "inverted" if chain["inverted"] else "true"])
    run = []
    for number in sorted(cluster) + [None]:
        chain = cluster.get(number)
        if run and (chain is None or (chain["clock"], chain["length"], chain["inverted"]) !=
                    (run[0]["clock"], run[0]["length"], run[0]["inverted"])):
            first = run[0]
            if first["clock"] not in CLUSTER_CHAIN_FLOPS:
                raise Unreadable("cluster chain %d shifts on %s" % (first["chain"], first["clock"]))
            rows.append([", ".join(str(member["chain"]) for member in run), "``%s``" % first["clock"],
                         CLUSTER_CHAIN_FLOPS[first["clock"]], grouped(first["length"]),
                         "inverted" if first["inverted"] else "true"])
            run = []
        if chain is not None:
            run.append(chain)
    chains = list_table("Scan chains of cmp_cluster (layout)",
                        ["Chain (``scan_in``, ``scan_out`` bit)", "Clock", "Flops", "Length", "Output"], rows)

    longest = max(chain["length"] for chain in ports.values())
    load = list_table("Full scan load of cmp_cluster (layout)",
                      ["Chains", "Shift cycles", "Time at %g ns" % SHIFT_PERIOD_NS],
                      [[len(ports), grouped(longest), "%.1f us" % (longest * SHIFT_PERIOD_NS / 1000.0)]])
    return chains, load


def block(name, table):
    return [".. figures: %s" % name, ""] + table + ["", ".. end of figures", ""]


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' build-dependent tables.")
    parser.add_argument("--build", required=True, help="build folder of a finished make signoff run")
    parser.add_argument("--commit", required=True, help="commit that the build was made from")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    args = parser.parse_args()
    build = Path(args.build)

    try:
        commit = build_commit(build, args.commit)
        say("build of commit %s" % commit)
        size, pins = read_abstract(build / "pnr/cluster/cmp_cluster.lef")
        signal, supply_pins = pin_tables(size, pins)
        names = [name for grade in GRADES for name in grade[2:]]
        folders = {name: build / "signoff" / name for name in names}
        reports = {name: read_report(folders[name] / "report.json") for name in names}
        insertion, slew = clock_tables(reports["cluster"], "cluster sign-off")
        slack = slack_table(reports["cluster"], "cluster sign-off", "800 MHz")
        slack_900 = slack_table(reports["cluster_900"], "cluster_900 sign-off", "900 MHz")

        # Read the fixed macro power from the limits of the four configurations
        check = Check("integration_figures")
        fixed = read_fixed_power(check, [need_file(ROOT / "signoff" / ("%s.limits.toml" % name)) for name in names])
        power, supply = power_tables(check, reports, folders, fixed)
        drop = ir_table(reports)
        chains, load = scan_tables(build)
    except Exception as error:  # noqa: BLE001
        say("FAIL: %s: %s" % (type(error).__name__, error))
        sys.exit(1)

    lines = [
        ".. Generated by scripts/integration_figures.py from the build folder",
        "   %s of commit %s." % (build, commit),
        "   Regenerate it with make integration-figures BUILD=%s COMMIT=%s rather than edit it." % (build, args.commit),
        "",
    ]
    for name, table in (("outline", outline_table(size)), ("signal pins", signal), ("supply pins", supply_pins),
                        ("insertion delay", insertion), ("clock slew", slew), ("port slack", slack), ("port slack 900", slack_900),
                        ("workload power", power), ("supply current", supply), ("IR drop", drop),
                        ("scan chains", chains), ("scan load", load)):
        lines += block(name, table)
    Path(args.out).write_text("\n".join(lines))
    say("wrote %s" % args.out)


if __name__ == "__main__":
    main()
