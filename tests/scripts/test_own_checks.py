#!/usr/bin/env python3
# Own sign-off checks on good and broken inputs

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/own_checks"


def checks(args):
    """Each case: name, command, expected exit code, lines the output must hold."""
    scan = CASES / "scan"
    four_state = CASES / "four_state"
    flat = CASES / "flat"
    layout = CASES / "layout"
    spares = CASES / "spares"
    out = Path(args.out)
    simulate_scan = args.simulate.replace("{top}", "scan_shift_tb")
    simulate_reset = args.simulate.replace("{top}", "four_state_tb")

    def scan_case(name, chains):
        return ["scan_shift.py", "--level", "engine", "--netlist", str(scan / "engine.v"),
                "--chains", str(scan / chains), "--chain-count", "4", "--out", str(out / name),
                "--simulate", simulate_scan]

    def reset_case(name, engine):
        return ["four_state.py", "--netlist", str(four_state / "cluster.sv"), str(four_state / engine),
                "--out", str(out / name), "--simulate", simulate_reset]

    def flat_case(name, engine, spef, constraints, clocks):
        return ["flat_timing.py", "--engine-netlist", str(flat / engine), "--cluster-netlist", str(flat / "cluster.v"),
                "--engine-spef", str(flat / spef), "--cluster-spef", str(flat / "cluster.spef"),
                "--libs-SS", args.libs_SS, "--libs-FF", args.libs_FF, "--clocks", clocks,
                "--constraints", str(flat / constraints), "--out", str(out / name), "--command", args.timer]

    def layout_case(level, def_file):
        return ["layout_targets.py", level, str(layout / def_file), "--lef", str(layout / "cells.lef"),
                "--settings", str(spares / ("%s_settings.tcl" % level))]

    def spare_case(level, def_file):
        return ["layout_targets.py", level, str(spares / def_file), "--lef", str(spares / "cells.lef"),
                "--settings", str(spares / ("%s_settings.tcl" % level))]

    return [
        ("scan shift, four good chains", scan_case("scan_good", "chains.txt"), 0,
         ["scan_shift: PASS: engine, 4 of 4 chains shift correctly"]),
        ("scan shift, a chain one flop longer than built", scan_case("scan_long", "chains_long.txt"), 1,
         ["chain 1: 64 of 129 bits wrong", "3 of 4 chains shift correctly"]),
        ("scan shift, inversion parity wrong", scan_case("scan_parity", "chains_parity.txt"), 1,
         ["chain 3: 130 of 130 bits wrong"]),
        ("scan shift, unreadable chain file", scan_case("scan_unreadable", "chains_unreadable.txt"), 1,
         ["FAIL: cannot run", "line 8 cannot be read"]),
        ("scan shift, missing chain file", scan_case("scan_missing", "chains_missing.txt"), 1,
         ["FAIL: cannot run: missing input"]),
        ("four state, every output reset", reset_case("reset_good", "engine.sv"), 0,
         ["four_state: 38 of 38 outputs unknown before the reset", "four_state: PASS"]),
        ("four state, pk_valid without reset", reset_case("reset_unreset", "engine_unreset.sv"), 1,
         ["4 outputs still unknown at the end: u_engine0.pk_valid", "four_state: FAIL"]),
        ("flat timing, met with propagated clocks",
         flat_case("flat_good", "engine.v", "engine.spef", "constraints", "propagated"), 0,
         ["flat_timing: PASS: func setup", "engine port register skew 0.0 ps at SS and 0.0 ps at FF"]),
        ("flat timing, setup and hold missed",
         flat_case("flat_uncertain", "engine.v", "engine.spef", "constraints_uncertain", "propagated"), 1,
         ["problem: func setup at SS: worst -", "problem: func hold at FF: worst -"]),
        ("flat timing, a net without parasitics",
         flat_case("flat_unannotated", "engine.v", "engine_no_w.spef", "constraints", "propagated"), 1,
         ["func at SS: 1 loaded nets have no parasitics"]),
        ("flat timing, engine clocked late",
         flat_case("flat_late", "engine_late_clock.v", "engine_late_clock.spef", "constraints", "propagated"), 1,
         ["FF u_engine0: port registers 74.9 ps apart, over 24 ps", "SS u_engine0: port registers 151.7 ps apart, over 24 ps"]),
        ("flat timing, ideal clocks leave the skew unmeasured",
         flat_case("flat_ideal", "engine.v", "engine.spef", "constraints", "ideal"), 1,
         ["skew between engine and cluster port registers is not measured"]),
        ("flat timing, missing parasitics file",
         flat_case("flat_missing", "engine.v", "engine_missing.spef", "constraints", "propagated"), 1,
         ["FAIL: cannot run: missing input"]),
        ("layout, engine at 76% utilization with four spare groups", spare_case("engine", "engine.def"), 0,
         ["spares: 80 cells in 4 groups, 4 of them with the full mix of 20",
          "spare INV            8 cells,     8 unused, farthest cell 20.21 um away (u_logic_157_1)",
          "layout_targets: PASS: engine engine.def, utilization 76.3%, spares 14.98%, farthest cell 20.33 um"]),
        ("layout, engine below 56%", layout_case("engine", "engine_sparse.def"), 1,
         ["engine utilization 25.0% is below 56%"]),
        ("layout, engine with a spare group taken out", spare_case("engine", "engine_group_removed.def"), 1,
         ["spare INV            6 cells,     6 unused, farthest cell 33.46 um away (u_logic_159_2), over 25 um",
          "problem: 16 of 16 functions have a cell over 25 um from their nearest unused spare"]),
        ("layout, engine with a spare XOR2 and NAND3 in use", spare_case("engine", "engine_spare_used.def"), 1,
         ["spare XOR2           4 cells,     3 unused, farthest cell 32.96 um",
          "problem: 2 of 16 functions have a cell over 25 um from their nearest unused spare: "
          "NAND3 33.18 um at u_logic_159_2, XOR2 32.96 um at u_logic_159_2"]),
        ("layout, engine without spares", spare_case("engine", "engine_no_spares.def"), 1,
         ["core utilization 76.1%", "problem: no spare cells, no instance name starts with spare_"]),
        ("layout, engines 4 um apart with four spare groups", spare_case("cluster", "cluster.def"), 0,
         ["channel between u_engine0 and u_engine2: 4.00 um", "spare DFFHQN         4 cells,     4 unused",
          "layout_targets: PASS"]),
        ("layout, engines 12 um apart", layout_case("cluster", "cluster_wide.def"), 1,
         ["channel between u_engine1 and u_engine3 is 12.00 um"]),
        ("layout, missing DEF", layout_case("cluster", "missing.def"), 1,
         ["FAIL: cannot run: missing input"]),
    ]


def main():
    parser = argparse.ArgumentParser(description="Run the own sign-off checks on their test cases.")
    parser.add_argument("--out", required=True, help="build folder of the test runs")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timer", required=True, help="timer command with {log}, running scripts/flat_timing.tcl")
    parser.add_argument("--libs-SS", required=True)
    parser.add_argument("--libs-FF", required=True)
    args = parser.parse_args()

    cases = checks(args)
    failures = 0
    for label, command, expected, lines in cases:
        print("test_own_checks: %s" % label, flush=True)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / command[0])] + command[1:],
                                capture_output=True, text=True, timeout=600)
        missing = [line for line in lines if line not in result.stdout]
        if result.returncode != expected or missing:
            failures += 1
            print("FAIL %s: exit %d (expected %d), missing %s" % (label, result.returncode, expected, missing))
            print(result.stdout + result.stderr)
        else:
            print("ok   %s: exit %d" % (label, result.returncode))
    print("test_own_checks: %d passed, %d failed" % (len(cases) - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
