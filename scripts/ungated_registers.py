#!/usr/bin/env python3
# Flops on the free-running clock, by register bank, with their power

import argparse
import csv
import re
import sys
from collections import defaultdict

from unit_cells import read_netlist

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
TERMINAL_PINS = {"CLK", "clk", "rclk", "wclk", "clk_core", "clk_reg"}
ENABLE_SUFFIX = re.compile(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_")


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            power[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["total_w"]) * 1e3)
    return power


def read_activity(path):
    nets = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            sys.exit("ungated_registers: FAIL: %s line %d cannot be read" % (path, number))
        nets[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return nets


def bank_of(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def unit_of(name):
    head, dot, _ = name.partition(".")
    if not dot:
        return "spares" if name.startswith("spare_") else "top"
    return re.sub(r"(\[\d+\])+$", "", head)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--label", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--period-ns", type=float, default=1.25)
    args = parser.parse_args()

    print("reading %s" % args.netlist, flush=True)
    instances = read_netlist(args.netlist)
    power = read_power(args.instances)
    activity = read_activity(args.activity)

    # Drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = net.lstrip("\\").strip()
            if pin in ("Y", "GCLK", "Q", "QN"):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_clock_buffer(name):
        cell = instances[name][0]
        return cell.startswith(("BUF", "INV", "CKINV", "HB")) and "A" in instances[name][1]

    # Terminal clock sinks below each clock net, for sharing buffer power
    memo = {}

    def terminals(net, depth=0):
        if net in memo:
            return memo[net]
        count = 0
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if pin == "A" and is_clock_buffer(name) and name.startswith(("clkbuf", "clkload")):
                out = instances[name][1].get("Y", "").lstrip("\\").strip()
                count += terminals(out, depth + 1)
            elif pin in TERMINAL_PINS or pin == "CLK":
                count += 1
        memo[net] = max(count, 1)
        return memo[net]

    # Trace each flop's clock back to a gate or the root
    results = []
    trace_memo = {}

    def trace(net):
        """Gate of a clock net (or None), and the share of clock buffer power on the way, per sink."""
        if net in trace_memo:
            return trace_memo[net]
        source = driver.get(net)
        if source is None:
            result = (None, 0.0, 0.0)
        else:
            cell = instances[source][0]
            if cell.startswith("ICG"):
                result = (source, 0.0, 0.0)
            elif is_clock_buffer(source):
                share = power.get(source, (0.0, 0.0))[1] / terminals(net)
                gate, upstream, _ = trace(instances[source][1]["A"].lstrip("\\").strip())
                result = (gate, upstream + share, share)
            else:
                result = ("driven by %s" % source, 0.0, 0.0)
        trace_memo[net] = result
        return result

    for name, (cell, pins) in instances.items():
        if not cell.startswith(FLOP_PREFIXES):
            continue
        clock = pins.get("CLK", "").lstrip("\\").strip()
        gate, tree, _ = trace(clock)
        # The leaf share is the power of the buffer that drives this flop, divided among its sinks
        source = driver.get(clock)
        leaf = power.get(source, (0.0, 0.0))[1] / terminals(clock) if source and is_clock_buffer(source) else 0.0
        internal, total = power.get(name, (0.0, 0.0))
        q = pins.get("QN") or pins.get("Q")
        rate = activity.get(name + ".QN", activity.get(name + ".Q", (0.0, 0.0)))[0]
        changes = rate * args.period_ns * 1e-9
        results.append({"name": name, "cell": cell, "gate": gate, "tree": tree, "leaf": leaf,
                        "internal": internal, "total": total, "changes": changes,
                        "enable": bool(ENABLE_SUFFIX.search(name)), "bank": bank_of(name), "unit": unit_of(name)})

    # Check that the shares add up to the clock tree's power
    shared = 0.0
    for net, members in loads.items():
        for name, pin in members:
            buffered = pin == "A" and is_clock_buffer(name) and name.startswith(("clkbuf", "clkload"))
            if not buffered and (pin in TERMINAL_PINS) and driver.get(net) and is_clock_buffer(driver[net]):
                shared += trace(net)[1]
    tree_power = sum(power.get(name, (0, 0))[1] for name in instances if name.startswith(("clkbuf", "clkload")))
    print("%s: clock tree buffers %.3f mW, shared out to sinks %.3f mW" % (args.label, tree_power, shared))

    ungated = [r for r in results if r["gate"] is None]
    gated = [r for r in results if r["gate"] is not None and not str(r["gate"]).startswith("driven")]
    other = [r for r in results if str(r["gate"]).startswith("driven")]
    print("%s: %d flops, %d behind a clock gate, %d straight on the clock tree, %d on other drivers" % (
        args.label, len(results), len(gated), len(ungated), len(other)))
    for r in other[:5]:
        print("  other driver: %s %s" % (r["name"], r["gate"]))

    def summary(rows, key):
        groups = defaultdict(list)
        for r in rows:
            groups[r[key]].append(r)
        out = []
        for group, members in groups.items():
            out.append((group, len(members), sum(m["total"] for m in members), sum(m["internal"] for m in members),
                        sum(m["leaf"] for m in members), sum(m["tree"] for m in members),
                        sum(m["changes"] for m in members) / len(members), sum(m["enable"] for m in members)))
        return sorted(out, key=lambda item: -(item[2] + item[5]))

    print()
    print("Ungated flops by unit (mW): flops, flop power, flop internal, leaf buffer share, whole tree share, flop+tree, Q changes per cycle, flops with an RTL enable")
    print("%-22s %6s %8s %8s %8s %8s %9s %7s %6s" % ("unit", "flops", "flop", "internal", "leaf", "tree", "flop+tree", "changes", "enable"))
    for group, count, total, internal, leaf, tree, changes, enable in summary(ungated, "unit"):
        print("%-22s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %7.3f %6d" % (group, count, total, internal, leaf, tree, total + tree, changes, enable))
    all_total = sum(r["total"] for r in ungated)
    all_tree = sum(r["tree"] for r in ungated)
    print("%-22s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" % ("all ungated", len(ungated), all_total,
          sum(r["internal"] for r in ungated), sum(r["leaf"] for r in ungated), all_tree, all_total + all_tree))
    print("%-22s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" % ("all gated", len(gated), sum(r["total"] for r in gated),
          sum(r["internal"] for r in gated), sum(r["leaf"] for r in gated), sum(r["tree"] for r in gated),
          sum(r["total"] + r["tree"] for r in gated)))

    print()
    print("Ungated register banks, largest first (flop + tree share over 0.02 mW)")
    print("%-52s %6s %8s %8s %8s %9s %7s %6s" % ("bank", "flops", "flop", "leaf", "tree", "flop+tree", "changes", "enable"))
    banks = summary(ungated, "bank")
    for group, count, total, internal, leaf, tree, changes, enable in banks:
        if total + tree >= 0.02:
            print("%-52s %6d %8.3f %8.3f %8.3f %9.3f %7.3f %6d" % (group, count, total, leaf, tree, total + tree, changes, enable))

    print()
    print("Gated flops by unit")
    for group, count, total, internal, leaf, tree, changes, enable in summary(gated, "unit"):
        print("%-22s %6d %8.3f  tree %8.3f  changes %.3f" % (group, count, total, tree, changes))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "bank", "unit", "flops", "flop_mw", "flop_internal_mw", "leaf_tree_mw", "tree_mw",
                             "flop_plus_tree_mw", "q_changes_per_cycle", "flops_with_rtl_enable"])
            for group, count, total, internal, leaf, tree, changes, enable in banks:
                writer.writerow([args.label, group, unit_of(group), count, "%.4f" % total, "%.4f" % internal,
                                 "%.4f" % leaf, "%.4f" % tree, "%.4f" % (total + tree), "%.4f" % changes, enable])


if __name__ == "__main__":
    main()
