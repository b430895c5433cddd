#!/usr/bin/env python3
# Gate netlist copy with ports or cells changed

import argparse
import re
import sys

from check_common import SPARE_PREFIX


def drop_output(text, port):
    # Take the port out of the module header
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit("netlist_copy: FAIL: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("netlist_copy: FAIL: no port %s in the module header" % port)
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Keep its net as a wire, so that the cells on it stay connected
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text)
    if count != 1:
        sys.exit("netlist_copy: FAIL: %d output declarations of %s" % (count, port))
    print("netlist_copy: dropped output %s" % port)
    return text


def swap_cell(text, cell, new_cell):
    # Pass over the spare cells, whose outputs drive nothing, so that the swap changes the function
    instance = re.compile(r"^(\s*)%s(\s+(\S+)\s*\()" % re.escape(cell), re.M)
    match = next((found for found in instance.finditer(text) if not found.group(3).startswith(SPARE_PREFIX)), None)
    if not match:
        sys.exit("netlist_copy: FAIL: no instance of %s outside the spare cells" % cell)
    print("netlist_copy: %s becomes %s in instance %s" % (cell, new_cell, match.group(3)))
    return text[:match.start()] + match.group(1) + new_cell + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist, dropping output ports or swapping the cell of one instance.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="turn an output port into an internal wire")
    parser.add_argument("--swap", nargs=2, metavar=("CELL", "NEW_CELL"),
                        help="give the first instance of CELL that is not a spare the cell NEW_CELL, which must have the same pins")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.drop_output:
        text = drop_output(text, port)
    if args.swap:
        text = swap_cell(text, *args.swap)
    with open(args.copy, "w") as handle:
        handle.write(text)
    print("netlist_copy: wrote %s" % args.copy)


if __name__ == "__main__":
    main()
