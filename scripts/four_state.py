#!/usr/bin/env python3
# Four-state reset simulation of the cluster

import argparse
import re
from pathlib import Path

from check_common import ROOT, Check, cell_models, main_wrapper

BENCH = ROOT / "scripts/four_state_tb.sv"
MACRO_MODELS = [ROOT / "rtl/macros/fakeram_256x128.sv", ROOT / "rtl/macros/fakeregfile_128x64.sv"]
CLOCK_GATE_MODELS = [ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv", ROOT / "tests/models/ICGx5_ASAP7_75t_L.sv"]
OUTPUT_COUNT = 6 + 4 * 8
COUNTERS = 10


def rtl_files():
    files = []
    for folder in ("rtl/common", "rtl/engine", "rtl/cluster"):
        found = sorted((ROOT / folder).glob("*.sv"))
        if not found:
            raise FileNotFoundError("no RTL in %s" % folder)
        files += found
    return files + MACRO_MODELS + CLOCK_GATE_MODELS


def body(check):
    parser = argparse.ArgumentParser(description="Reset the cluster from an unknown state and read its control outputs.")
    parser.add_argument("--netlist", nargs=2, metavar=("CLUSTER", "ENGINE"),
                        help="simulate these gate netlists instead of the RTL")
    parser.add_argument("--out", required=True, help="build folder of this check")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that compiles the file list {files} with top four_state_tb")
    parser.add_argument("--core-reset-ns", type=float, default=41.25,
                        help="core reset length that the bench must report, in ns")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List the design files
    if args.netlist:
        netlists = [check.need_file(path) for path in args.netlist]
        files = cell_models(out / "models") + MACRO_MODELS + netlists
        check.say("gate netlists %s" % " and ".join(str(path) for path in netlists))
    else:
        files = rtl_files()
        check.say("RTL, %d files" % len(files))
    for path in files + [BENCH]:
        check.need_file(path)
    (out / "files.f").write_text("\n".join(str(path) for path in files + [BENCH]) + "\n")

    # Simulate
    command = args.simulate.replace("{files}", str(out / "files.f"))
    code, log = check.run_tool("simulator", command, out / "four_state.log", args.timeout)
    if code != 0:
        tail = "\n".join(log.splitlines()[-15:])
        check.stop("the simulator exited with %d:\n%s" % (code, tail))
    if "four_state_tb: done" not in log:
        check.stop("the bench did not finish, see %s" % (out / "four_state.log"))

    # Judge from the bench's own lines
    held = re.search(r"four_state_tb: core reset held ([\d.]+) ns, register reset ([\d.]+) ns", log)
    if not held:
        check.stop("the bench did not report its reset lengths")
    if abs(float(held.group(1)) - args.core_reset_ns) > 0.01:
        check.stop("the bench held the core reset %s ns, expected %.2f ns" % (held.group(1), args.core_reset_ns))
    check.say("core reset held %s ns, register reset %s ns" % held.groups())
    for line in re.findall(r"four_state_tb: (.* at core cycle \d+ after reset)", log):
        check.say(line)
    known = dict(re.findall(r"four_state_tb: output (\S+) known from cycle (-?\d+)", log))
    if len(known) != OUTPUT_COUNT:
        check.stop("the bench reported %d outputs, expected %d" % (len(known), OUTPUT_COUNT))
    summary = re.search(r"four_state_tb: judged (\d+) samples of (\d+) outputs, (\d+) unknown", log)
    if not summary:
        check.stop("the bench printed no summary")
    samples, outputs, unknown = (int(value) for value in summary.groups())
    start = re.search(r"four_state_tb: (\d+) outputs unknown at the start", log)
    if not start or int(start.group(1)) == 0:
        check.stop("no output was unknown before the reset, so the start state was not unknown")
    check.say("%s of %d outputs unknown before the reset" % (start.group(1), outputs))
    if samples == 0:
        check.problem("no sample was judged")
    never = sorted(name for name, cycle in known.items() if int(cycle) < 0)
    if never:
        check.problem("%d outputs still unknown at the end: %s" % (len(never), ", ".join(never)))
    if unknown:
        check.problem("%d of %d samples after reset were unknown" % (unknown, samples))
    if never:
        check.say("outputs known before the end: %d of %d" % (outputs - len(never), outputs))
    else:
        latest = max((int(cycle), name) for name, cycle in known.items())
        check.say("every output known from core cycle %d after the reset (last: %s)" % latest)
    counters = re.findall(r"four_state_tb: counter (0x[0-9a-f]+) reads (\S+) after reset", log)
    if len(counters) != COUNTERS:
        check.stop("the bench read %d counters, expected %d" % (len(counters), COUNTERS))
    wrong = ["%s reads %s" % (address, value) for address, value in counters if value != "00000000"]
    if wrong:
        check.problem("%d counters are not zero after reset: %s" % (len(wrong), ", ".join(wrong)))
    else:
        check.say("every counter reads zero after reset")
    design = "netlist %s" % args.netlist[0] if args.netlist else "RTL"
    check.finish("%s, %d control outputs, %d samples after both resets at their minimum lengths (core %s ns)" % (
        design, outputs, samples, held.group(1)))


if __name__ == "__main__":
    main_wrapper(Check("four_state"), body)
