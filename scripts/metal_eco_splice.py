#!/usr/bin/env python3
# Splice the routes of an ECO's changed nets into the patched DEF

import argparse
import re
import sys


def fail(message):
    print("metal_eco_splice: FAIL: " + message)
    sys.exit(1)


def net_entries(lines):
    """Map each net of the NETS section to the span of lines of its entry."""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        entries[name] = (first, index + 1)
        index += 1
    return entries


def statements(text):
    """Split an entry into its head (name and pins) and its statements, each without the plus."""
    body = " ".join(text.split())
    if not body.endswith(";"):
        fail("entry does not end with a semicolon: " + body[:80])
    parts = re.split(r"\s\+\s", " " + body[:-1].strip() + " ")
    return parts[0].strip(), [part.strip() for part in parts[1:]]


def pins(head):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(parts):
    return [part for part in parts if part.split()[0] in ("ROUTED", "FIXED", "COVER")]


def entry_text(head, parts):
    lines = ["    " + head]
    for part in parts:
        words = re.split(r"\s(?=NEW\s)", part)
        lines.append("      + " + words[0])
        lines.extend("      " + word for word in words[1:])
    lines[-1] += " ;"
    return "".join(line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF after the netlist patch")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line: KIND NAME [PINS]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                changed.append((words[0], words[1].strip("{}")))
    print("metal_eco_splice: %d changed nets" % len(changed))

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # Build the new entries
    replacements = {}
    for kind, name in changed:
        if name not in patched_entries:
            fail("%s is not among the nets of %s" % (name, args.patched))
        if name not in routed_entries:
            fail("%s is not among the routed nets of %s" % (name, args.routed))
        first, last = patched_entries[name]
        head, parts = statements("".join(patched[first:last]))
        first, last = routed_entries[name]
        routed_head, routed_parts = statements("".join(routed[first:last]))
        new_routes = routing(routed_parts)
        if pins(routed_head) != pins(head):
            fail("%s joins other pins in the routed DEF" % name)
        parts = [part for part in parts if part not in routing(parts)] + new_routes
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry_text(head, parts))
        print("metal_eco_splice: %s %s, %d routing statements" % (kind, name, len(new_routes)))

    # Write the patched DEF with the new entries in place
    with open(args.out, "w") as handle:
        index = 0
        while index < len(patched):
            if index in replacements:
                end, text = replacements[index]
                handle.write(text)
                index = end
            else:
                handle.write(patched[index])
                index += 1
    print("metal_eco_splice: wrote %s" % args.out)


if __name__ == "__main__":
    main()
