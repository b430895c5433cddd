#!/usr/bin/env python3
# Macro enable duty and clock gating savings

import argparse
import csv
import re
from pathlib import Path

from check_common import Check, main_wrapper
from power_breakdown import ENGINE_CELL, heading, mw, paragraph, read_instances, simple_table, unit_of

# Ports of each macro as name, clock pin, enable pin, and whether a gate on that enable would stop the clock pin
PORTS = {
    "fakeregfile": (("read", "rclk", "ren_in", True), ("write", "wclk", "wen_in", True)),
    "fakeram": (("access", "clk", "ce_in", True), ("write", "clk", "we_in", False)),
}
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def read_activity(check, path):
    """Toggles per second and static probability of every net of an activity file."""
    path = check.need_file(path)
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            # Stop at the loop that applies the values, which the power run appends
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                rate = float(match.group(2))
                probability = float(match.group(3))
            except ValueError:
                check.stop("%s line %d cannot be read: %r" % (path, number, line[:120]))
            if rate < 0 or not 0.0 <= probability <= 1.0:
                check.stop("%s line %d: toggle rate %g or probability %g out of range" % (path, number, rate, probability))
            nets[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    if not nets:
        check.stop("%s holds no activity" % path)
    return nets


def liberty_groups(text, keyword):
    """Name and body of every group of a kind at any depth of a Liberty text."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                yield match.group(1), text[match.end():match.end() + brace.start()]
                break


def clock_energy(check, paths):
    """Internal energy of one rising and one falling edge at each clock pin of the macro Liberty files."""
    energies = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", check.need_file(path).read_text(errors="replace"), flags=re.S)
        for cell, cell_body in liberty_groups(text, "cell"):
            for pin, pin_body in liberty_groups(cell_body, "pin"):
                if not re.search(r"\bclock\s*:\s*true\b", pin_body):
                    continue
                edges = []
                for kind in ("rise_power", "fall_power"):
                    bodies = " ".join(body for _, body in liberty_groups(pin_body, kind))
                    tables = " ".join(re.findall(r"\bvalues\s*\(([^)]*)\)", bodies))
                    values = [float(value) for value in NUMBER.findall(tables)]
                    if not values:
                        check.stop("%s: clock pin %s of %s has no %s table" % (path, pin, cell, kind))
                    # Take the mean where the table depends on the clock slew
                    edges.append(sum(values) / len(values))
                energies[(cell, pin)] = tuple(edges)
                check.say("%s %s: %.4g and %.4g pJ for a rising and a falling edge" % (cell, pin, edges[0], edges[1]))
    if not energies:
        check.stop("no clock pin with internal power in %s" % " ".join(paths))
    return energies


def level_ports(check, level, folder, pin_power):
    """Every enable port of every macro of a sign-off run, and the run's count of engine blocks."""
    folder = Path(folder)
    instances = read_instances(check, folder / "power/instances.tsv")
    check.say("reading %s" % (folder / "activity/activity.tcl"))
    nets = read_activity(check, folder / "activity/activity.tcl")
    macros = sorted((name, cell) for name, cell, *_ in instances if cell.startswith(tuple(PORTS)))
    engines = sum(1 for _, cell, *_ in instances if cell.startswith(ENGINE_CELL))
    if not macros:
        check.stop("%s lists no macro" % (folder / "power/instances.tsv"))
    check.say("%s: %d macros, %d engine blocks, %d nets" % (level, len(macros), engines, len(nets)))

    ports = []
    missing = []
    for name, cell in macros:
        prefix = next(prefix for prefix in PORTS if cell.startswith(prefix))
        for port, clock, enable, gated in PORTS[prefix]:
            absent = [net for net in (name + "." + clock, name + "." + enable) if net not in nets]
            if absent:
                missing += absent
                continue
            clock_rate = nets[name + "." + clock][0]
            rate, duty = nets[name + "." + enable]
            power = pin_power(cell, clock)
            ports.append({"level": level, "unit": unit_of(name), "instance": name, "cell": cell, "port": port,
                          "clock": clock, "enable": enable, "duty": duty, "rate": rate, "clock_rate": clock_rate,
                          "pin_mw": power, "saving_mw": (1.0 - duty) * power if gated else None})
    if missing:
        check.stop("%s lacks %d macro port %s: %s" % (
            folder / "activity/activity.tcl", len(missing), "net" if len(missing) == 1 else "nets",
            ", ".join(missing[:4]) + (" ..." if len(missing) > 4 else "")))
    return ports, engines


def totals(ports, key):
    """Macros, gated clock pins, their power and the saving, for each value of a key."""
    sums = {}
    for port in ports:
        entry = sums.setdefault(port[key], {"macros": set(), "pins": 0, "pin_mw": 0.0, "saving_mw": 0.0})
        entry["macros"].add(port["instance"])
        if port["saving_mw"] is not None:
            entry["pins"] += 1
            entry["pin_mw"] += port["pin_mw"]
            entry["saving_mw"] += port["saving_mw"]
    return sums


def body(check):
    parser = argparse.ArgumentParser(description="Report the duty of every macro enable and what a clock gate on it would save.")
    parser.add_argument("folder", help="sign-off run folder with activity/activity.tcl and power/instances.tsv")
    parser.add_argument("--engine-folder", help="the engine's run of the same grade, for a cluster run")
    parser.add_argument("--lib", nargs="+", help="macro Liberty files that give the clock pins' energy")
    parser.add_argument("--period-ns", type=float, help="clock period, with --lib")
    parser.add_argument("--pin-mw", type=float, help="power of one clock pin toggling every cycle, instead of --lib")
    parser.add_argument("--label", help="name of the run, by default its folder's name")
    parser.add_argument("--out", help="write the tables to this RST file")
    parser.add_argument("--csv", help="write the figures to this CSV file")
    args = parser.parse_args()

    # Price one clock pin
    energies = {}
    if args.lib:
        energies = clock_energy(check, args.lib)
    if args.pin_mw is not None:
        if args.pin_mw <= 0:
            check.stop("--pin-mw %g is not positive" % args.pin_mw)
        check.say("every clock pin at %.3f mW as given" % args.pin_mw)
    elif not energies or not args.period_ns or args.period_ns <= 0:
        check.stop("give --pin-mw, or --lib with a positive --period-ns")

    # The macro Liberty files work in pF and V, so their energies are in pJ, and pJ per ns is mW
    def pin_power(cell, pin):
        if args.pin_mw is not None:
            return args.pin_mw
        if (cell, pin) not in energies:
            check.stop("no Liberty file gives clock pin %s of %s" % (pin, cell))
        return sum(energies[(cell, pin)]) / args.period_ns

    # Read the run and, for a cluster, its engine
    label = args.label or Path(args.folder).resolve().name
    ports, engines = level_ports(check, label, args.folder, pin_power)
    engine_ports = []
    engine_label = None
    if engines:
        if not args.engine_folder:
            check.stop("%s holds %d engine blocks, give their run with --engine-folder" % (label, engines))
        engine_label = Path(args.engine_folder).resolve().name
        if engine_label == label:
            engine_label = "engine of " + label
        engine_ports, inner = level_ports(check, engine_label, args.engine_folder, pin_power)
        if inner:
            check.stop("%s holds engine blocks itself, so it is no engine run" % args.engine_folder)
    elif args.engine_folder:
        check.stop("%s holds no engine block, so --engine-folder has no use" % label)
    every = engine_ports + ports

    # Tabulate every port
    lines = heading("Macro ports of %s" % label, "=")
    source = ("%.3f mW per clock pin as given" % args.pin_mw if args.pin_mw is not None
              else "each clock pin priced from its Liberty energy per edge at %.3f ns" % args.period_ns)
    lines += paragraph("The duty is the share of cycles in which the enable is high, from the workload's activity. "
                       "A clock gate on that enable would leave the clock pin quiet in the other cycles, so it would "
                       "save (1 - duty) times the pin's power, with %s. The write enable of a single-port macro "
                       "shares its clock pin with the access, so it is listed without a saving." % source)
    lines += heading("Ports", "-")
    table = []
    for port in every:
        saving = "" if port["saving_mw"] is None else mw(port["saving_mw"])
        table.append([port["level"], port["instance"], port["port"], port["clock"], port["enable"],
                      "%.4f" % port["duty"], "%.2f" % (port["rate"] / 1e6), mw(port["pin_mw"]), saving])
    lines += simple_table(["level", "instance", "port", "clock", "enable", "duty", "Mtoggle/s", "pin mW", "saving mW"], table)

    # Sum by unit and level
    lines += heading("Units", "-")
    table = []
    for level, group in ((engine_label, engine_ports), (label, ports)):
        if level is None:
            continue
        for unit, entry in sorted(totals(group, "unit").items()):
            table.append([level, unit, len(entry["macros"]), entry["pins"], mw(entry["pin_mw"]), mw(entry["saving_mw"])])
    lines += simple_table(["level", "unit", "macros", "clock pins", "pin mW", "saving mW"], table)

    lines += heading("Levels", "-")
    level_sums = totals(every, "level")
    table = []
    for level, entry in level_sums.items():
        share = 100.0 * entry["saving_mw"] / entry["pin_mw"] if entry["pin_mw"] else 0.0
        table.append([level if level != engine_label else "%s, one engine" % level, len(entry["macros"]),
                      entry["pins"], mw(entry["pin_mw"]), mw(entry["saving_mw"]), "%.1f%%" % share])
    if engines:
        inner = level_sums[engine_label]
        own = level_sums[label]
        pins = engines * inner["pin_mw"] + own["pin_mw"]
        saving = engines * inner["saving_mw"] + own["saving_mw"]
        table.append(["%s, %d engines and own" % (label, engines), engines * len(inner["macros"]) + len(own["macros"]),
                      engines * inner["pins"] + own["pins"], mw(pins), mw(saving), "%.1f%%" % (100.0 * saving / pins)])
        level_sums["total"] = {"macros": set(), "pins": engines * inner["pins"] + own["pins"], "pin_mw": pins, "saving_mw": saving}
    lines += simple_table(["level", "macros", "clock pins", "pin mW", "saving mW", "share"], table)

    # Compare the priced pins with what the activity charges
    if energies:
        for level in totals(every, "level"):
            gated = [port for port in every if port["level"] == level and port["saving_mw"] is not None]
            low = min(port["clock_rate"] for port in gated)
            high = max(port["clock_rate"] for port in gated)
            charged = sum(sum(energies[(port["cell"], port["clock"])]) / 2 * port["clock_rate"] * 1e-9 for port in gated)
            rates = "%.6g" % low if low == high else "%.6g to %.6g" % (low, high)
            lines += paragraph("In %s the clock pins toggle %s times per second, so the power run charges them "
                               "%s mW in all, against %s mW priced here." % (
                                   level, rates, mw(charged), mw(sum(port["pin_mw"] for port in gated))))
    print("\n".join(lines), flush=True)

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines))
        check.say("wrote %s" % args.out)
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "level", "unit", "instance", "cell", "port", "clock_pin", "enable_pin", "duty",
                             "enable_toggles_per_s", "clock_toggles_per_s", "pin_mw", "saving_mw"])
            for port in every:
                writer.writerow(["port", port["level"], port["unit"], port["instance"], port["cell"], port["port"],
                                 port["clock"], port["enable"], "%.6f" % port["duty"], "%.6g" % port["rate"],
                                 "%.6g" % port["clock_rate"], "%.4f" % port["pin_mw"],
                                 "" if port["saving_mw"] is None else "%.4f" % port["saving_mw"]])
            for level, group in ((engine_label, engine_ports), (label, ports)):
                for unit, entry in sorted(totals(group, "unit").items()) if level else []:
                    writer.writerow(["unit", level, unit, "", "", "", "", "", "", "", "", "%.4f" % entry["pin_mw"],
                                     "%.4f" % entry["saving_mw"]])
            for level, entry in level_sums.items():
                writer.writerow(["level", level, "", "", "", "", "", "", "", "", "", "%.4f" % entry["pin_mw"],
                                 "%.4f" % entry["saving_mw"]])
        check.say("wrote %s" % args.csv)

    final = level_sums["total" if engines else label]
    check.finish("%s, %d macro ports, clock gates on the enables would save %.3f of %.3f mW" % (
        label, len(every), final["saving_mw"], final["pin_mw"]))


if __name__ == "__main__":
    main_wrapper(Check("port_duty"), body)
