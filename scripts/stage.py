#!/usr/bin/env python3
# Run a build stage when the content of its inputs has changed

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        block = handle.read(1 << 20)
        while block:
            digest.update(block)
            block = handle.read(1 << 20)
    return digest.hexdigest()


def checkout_commit():
    """Commit of the checkout, marked dirty when a file differs from it or is not yet added."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(
        description="Run COMMAND unless the stamp records the same inputs, settings and command.",
        usage="%(prog)s STAMP [--inputs FILE..] [--outputs FILE..] [--settings WORD..] [--log FILE] -- COMMAND..")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--log")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("no command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command after --")
    stamp = Path(args.stamp)
    name = stamp.parent.name or str(stamp)

    # Hash the inputs
    missing = [path for path in args.inputs if not Path(path).is_file()]
    if missing:
        print("stage %s: FAIL: missing inputs: %s" % (name, " ".join(missing)))
        sys.exit(1)
    inputs = {path: file_digest(path) for path in sorted(set(args.inputs))}
    record = {"inputs": inputs, "settings": args.settings, "command": command}
    digest = hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()

    # Compare with the last run
    previous = {}
    if stamp.is_file():
        try:
            previous = json.loads(stamp.read_text())
        except ValueError:
            previous = {}
    absent = [path for path in args.outputs if not Path(path).exists()]
    if previous.get("digest") == digest and not absent:
        print("stage %s: up to date (%d inputs, digest %s)" % (name, len(inputs), digest[:12]))
        return
    if not previous:
        reason = "no record of an earlier run"
    elif absent:
        reason = "outputs missing: " + " ".join(absent[:3]) + (" .." if len(absent) > 3 else "")
    else:
        changed = [path for path in inputs if previous.get("inputs", {}).get(path) != inputs[path]]
        changed += [path for path in previous.get("inputs", {}) if path not in inputs]
        if previous.get("settings") != args.settings:
            changed.append("settings")
        if previous.get("command") != command:
            changed.append("command")
        reason = "changed: " + " ".join(changed[:5]) + (" .." if len(changed) > 5 else "")
    print("stage %s: running, %s" % (name, reason), flush=True)
    commit = checkout_commit()

    # Run the command, keeping a log if asked
    if stamp.exists():
        stamp.unlink()
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                sys.stdout.write(line)
                log.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        print("stage %s: FAIL: command exited with %d" % (name, status))
        sys.exit(status)
    absent = [path for path in args.outputs if not Path(path).exists()]
    if absent:
        print("stage %s: FAIL: command left no %s" % (name, " ".join(absent)))
        sys.exit(1)

    # Keep the outputs' content and the commit beside the digest, which neither enters
    record["digest"] = digest
    record["outputs"] = {path: file_digest(path) for path in args.outputs if Path(path).is_file()}
    record["commit"] = commit
    stamp.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print("stage %s: done (digest %s)" % (name, digest[:12]))


if __name__ == "__main__":
    main()
