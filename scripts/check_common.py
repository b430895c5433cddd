# Shared steps of the project's own sign-off checks

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
VT_SUFFIXES = ("R", "L", "SL")

# Name prefix of every spare cell, which the scan rules skip and the layout report counts
SPARE_PREFIX = "spare_"


class CheckFailed(Exception):
    pass


class Check:
    """Progress lines and the verdict of one check."""

    def __init__(self, name):
        self.name = name
        self.problems = []

    def say(self, text):
        print("%s: %s" % (self.name, text), flush=True)

    def problem(self, text):
        self.problems.append(text)
        self.say("problem: " + text)

    def stop(self, text):
        """End the check at once because it cannot go on."""
        raise CheckFailed(text)

    def need_file(self, path, hint=""):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.stop("missing input %s%s" % (path, "; " + hint if hint else ""))
        return path

    def finish(self, summary):
        if self.problems:
            self.say("FAIL: %s; %s" % (summary, "; ".join(self.problems)))
            sys.exit(1)
        self.say("PASS: " + summary)
        sys.exit(0)

    def run_tool(self, what, command, log, timeout, cwd=None):
        """Run a tool command line from make with a time limit; its output goes to the log."""
        log = Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        self.say("running the %s (output in %s, limit %d s)" % (what, log, timeout))
        start = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout, cwd=cwd, start_new_session=True)
            except subprocess.TimeoutExpired:
                self.stop("timed out after %d s, see %s" % (timeout, log))
        self.say("finished in %.0f s with exit code %d" % (time.time() - start, result.returncode))
        return result.returncode, log.read_text(errors="replace")


def main_wrapper(check, body):
    """Run a check body and turn every way of not finishing into a FAIL."""
    try:
        body(check)
    except CheckFailed as error:
        check.say("FAIL: cannot run: %s" % error)
        sys.exit(1)
    except SystemExit:
        raise
    except Exception as error:  # noqa: BLE001
        check.say("FAIL: crashed: %s: %s" % (type(error).__name__, error))
        sys.exit(1)


def cell_models(folder):
    """Write the kit's cell models once for each Vt, since the kit ships them as RVT only."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise CheckFailed("kit cell models not found in %s" % KIT_MODELS)
    written = []
    for suffix in VT_SUFFIXES:
        text = "\n".join(path.read_text(errors="replace") for path in sources)
        if suffix != "R":
            text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text)
        path = folder / ("cells_%s.v" % suffix)
        path.write_text(text)
        written.append(path)
    return written


def read_chains(path):
    """Chains of a scan chain file: number, clock, length, inversion and flop names."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) inverted ([01])$", line)
        if match:
            current = {"chain": int(match.group(1)), "clock": match.group(2),
                       "length": int(match.group(3)), "inverted": int(match.group(4)), "flops": []}
            chains[current["chain"]] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
        else:
            raise CheckFailed("%s line %d cannot be read: %r" % (path, number, line))
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise CheckFailed("%s: chain %d lists %d flops for length %d"
                              % (path, chain["chain"], len(chain["flops"]), chain["length"]))
    if not chains:
        raise CheckFailed("%s lists no chain" % path)
    return chains


def module_ports(netlist, module):
    """Ports of a module in a structural netlist as (direction, name, width)."""
    text = Path(netlist).read_text(errors="replace")
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise CheckFailed("module %s is not in %s" % (module, netlist))
    ports = []
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = abs(int(low) - int(high)) + 1 if low else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        raise CheckFailed("module %s in %s has no ports" % (module, netlist))
    return ports
