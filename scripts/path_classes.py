#!/usr/bin/env python3
"""Path class report"""

import argparse
import csv
import re
import sys

# Classes by level, first match wins, each with start and end patterns
CLASSES = {
    "engine": [
        ("macro clock gate enable", r"", r"u_ram\.u_(read|write)_gate\.u_cell/ENA"),
        ("register clock gate enable", r"", r"/ENA$"),
        ("decompressor parser", r"^u_decomp\.u_queue\.", r"^u_decomp\.(u_literals\.|u_queue\.|parse_|slot_|u_slot_gate)"),
        ("decompressor word queue", r"^u_decomp\.u_words\.", r""),
        ("decompressor word queue", r"", r"^u_decomp\.u_words\."),
        ("decompressor address and slot", r"^u_decomp\.", r"^u_decomp\."),
        ("candidate from the window macros", r"^u_fetch\.g_cwin_bank", r""),
        ("packer", r"", r"^u_packer\."),
        ("fetch address", r"", r"g_cwin_bank.*raddr"),
        ("select", r"^u_(select|fetch|compare)\.", r"^u_(select|compare)\."),
        ("bucket and fetch", r"^u_(bucket|fetch|hash|intake)\.", r"^u_(bucket|fetch|hash|intake)\."),
    ],
    "cluster": [
        ("macro clock gate enable", r"", r"u_ram\.u_gate\.u_cell/ENA"),
        ("register clock gate enable", r"", r"/ENA$"),
        ("AXI input", r"^s_axis_|^m_axis_tready", r""),
        ("AXI output", r"", r"^m_axis_|^s_axis_tready"),
        ("engine boundary", r"^u_engine\d", r""),
        ("engine boundary", r"", r"^u_engine\d"),
        ("page buffers", r"g_pagebuf", r""),
        ("page buffers", r"", r"g_pagebuf"),
        ("verdict queues and staging rings", r"^g_verdict", r""),
        ("emitter", r"^u_(emit|stage)", r"^u_(emit|stage)|^g_verdict"),
        ("spine", r"^u_distrib", r""),
        ("spine", r"", r"^u_distrib"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="rows written by flow/path_paths.tcl")
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the rows and stop on one that does not parse
    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"path_classes: FAIL: {args.paths} holds no path")
    for row in rows:
        try:
            row["slack"] = float(row["slack"])
            for key in ("depth", "LVT", "RVT", "SLVT", "other"):
                row[key] = int(row[key])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"path_classes: FAIL: unparsed row {row}")

    # Put each endpoint into the first class whose patterns match
    classes = {}
    for row in rows:
        name = row.get("class") or "other"
        for label, start, end in CLASSES[args.level] if not row.get("class") else []:
            if re.search(start, row["start"]) and re.search(end, row["end"]):
                name = label
                break
        classes.setdefault(name, []).append(row)

    # Print each class's worst path and its endpoints below zero
    endpoints = sum(1 for r in rows if not r.get("class"))
    print(f"path_classes: {args.title or args.paths}, {endpoints} endpoints read")
    print(f"{'class':34} {'worst ps':>9} {'< 0':>5} {'depth':>5} {'LVT':>4} {'RVT':>4} {'SLVT':>4}  worst path")
    failing = sum(1 for r in rows if r["slack"] < 0 and not r.get("class"))
    for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        through = all(r.get("class") for r in members)
        below = "-" if through else str(sum(1 for r in members if r["slack"] < 0))
        print(f"{name:34} {worst['slack']:9.1f} {below:>5} {worst['depth']:5d} {worst['LVT']:4d} {worst['RVT']:4d} "
              f"{worst['SLVT']:4d}  {worst['start']} -> {worst['end']}")
    print(f"path_classes: {failing} endpoints below zero")


if __name__ == "__main__":
    main()
