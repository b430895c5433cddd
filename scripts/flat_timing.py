#!/usr/bin/env python3
# Flat timing across the cluster and its engines

import argparse
import json
import re
from pathlib import Path

from check_common import ROOT, Check, main_wrapper

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_boundary(path):
    """Paths through the engine pins, from the JSON reports written one after another."""
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] != "{":
            # The timer's warnings land in the file between the reports
            line_end = text.find("\n", position)
            position = len(text) if line_end < 0 else line_end + 1
            continue
        report, position = decoder.raw_decode(text, position)
        checks += report.get("checks", [])
    return checks


def clock_pin(points):
    """Register clock pin and its arrival in ps at the end of a clock path, or None at a port."""
    if not points or not points[-1].get("instance"):
        return None
    return points[-1]["pin"], points[-1]["arrival"] * 1e12


def boundary_skew(check, path, corner, limit):
    """Skew between each engine's port registers and the cluster's, on paths across its pins.

    A clock pin's arrival is the mean of its early and late arrivals, so that the 5% clock
    derates, which the hold slack already counts, do not count twice in the skew."""
    checks = read_boundary(check.need_file(path))
    arrivals = {}
    pairs = {}
    for entry in checks:
        source = clock_pin(entry.get("source_clock_path"))
        target = clock_pin(entry.get("target_clock_path"))
        if source is None or target is None:
            continue
        engines = set()
        for pin, _ in (source, target):
            match = re.match(r"(u_engine\d+)/", pin)
            if match:
                engines.add(match.group(1))
        if len(engines) != 1:
            continue
        engine = engines.pop()

        # A hold path launches on the early clock and captures on the late one, a setup path the reverse
        early, late = (source, target) if entry["path_type"] == "min" else (target, source)
        arrivals.setdefault(early[0], {})["early"] = early[1]
        arrivals.setdefault(late[0], {})["late"] = late[1]
        pairs[(source[0], target[0])] = engine
    if not pairs:
        check.stop("no register-to-register path crosses an engine pin in %s" % path)
    nominal = {pin: (values["early"] + values["late"]) / 2 for pin, values in arrivals.items()
               if "early" in values and "late" in values}

    # Each side's port registers at each engine
    sides = {}
    for (source, target), engine in pairs.items():
        for pin in (source, target):
            if pin in nominal:
                side = "engine" if pin.startswith(engine + "/") else "cluster"
                sides.setdefault((engine, side), {})[pin] = nominal[pin]
    for (engine, side), pins in sorted(sides.items()):
        values = sorted(pins.values())
        check.say("%s %s: clock arrival at %d %s port registers %.1f to %.1f ps, mean %.1f ps" % (
            corner, engine, len(values), side, values[0], values[-1], sum(values) / len(values)))

    # Largest skew on a path across each engine's pins
    worst = {}
    unpaired = 0
    for (source, target), engine in pairs.items():
        if source not in nominal or target not in nominal:
            unpaired += 1
            continue
        skew = nominal[target] - nominal[source]
        if engine not in worst or abs(skew) > abs(worst[engine][0]):
            worst[engine] = (skew, source, target)
    if unpaired:
        check.say("%s: %d boundary paths without both an early and a late clock arrival at each end" % (corner, unpaired))
    if not worst:
        check.stop("no boundary path has both arrivals at both ends in %s" % path)
    for engine, (skew, source, target) in sorted(worst.items()):
        check.say("%s %s: largest skew across the boundary %.1f ps, from %s to %s" % (corner, engine, skew, source, target))
        if abs(skew) > limit:
            check.problem("%s %s: port registers %.1f ps apart, over %.0f ps" % (corner, engine, skew, limit))
    return max(abs(skew) for skew, _, _ in worst.values())


def session_figures(check, log, label):
    """Slack and annotation figures of one timer session."""
    if "flat_timing: done" not in log:
        check.stop("%s did not finish" % label)
    figures = {}
    for side, name in (("max", "setup"), ("min", "hold")):
        slack = re.search(r"^worst slack %s (-?[\d.]+|INF|-INF)" % side, log, re.M)
        total = re.search(r"^tns %s (-?[\d.]+)" % side, log, re.M)
        if not slack or not total:
            check.stop("%s printed no %s slack" % (label, name))
        figures[name] = (float(slack.group(1).replace("INF", "inf")), float(total.group(1)))
    annotation = re.search(r"flat_timing: parasitics missing at (\d+) drivers, (\d+) of them loaded", log)
    if not annotation:
        check.stop("%s printed no parasitic annotation count" % label)
    figures["loaded_without_parasitics"] = int(annotation.group(2))
    periods = dict(re.findall(r"flat_timing: clock (\S+) period ([\d.]+)", log))
    figures["periods"] = {name: float(value) for name, value in periods.items()}
    return figures


def body(check):
    parser = argparse.ArgumentParser(description="Time the cluster flat with its engines, in both modes at SS and FF.")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--cluster-spef", required=True)
    parser.add_argument("--libs-SS", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--libs-FF", required=True, help="Liberty files of the fast corner")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), required=True,
                        help="propagated behind a built tree, ideal before it")
    parser.add_argument("--core-period", type=float, default=1250.0, help="clk_core period in func, in ps")
    parser.add_argument("--skew-limit", type=float, default=24.0,
                        help="largest skew in ps between engine and cluster port registers, at SS and FF")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="folder of cluster_MODE.sdc and engine_MODE.sdc")
    parser.add_argument("--grade", default="",
                        help="speed grade suffix of the func constraints, such as _900 for cluster_func_900.sdc")
    parser.add_argument("--out", required=True, help="build folder of this check")
    parser.add_argument("--command", required=True,
                        help="timer command that runs scripts/flat_timing.tcl, with {log} for its log")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = {"ENGINE_NETLIST": args.engine_netlist, "CLUSTER_NETLIST": args.cluster_netlist,
              "ENGINE_SPEF": args.engine_spef, "CLUSTER_SPEF": args.cluster_spef}
    for path in inputs.values():
        check.need_file(path)
    libraries = {corner: getattr(args, "libs_" + corner).split() for corner in CORNERS}
    for corner, files in libraries.items():
        if not files:
            check.stop("no Liberty files for %s" % corner)
        for path in files:
            check.need_file(path)
    check.say("cluster %s and engine %s, clocks %s" % (args.cluster_netlist, args.engine_netlist, args.clocks))

    # Time each mode at each corner in a session of its own
    grade = {"func": args.grade, "shift": ""}
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            label = "%s at %s" % (mode, corner)
            boundary = out / ("boundary_%s_%s.json" % (mode, corner)) if mode == "func" else ""
            environment = dict(inputs, LIBS=" ".join(libraries[corner]), CLOCKS=args.clocks,
                               SDC=str(Path(args.constraints) / ("cluster_%s%s.sdc" % (mode, grade[mode]))),
                               ENGINE_SDC=str(Path(args.constraints) / ("engine_%s%s.sdc" % (mode, grade[mode]))),
                               REPORT=str(out / ("paths_%s_%s.rpt" % (mode, corner))), BOUNDARY=str(boundary))
            for name in ("SDC", "ENGINE_SDC"):
                check.need_file(environment[name])
            log_path = out / ("flat_%s_%s.log" % (mode, corner))
            command = "env %s %s" % (" ".join("%s='%s'" % item for item in environment.items()),
                                      args.command.replace("{log}", str(log_path)))
            check.say("timing %s" % label)
            code, log = check.run_tool("timer", command, out / ("flat_%s_%s.out" % (mode, corner)), args.timeout)
            if code != 0:
                tail = "\n".join(log.splitlines()[-10:])
                check.stop("the timer exited with %d on %s:\n%s" % (code, label, tail))
            figures = session_figures(check, log, label)
            results[(mode, corner)] = figures
            check.say("%s: setup worst %.1f ps (TNS %.1f), hold worst %.1f ps (TNS %.1f)" % (
                label, figures["setup"][0], figures["setup"][1], figures["hold"][0], figures["hold"][1]))
            if figures["loaded_without_parasitics"]:
                check.problem("%s: %d loaded nets have no parasitics" % (label, figures["loaded_without_parasitics"]))
            if mode == "func" and abs(figures["periods"].get("clk_core", 0.0) - args.core_period) > 0.01:
                check.stop("clk_core period reads %s in func, expected %.0f ps"
                           % (figures["periods"].get("clk_core"), args.core_period))
            if args.clocks == "propagated" and mode == "func":
                results[(mode, corner)]["skew"] = boundary_skew(check, boundary, corner, args.skew_limit)

    # Judge setup at SS and hold at FF
    summary = []
    for mode in MODES:
        setup = results[(mode, "SS")]["setup"]
        hold = results[(mode, "FF")]["hold"]
        summary.append("%s setup %.1f ps at SS, hold %.1f ps at FF" % (mode, setup[0], hold[0]))
        if setup[0] < 0:
            check.problem("%s setup at SS: worst %.1f ps, TNS %.1f ps" % (mode, setup[0], setup[1]))
        if hold[0] < 0:
            check.problem("%s hold at FF: worst %.1f ps, TNS %.1f ps" % (mode, hold[0], hold[1]))
    if args.clocks == "propagated":
        summary.append("engine port register skew %.1f ps at SS and %.1f ps at FF" % (
            results[("func", "SS")]["skew"], results[("func", "FF")]["skew"]))
    else:
        check.problem("clocks are ideal, so the skew between engine and cluster port registers is not measured")
    check.finish("; ".join(summary))


if __name__ == "__main__":
    main_wrapper(Check("flat_timing"), body)
