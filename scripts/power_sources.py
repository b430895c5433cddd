#!/usr/bin/env python3
# Copy the IR run's feed points into a sign-off configuration

import argparse
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Replace the [power] sources of a sign-off configuration with an IR run's.")
    parser.add_argument("sources", help="power_sources.toml written by the level's IR run")
    parser.add_argument("config", help="sign-off configuration whose [power] table holds sources.VDD and sources.VSS")
    args = parser.parse_args()

    # Read both files and check the new points before touching the configuration
    text = Path(args.sources).read_text()
    points = tomllib.loads(text).get("sources", {})
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit("power_sources: %s lists no %s points" % (args.sources, net))
    config = Path(args.config).read_text()
    pattern = re.compile(r"(\[power\]\n)sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
    if len(pattern.findall(config)) != 1:
        sys.exit("power_sources: %s has no single [power] table of sources.VDD and sources.VSS" % args.config)

    # Splice them in and confirm that the result reads back the same
    updated = pattern.sub(lambda match: match.group(1) + text.rstrip("\n") + "\n", config)
    if tomllib.loads(updated)["power"]["sources"] != points:
        sys.exit("power_sources: the spliced configuration does not read back the IR run's points")
    Path(args.config).write_text(updated)
    print("power_sources: %s now lists %d VDD and %d VSS points from %s" % (
        args.config, len(points["VDD"]), len(points["VSS"]), args.sources))


if __name__ == "__main__":
    main()
