#!/usr/bin/env python3
# Compare a metal-only ECO's layout with its start: cells, pins and the wiring of each net

import argparse
import re
import sys
from collections import Counter, defaultdict


def section_entries(path, name):
    """Return the entries of a DEF section by their name, each with its words joined by single spaces."""
    entries = {}
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(name + " ")
                continue
            if line.startswith("END " + name):
                break
            current.append(line)
            if line.rstrip().endswith(";"):
                words = " ".join(current).split()
                if words and words[0] == "-":
                    entries[words[1]] = " ".join(words)
                current = []
    return entries


def header_lines(path):
    """Return the DIEAREA and ROW lines, which hold the outline and the rows."""
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                break
            if line.startswith(("DIEAREA", "ROW ")):
                lines.append(" ".join(line.split()))
    return lines


def net_shapes(path):
    shapes = defaultdict(Counter)
    with open(path) as handle:
        for line in handle:
            net, layer, shape = line.rstrip("\n").split("\t")
            shapes[net][(layer, shape)] += 1
    return shapes


def layer_height(layer):
    """Place of a layer in the stack, with a cut layer between the metals it joins (V4 between M4 and M5)."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return 100
    return int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0)


def compare(label, start, final, limit=5):
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    print("metal_eco_check: %s: %d of %d differ%s" % (label, len(changed), len(start),
          (", such as " + " ".join(changed[:limit])) if changed else ""))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-shapes", required=True)
    parser.add_argument("--final-shapes", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line: KIND NAME [PINS]")
    parser.add_argument("--top-layer", default="M4", help="highest metal that the ECO may change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    faults = []

    # Outline, rows, cells and pins must be those of the start
    print("metal_eco_check: reading %s and %s" % (args.start_def, args.final_def))
    if header_lines(args.start_def) != header_lines(args.final_def):
        faults.append("the outline or the rows differ")
    components = compare("cells", section_entries(args.start_def, "COMPONENTS"), section_entries(args.final_def, "COMPONENTS"))
    if components:
        faults.append("%d cells are added, removed, moved or resized" % len(components))
    pins = compare("ports", section_entries(args.start_def, "PINS"), section_entries(args.final_def, "PINS"))
    if pins:
        faults.append("%d ports differ" % len(pins))

    # Wiring, net by net and layer by layer
    print("metal_eco_check: reading %s and %s" % (args.start_shapes, args.final_shapes))
    start = net_shapes(args.start_shapes)
    final = net_shapes(args.final_shapes)
    changed_nets = set()
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                changed_nets.add(words[1].strip("{}"))
    rerouted = compare("nets with other wiring", start, final)
    layers = Counter()
    for net in rerouted:
        difference = (start.get(net, Counter()) - final.get(net, Counter())) + (final.get(net, Counter()) - start.get(net, Counter()))
        for layer, _ in difference:
            layers[layer] += 1
    top = layer_height(args.top_layer)
    upper = sorted(layer for layer in layers if layer_height(layer) > top)
    if upper:
        faults.append("wiring above %s changed on %s" % (args.top_layer, " ".join(upper)))
    unexpected = sorted(set(rerouted) - changed_nets)
    if unexpected:
        faults.append("%d nets outside the patch changed, such as %s" % (len(unexpected), " ".join(unexpected[:5])))
    kept_shapes = sum(count for net in start.values() for (layer, _), count in net.items() if layer_height(layer) > top)

    # Report
    lines = [
        "cells_changed %d" % len(components),
        "ports_changed %d" % len(pins),
        "nets_rerouted %d" % len(rerouted),
        "layers_changed %s" % (" ".join(sorted(layers, key=layer_height)) or "none"),
        "shapes_above_%s_kept %d" % (args.top_layer, kept_shapes),
        "shapes_above_%s_changed %d" % (args.top_layer, sum(layers[layer] for layer in upper)),
    ]
    lines += ["rerouted %s %s" % (net, " ".join("%s:%d" % item for item in sorted(
        Counter(layer for layer, _ in (start.get(net, Counter()) - final.get(net, Counter())) + (final.get(net, Counter()) - start.get(net, Counter()))).items(),
        key=lambda item: layer_height(item[0])))) for net in rerouted]
    lines += ["FAIL " + fault for fault in faults]
    lines.append("metal_eco_check: " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
