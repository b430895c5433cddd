#!/usr/bin/env python3
# Hand-off views and their manifest

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

KINDS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".lib": "timing model",
    ".v": "netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".def": "placed design",
}


DIGESTS = {}


def file_digest(path):
    if path in DIGESTS:
        return DIGESTS[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        block = handle.read(1 << 20)
        while block:
            digest.update(block)
            block = handle.read(1 << 20)
    DIGESTS[path] = digest.hexdigest()
    return DIGESTS[path]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def checkout_commit():
    return git("rev-parse", "HEAD") + ("-dirty" if git("status", "--porcelain") else "")


def source_commit(path):
    """Last commit of a file in the checkout, marked dirty when the file differs from it."""
    commit = git("log", "-1", "--format=%H", "--", path)
    if not commit:
        sys.exit("handoff: FAIL: %s is not committed" % path)
    return commit + ("-dirty" if git("status", "--porcelain", "--", path) else "")


def stage_record(stamp, source, digest):
    """Stage name and commit of a built file, checked against the stage's record."""
    stamp = Path(stamp)
    if not stamp.is_file():
        sys.exit("handoff: FAIL: no stage record %s for %s" % (stamp, source))
    record = json.loads(stamp.read_text())
    stage = "/".join(stamp.parent.parts[1:] + (stamp.stem.lstrip("."),))
    for path, recorded in record["inputs"].items():
        if not Path(path).is_file() or file_digest(path) != recorded:
            sys.exit("handoff: FAIL: stage %s is out of date, %s has changed" % (stage, path))
    outputs = record.get("outputs")
    if outputs is None:
        return stage, "unrecorded"
    if outputs.get(source) != digest:
        sys.exit("handoff: FAIL: %s differs from what stage %s wrote" % (source, stage))
    return stage, record.get("commit", "unrecorded")


def mark_liberty(text, note, path):
    """Put the note in a comment above the library group and in its empty comment attribute."""
    library = re.search(r"^library\s*\(", text, re.M)
    if not library:
        sys.exit("handoff: FAIL: %s has no library group" % path)
    text = text[:library.start()] + "/* %s */\n" % note + text[library.start():]
    return re.sub(r'^(\s*comment\s*:\s*)"";', lambda match: '%s"%s";' % (match.group(1), note),
                  text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and list each with its stage and commit.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "STAMP"),
                        help="hand-off name under OUT, built file, and its stage record or - for a checked-in file")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("PATTERN", "TEXT"),
                        help="note for the names that match; Liberty files also carry it in their header")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    checkout = checkout_commit()
    rows = []

    # Copy each view, marking the Liberty files
    for name, source, stamp in args.view:
        if not Path(source).is_file():
            sys.exit("handoff: FAIL: no %s for %s" % (source, name))
        digest = file_digest(source)
        if stamp == "-":
            stage, commit = "checked in", source_commit(source)
        else:
            stage, commit = stage_record(stamp, source, digest)
        notes = [text for pattern, text in args.note if fnmatch.fnmatch(name, pattern)]
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".lib") and notes:
            text = Path(source).read_text()
            for note in notes:
                text = mark_liberty(text, note, source)
            target.write_text(text)
        else:
            shutil.copyfile(source, target)
        kind = KINDS.get(target.suffix, "other")
        rows.append([name, kind, source, stage, commit, file_digest(str(target)), " ".join(notes)])
        print("handoff: %-34s %-13s from %s" % (name, kind, stage))

    # List every file with the stage and commit that made it
    manifest = out / "manifest.csv"
    with open(manifest, "w", newline="") as handle:
        handle.write("# Hand-off views of checkout %s\n" % checkout)
        handle.write("# Every stage's inputs are as its last run found them. The stage commit is the checkout that ran it.\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "kind", "source", "stage", "stage commit", "sha256", "note"])
        writer.writerows(rows)
    unrecorded = sum(1 for row in rows if row[4] == "unrecorded")
    print("handoff: %d files and %s, checkout %s, %d from stages that kept no commit"
          % (len(rows), manifest, checkout, unrecorded))


if __name__ == "__main__":
    main()
