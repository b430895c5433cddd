#!/usr/bin/env python3
# Power by group and unit of sign-off runs

import argparse
import csv
import json
import re
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

from check_common import ROOT, SPARE_PREFIX, Check, main_wrapper

GROUPS = (("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
          ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ENGINE_CELL = "cmp_engine"
MACRO_PREFIXES = ("fakeram", "fakeregfile", ENGINE_CELL)
CLOCK_GATE_PREFIX = "ICG"
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
# The clock tree step names every buffer it inserts clkbuf_*, and its load cells clkload*
CLOCK_TREE_PREFIXES = ("clkbuf", "clkload", "cts")
KINDS = ("macros", "clock gates", "flops", "clock tree", "other")
DEFAULT_LIMITS = ("signoff/engine.limits.toml", "signoff/cluster.limits.toml")
ENGINE_NOTE = re.compile(r"each (\w+) counts with the ([\d.]+) mW of its own run")
TOLERANCE_MW = 0.01


def unit_of(name, cell=""):
    """Unit of an instance: its first path component without generate indices, or its own name for an engine."""
    if cell.startswith(ENGINE_CELL):
        return name
    head, dot, _ = name.partition(".")
    if not dot:
        return "spares" if name.startswith(SPARE_PREFIX) else "top"
    return re.sub(r"(\[\d+\])+$", "", head)


def kind_of(name, cell):
    if cell.startswith(MACRO_PREFIXES):
        return "macros"
    if cell.startswith(CLOCK_GATE_PREFIX):
        return "clock gates"
    if cell.startswith(FLOP_PREFIXES):
        return "flops"
    if name.startswith(CLOCK_TREE_PREFIXES):
        return "clock tree"
    return "other"


def read_instances(check, path):
    """Rows of a power report by instance, with the powers in mW."""
    path = check.need_file(path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            check.stop("%s has no column %s" % (path, ", ".join(missing)))
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(header):
                    raise ValueError("%d fields" % len(fields))
                name, cell = fields[index[0]], fields[index[1]]
                powers = [float(fields[column]) * 1000.0 for column in index[2:]]
            except ValueError as error:
                check.stop("%s line %d cannot be read (%s): %r" % (path, number, error, "\t".join(fields)))
            rows.append((name, cell, *powers))
    if not rows:
        check.stop("%s lists no instance" % path)
    return rows


def read_report(check, folder):
    path = check.need_file(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        values = {key: float(figures[key]) for _, key in GROUPS}
        values["period_ns"] = float(figures["period_ns"])
    except (ValueError, KeyError, TypeError) as error:
        check.stop("%s cannot be read: %s %s" % (path, type(error).__name__, error))
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report.get("top", ""), values, notes


def read_fixed_power(check, paths):
    """Fixed power that the limits add for each instance of a macro cell, in mW."""
    fixed = {}
    for path in paths:
        path = check.need_file(path)
        try:
            table = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            check.stop("%s cannot be read: %s" % (path, error))
        for cell, value in table.items():
            if cell in fixed and fixed[cell] != value:
                check.stop("%s gives %s %.3f mW, another limits file %.3f mW" % (path, cell, value, fixed[cell]))
            fixed[cell] = float(value)
    return fixed


def simple_table(header, rows):
    """An RST simple table, numbers right-aligned."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            numeric = column > 0 and re.fullmatch(r"-?[\d.,]+%?", cell)
            cells.append(cell.rjust(widths[column]) if numeric else cell.ljust(widths[column]))
        return "  ".join(cells).rstrip()
    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def mw(value):
    return "%.3f" % (round(value, 3) + 0.0)


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def engine_power(check, label, runs, count, period, notes):
    """Power of one engine block and where it comes from, and the tolerance of the sum that uses it."""
    for other_label, other in runs.items():
        if other["top"] == ENGINE_CELL and abs(other["figures"]["period_ns"] - period) < 1e-6:
            return other["figures"]["power_mw"], "run %s" % other_label, TOLERANCE_MW
    for note in notes:
        match = ENGINE_NOTE.search(note)
        if match and match.group(1) == ENGINE_CELL:
            # The note rounds to 0.1 mW, so the sum can be off by half of that for each engine
            return float(match.group(2)), "the power check's note", TOLERANCE_MW + 0.05 * count
    check.problem("%s: %d engine blocks, but no engine run at %.3f ns and no note gives their power"
                  % (label, count, period))
    return None, "unknown", TOLERANCE_MW


def breakdown(check, label, run, runs, fixed, csv_rows):
    figures = run["figures"]
    lines = heading("%s (%s, %.3f ns)" % (label, run["top"] or "unknown top", figures["period_ns"]), "=")

    # Group figures of the sign-off report
    lines += heading("Groups", "-")
    lines += simple_table(["group", "mW"], [[name, mw(figures[key])] for name, key in GROUPS])
    for name, key in GROUPS:
        csv_rows.append([label, "groups", name, "", "", "", "", "", mw(figures[key])])

    # Sum the instances by unit and kind
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in run["rows"]:
        entry = sums[(unit_of(name, cell), kind_of(name, cell))]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            entry[position] += value
    units = sorted({unit for unit, _ in sums},
                   key=lambda unit: (-sum(sums[(unit, kind)][4] for kind in KINDS if (unit, kind) in sums), unit))
    table = []
    for unit in units + ["all"]:
        entries = [[sums[(other, kind)] for other in units if (other, kind) in sums and unit in (other, "all")]
                   for kind in KINDS]
        kind_totals = [sum(entry[4] for entry in group) for group in entries]
        cells = sum(entry[0] for group in entries for entry in group)
        table.append([unit, cells] + [mw(value) for value in kind_totals] + [mw(sum(kind_totals))])
        for kind, group in zip(KINDS, entries):
            if group:
                csv_rows.append([label, "units", unit, kind, sum(entry[0] for entry in group)]
                                + [mw(sum(entry[position] for entry in group)) for position in range(1, 5)])
    lines += heading("Units", "-")
    lines += paragraph("Power of the instances by the first level of their names, in mW. Cells whose names "
                       "carry no hierarchy count under top, such as the logic that synthesis flattened, the "
                       "buffers of repair and hold fixing, and the clock tree.")
    lines += simple_table(["unit", "cells"] + list(KINDS) + ["total"], table)

    # Macro rows against the report's macro figure
    rows = run["rows"]
    macros = [row for row in rows if row[1].startswith(MACRO_PREFIXES[:2])]
    engines = [row for row in rows if row[1].startswith(ENGINE_CELL)]
    counts = defaultdict(int)
    for row in macros:
        counts[row[1]] += 1
    macro_internal = sum(row[2] for row in macros)
    macro_total = sum(row[5] for row in macros)
    fixed_total = 0.0
    table = [["macro rows, %d instances" % len(macros), mw(macro_total)],
             ["of which internal (clock pins)", mw(macro_internal)],
             ["of which switching", mw(sum(row[3] for row in macros))],
             ["of which leakage", mw(sum(row[4] for row in macros))]]
    for cell, count in sorted(counts.items()):
        if cell not in fixed:
            check.problem("%s: the limits give no fixed power for %s" % (label, cell))
            continue
        fixed_total += count * fixed[cell]
        table.append(["fixed power, %d x %s mW (%s)" % (count, fixed[cell], cell), mw(count * fixed[cell])])
    engine_sum = 0.0
    tolerance = TOLERANCE_MW
    source = None
    if engines:
        if any(row[5] for row in engines):
            check.problem("%s: the engine rows carry power of their own, so the engine blocks would count twice" % label)
        each, source, tolerance = engine_power(check, label, runs, len(engines), figures["period_ns"], run["notes"])
        if each is not None:
            engine_sum = len(engines) * each
            table.append(["engine blocks, %d x %s mW (%s)" % (len(engines), mw(each), source), mw(engine_sum)])
    expected = macro_total + fixed_total + engine_sum
    table += [["sum", mw(expected)], ["report macro_power_mw", mw(figures["macro_power_mw"])],
              ["difference", mw(figures["macro_power_mw"] - expected)]]
    lines += heading("Macros", "-")
    lines += paragraph("The macro rows hold what the macro Liberty charges. Nearly all of it is the internal "
                       "power of the clock pins, since the Liberty charges every clock edge and nothing for an "
                       "access. The report's macro figure adds the fixed power that the limits give each macro "
                       "instance" + (", and each engine block at the total power of its own run." if engines else "."))
    lines += simple_table(["item", "mW"], table)
    csv_rows.append([label, "macros", "macro rows", "internal", len(macros), mw(macro_internal), "", "", mw(macro_total)])
    csv_rows.append([label, "macros", "fixed power", "", sum(counts.values()), "", "", "", mw(fixed_total)])
    if engines:
        csv_rows.append([label, "macros", "engine blocks", source, len(engines), "", "", "", mw(engine_sum)])

    # Compare sums with the report
    kind_sum = defaultdict(float)
    for (unit, kind), entry in sums.items():
        kind_sum[kind] += entry[4]
    comparisons = [
        ("instance internal = internal", sum(row[2] for row in rows), figures["internal_power_mw"], TOLERANCE_MW),
        ("instance switching = switching", sum(row[3] for row in rows), figures["switching_power_mw"], TOLERANCE_MW),
        ("instance leakage = leakage", sum(row[4] for row in rows), figures["leakage_power_mw"], TOLERANCE_MW),
        ("clock + sequential + combinational + macro = total",
         sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")),
         figures["power_mw"], TOLERANCE_MW),
        ("instances + fixed + engines = total", sum(row[5] for row in rows) + fixed_total + engine_sum,
         figures["power_mw"], tolerance),
        ("macro rows + fixed + engines = macro", expected, figures["macro_power_mw"], tolerance),
        ("clock gates + clock tree = clock", kind_sum["clock gates"] + kind_sum["clock tree"],
         figures["clock_power_mw"], None),
        ("flops = sequential", kind_sum["flops"], figures["sequential_power_mw"], None),
        ("other = combinational", kind_sum["other"], figures["combinational_power_mw"], None),
    ]
    table = []
    for name, left, right, limit in comparisons:
        difference = left - right
        if limit is None:
            verdict = "same" if abs(difference) <= TOLERANCE_MW else "differs"
        elif abs(difference) <= limit:
            verdict = "reconciled"
        else:
            verdict = "NOT reconciled"
            check.problem("%s: %s is off by %.3f mW (%.3f against %.3f)" % (label, name, difference, left, right))
        table.append([name, mw(left), mw(right), mw(difference), verdict])
    lines += heading("Reconciliation", "-")
    lines += paragraph("The last three rows compare this script's kinds with the report's groups. They are "
                       "shown, not required, since the report may sort a cell otherwise.")
    lines += simple_table(["sum", "mW", "report mW", "difference", "verdict"], table)
    return lines


def body(check):
    parser = argparse.ArgumentParser(description="Break the power of sign-off runs down by group, unit and kind of cell.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--limits", nargs="+", default=[str(ROOT / path) for path in DEFAULT_LIMITS],
                        help="limits files whose [power] macro_mw gives each macro's fixed power")
    parser.add_argument("--out", help="write the tables to this RST file")
    parser.add_argument("--csv", help="write the figures to this CSV file")
    args = parser.parse_args()

    # Read every run
    fixed = read_fixed_power(check, args.limits)
    check.say("fixed power by macro: %s" % ", ".join("%s %.1f mW" % item for item in sorted(fixed.items())))
    runs = {}
    for option in args.run:
        label, equals, folder = option.partition("=")
        if not equals or not label or not folder:
            check.stop("--run %r is not LABEL=FOLDER" % option)
        if label in runs:
            check.stop("run %s is given twice" % label)
        top, figures, notes = read_report(check, folder)
        path = Path(folder) / "power/instances.tsv"
        check.say("reading %s" % path)
        rows = read_instances(check, path)
        runs[label] = {"top": top, "figures": figures, "notes": notes, "rows": rows}
        check.say("%s: %s, %d instances, %.3f mW" % (label, top, len(rows), figures["power_mw"]))

    # Break each run down
    lines = []
    csv_rows = []
    for label, run in runs.items():
        lines += breakdown(check, label, run, runs, fixed, csv_rows)
    print("\n".join(lines), flush=True)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines))
        check.say("wrote %s" % args.out)
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "table", "name", "kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            writer.writerows(csv_rows)
        check.say("wrote %s" % args.csv)
    check.finish("sums of %s against their reports" % ", ".join(
        "%s (%.3f mW)" % (label, run["figures"]["power_mw"]) for label, run in runs.items()))


if __name__ == "__main__":
    main_wrapper(Check("power_breakdown"), body)
