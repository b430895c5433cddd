#!/usr/bin/env python3
# Restricted ASAP7 libraries

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_ORDER = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

RULES = {
    "below-unit-drive": "drive strength below x1",
    "nand4-nor4": "four-input NAND or NOR",
    "aoi-oai-over-six-inputs": "AOI or OAI with more than six inputs",
    "slvt-flop": "SLVT flip-flop",
    "slvt-clock-gate": "SLVT integrated clock gate",
    "slvt-buffer-inverter": "SLVT buffer or inverter, clock cells included",
}

KIT_FILE = re.compile(
    r"asap7sc7p5t_(?P<family>AO|INVBUF|OA|SEQ|SIMPLE)_(?P<vt>LVT|RVT|SLVT)_"
    r"(?P<corner>SS|TT|FF)_nldm_\d+\.lib(?:\.gz)?$")
CELL_NAME = re.compile(
    r"^(?P<stem>.*?)x(?:(?P<whole>\d+)(?:p(?P<frac>\d+))?|p(?P<fraction>\d+))"
    r"[A-Za-z]*_ASAP7_75t_(?P<suffix>L|R|SL|SRAM)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}]', re.S)
HEADER = re.compile(r"\s*(\w+)\s*\((.*)\)\s*$")
DIRECTION = re.compile(r"\bdirection\s*:\s*(\w+)")
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
CLOCK_GATE = re.compile(r"\bclock_gating_integrated_cell\s*:")


# Name and rules, shared with the cell report
def parse_name(name):
    """Vt flavour, drive strength and logic stem of a kit cell name."""
    suffix = VT_SUFFIX.search(name)
    vt = VT_BY_SUFFIX[suffix.group(1)] if suffix else "other"
    match = CELL_NAME.match(name)
    if not match:
        return vt, None, name
    if match.group("fraction"):
        drive = float("0." + match.group("fraction"))
    else:
        drive = float(match.group("whole") + "." + (match.group("frac") or "0"))
    return vt, drive, match.group("stem")


def withdrawal_rules(name, inputs, kind):
    """The rules that withdraw a Liberty cell, in the order of RULES."""
    vt, drive, stem = parse_name(name)
    rules = []
    if drive is not None and drive < 1:
        rules.append("below-unit-drive")
    if re.match(r"(NAND|NOR)\d", stem) and inputs == 4:
        rules.append("nand4-nor4")
    if re.match(r"(AOI|OAI)\d|[AO]\d[AO\d]*I$", stem) and inputs > 6:
        rules.append("aoi-oai-over-six-inputs")
    if vt == "SLVT":
        if kind == "flop":
            rules.append("slvt-flop")
        if kind == "clock-gate":
            rules.append("slvt-clock-gate")
        if kind in ("buffer", "inverter"):
            rules.append("slvt-buffer-inverter")
    return rules


# Liberty reading
def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def scan_cells(text):
    """Cells of a Liberty library with their span and direct child groups."""
    stack = []
    cells = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            line_start = text.rfind("\n", 0, match.start()) + 1
            header = HEADER.match(text, line_start, match.start())
            kind, name = (header.group(1), header.group(2).strip().strip('"')) if header else ("", "")
            stack.append({"kind": kind, "name": name, "start": line_start,
                          "open": match.end(), "children": []})
        elif token == "}":
            if not stack:
                raise ValueError("unbalanced braces at offset %d" % match.start())
            group = stack.pop()
            group["close"] = match.start()
            group["end"] = match.end()
            if len(stack) == 1 and group["kind"] == "cell":
                cells.append(group)
            elif len(stack) == 2 and stack[-1]["kind"] == "cell":
                stack[-1]["children"].append(group)
    if stack:
        raise ValueError("unclosed group %s" % stack[-1]["kind"])
    return cells


def describe(text, cell):
    """Input count and kind of one cell, from its pins and groups."""
    inputs = []
    functions = []
    kinds = set()
    for child in cell["children"]:
        kinds.add(child["kind"])
        if child["kind"] != "pin":
            continue
        body = text[child["open"]:child["close"]]
        direction = DIRECTION.search(body)
        direction = direction.group(1) if direction else ""
        if direction == "input":
            inputs.append(child["name"])
        elif direction == "output":
            function = FUNCTION.search(body)
            functions.append(function.group(1) if function else "")
    body = text[cell["open"]:cell["close"]]
    if kinds & {"ff", "ff_bank"}:
        kind = "flop"
    elif kinds & {"latch", "latch_bank"}:
        kind = "latch"
    elif CLOCK_GATE.search(body):
        kind = "clock-gate"
    elif len(inputs) == 1 and len(functions) == 1:
        function = re.sub(r"[\s()]", "", functions[0])
        if function == inputs[0]:
            kind = "buffer"
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            kind = "inverter"
        else:
            kind = "logic"
    elif not inputs and functions and all(function.strip() in ("0", "1") for function in functions):
        kind = "tie"
    else:
        kind = "logic"
    return len(inputs), kind


def write_bytes(path, data, compress):
    temporary = path.with_name(path.name + ".tmp")
    with open(temporary, "wb") as handle:
        if compress:
            with gzip.GzipFile(filename="", mode="wb", fileobj=handle, mtime=0) as packed:
                packed.write(data)
        else:
            handle.write(data)
    os.replace(temporary, path)


def restrict(job):
    """Write the restricted copy of one kit file and return what it held."""
    source, target = job
    text = read_text(source)
    cells = scan_cells(text)
    facts = []
    pieces = []
    position = 0
    for cell in cells:
        inputs, kind = describe(text, cell)
        rules = withdrawal_rules(cell["name"], inputs, kind)
        facts.append((cell["name"], inputs, kind, rules))
        if rules:
            pieces.append(text[position:cell["start"]])
            position = cell["end"]
            if text.startswith("\n", position):
                position += 1
    pieces.append(text[position:])
    removed = sum(1 for fact in facts if fact[3])
    banner = "/* Restricted copy of %s: %d of %d cells withdrawn by scripts/derive_libs.py */\n" % (
        Path(source).name, removed, len(cells))
    restricted = banner + "".join(pieces)

    # Check the copy before it is written
    kept = [cell["name"] for cell in scan_cells(restricted)]
    expected = [fact[0] for fact in facts if not fact[3]]
    if kept != expected:
        raise ValueError("%s: restricted copy holds other cells than planned" % target)

    data = restricted.encode("utf-8")
    write_bytes(Path(target), data, target.endswith(".gz"))
    return Path(target).name, Path(source).name, facts, hashlib.sha256(data).hexdigest()


# Kit files
def select_kit_files(kit):
    """One kit file for each family, Vt and corner; a link and its target count once."""
    found = {}
    for path in sorted(Path(kit).iterdir()):
        match = KIT_FILE.match(path.name)
        if match:
            key = (match.group("family"), match.group("vt"), match.group("corner"))
            found.setdefault(key, []).append(path)
    selected = {}
    for family in FAMILIES:
        for vt in VT_ORDER:
            for corner in CORNERS:
                paths = found.get((family, vt, corner))
                if not paths:
                    sys.exit("derive_libs: no kit file for %s %s %s in %s" % (family, vt, corner, kit))
                if len({path.resolve() for path in paths}) > 1:
                    sys.exit("derive_libs: several kit files for %s %s %s: %s" % (
                        family, vt, corner, " ".join(path.name for path in paths)))
                selected[(family, vt, corner)] = paths[0]
    return selected


def file_order(key):
    """Sort kit files by corner, then Vt, then family."""
    family, vt, corner = key
    return CORNERS.index(corner), VT_ORDER.index(vt), family


def physical_cells(lef_dir):
    names = set()
    for path in sorted(Path(lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef")):
        if "_SRAM_" in path.name:
            continue
        for line in path.read_text().splitlines():
            if line.startswith("MACRO "):
                names.add(line.split()[1])
    return names


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Write the restricted ASAP7 libraries.")
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "3")))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("asap7sc7p5t_*")) + list(out.glob("*.libs")):
        stale.unlink()

    # Restrict every kit file
    selected = select_kit_files(args.kit)
    jobs = []
    for family, vt, corner in sorted(selected, key=file_order):
        target = out / ("asap7sc7p5t_%s_%s_%s.lib.gz" % (family, vt, corner))
        jobs.append((str(selected[family, vt, corner]), str(target)))
    print("derive_libs: restricting %d kit files with %d jobs" % (len(jobs), args.jobs), flush=True)
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(restrict, jobs))

    # Copy the macros unchanged
    macro_files = []
    for macro in MACROS:
        source = Path(args.kit) / (macro + ".lib")
        shutil.copyfile(source, out / source.name)
        macro_files.append(out / source.name)

    # Collate the cells over corners
    catalogue = {}
    per_file = []
    for target, source, facts, digest in results:
        for name, inputs, kind, rules in facts:
            entry = (inputs, kind, tuple(rules))
            if catalogue.setdefault(name, entry) != entry:
                sys.exit("derive_libs: %s differs between corners: %s and %s" % (
                    name, catalogue[name], entry))
        removed = sum(1 for fact in facts if fact[3])
        per_file.append((target, source, len(facts), removed, digest))
    physical = sorted(physical_cells(args.lef) - set(catalogue))

    # Write the catalogue, withdrawn list and dont-use list
    with open(out / "cells.tsv", "w") as handle:
        handle.write("cell\tvt\tdrive\tinputs\tkind\trules\n")
        for name in sorted(catalogue):
            inputs, kind, rules = catalogue[name]
            vt, drive, _ = parse_name(name)
            handle.write("%s\t%s\t%s\t%d\t%s\t%s\n" % (
                name, vt, "-" if drive is None else "%g" % drive, inputs, kind, ",".join(rules) or "-"))
        for name in physical:
            vt, drive, _ = parse_name(name)
            handle.write("%s\t%s\t%s\t0\tphysical\t-\n" % (name, vt, "-" if drive is None else "%g" % drive))
    withdrawn = sorted(name for name, (_, _, rules) in catalogue.items() if rules)
    with open(out / "withdrawn.tsv", "w") as handle:
        handle.write("cell\trules\n")
        for name in withdrawn:
            handle.write("%s\t%s\n" % (name, ",".join(catalogue[name][2])))
    (out / "dont_use.txt").write_text("".join(name + "\n" for name in withdrawn))

    # List the files of each corner, macros last
    for corner in CORNERS:
        names = [target for target, _, _, _, _ in per_file if target.endswith("_%s.lib.gz" % corner)]
        paths = [os.path.abspath(out / name) for name in names]
        paths += [os.path.abspath(path) for path in macro_files]
        (out / (corner + ".libs")).write_text("".join(path + "\n" for path in paths))

    # Report what was removed
    counts = {rule: 0 for rule in RULES}
    for name in withdrawn:
        for rule in catalogue[name][2]:
            counts[rule] += 1
    lines = ["rule\tcells\tmeaning"]
    lines += ["%s\t%d\t%s" % (rule, counts[rule], RULES[rule]) for rule in RULES]
    lines.append("withdrawn\t%d\tdistinct cells, each counted once" % len(withdrawn))
    lines.append("kept\t%d\tdistinct cells" % (len(catalogue) - len(withdrawn)))
    lines.append("")
    lines.append("file\tkit file\tcells\twithdrawn\ttext sha256")
    lines += ["%s\t%s\t%d\t%d\t%s" % (target, source, total, removed, digest)
              for target, source, total, removed, digest in per_file]
    (out / "summary.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(RULES) + 3]))
    print("derive_libs: wrote %d libraries, %d macros and cells.tsv, withdrawn.tsv, dont_use.txt to %s"
          % (len(per_file), len(macro_files), out))


if __name__ == "__main__":
    main()
