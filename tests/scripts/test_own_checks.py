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
    zones = CASES / "zones"
    power = ROOT / "tests/cases/power_reports"
    out = Path(args.out)
    simulate_scan = args.simulate.replace("{top}", "scan_shift_tb")
    simulate_reset = args.simulate.replace("{top}", "four_state_tb")

    def scan_case(name, chains):
        return ["scan_shift.py", "--level", "engine", "--netlist", str(scan / "engine.v"),
                "--chains", str(scan / chains), "--chain-count", "4", "--out", str(out / name),
                "--simulate", simulate_scan]

    def reset_case(name, engine, cluster="cluster.sv"):
        return ["four_state.py", "--netlist", str(four_state / cluster), str(four_state / engine),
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

    def zone_case(def_file, *options):
        return ["zone_fill.py", str(zones / def_file), "--lef", str(zones / "cells.lef"),
                "--settings", str(zones / "settings.tcl")] + list(options)

    def breakdown_case(*runs):
        return ["power_breakdown.py", "--limits", str(power / "limits.toml")] + [
            option for run in runs for option in ("--run", "%s=%s" % (run, power / run))]

    def duty_case(run, *options):
        return ["port_duty.py", str(power / run)] + list(options)
    priced = ["--lib", str(power / "macros.lib"), "--period-ns", "1.25"]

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
         ["four_state: 38 of 38 outputs unknown before the reset", "every counter reads zero after reset",
          "four_state: PASS"]),
        ("four state, pk_valid without reset", reset_case("reset_unreset", "engine_unreset.sv"), 1,
         ["4 outputs still unknown at the end: u_engine0.pk_valid", "four_state: FAIL"]),
        ("four state, a counter without reset", reset_case("reset_counter", "engine.sv", "cluster_counter.sv"), 1,
         ["10 counters are not zero after reset: 0x20 reads xxxxxxxx", "four_state: FAIL"]),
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
        ("zone fill, two macro columns a side", zone_case("zones.def", "--csv", str(out / "zones" / "zones.csv")), 0,
         ["zone_fill: 8 macros in 4 columns over y 10.800-43.200 um, 12 zones",
          "zone_fill: units: 646 by name, 44 by their loads, 2 by their drivers, 1 on clock nets, "
          "1 reaching only ports, 1 ties broken by the nearest named cell",
          "centre column            43.200-64.800     10.800-43.200         699.84      59.41      0.00    8.5%",
          "east column 2 gap 2      64.800-70.200     35.100-43.200          43.74       0.15      0.00    0.3%",
          "spine                    21.600-86.400     0.000-54.000         3032.64      86.78     11.66    2.9%",
          "  u_gamma                      201      58.39    8.3%",
          "  u_stage.g_ram[1]               2       0.15    0.3%",
          "  west column 1    g_pagebuf[2].u_pagebuf.g_buf[1].u_ram.u_macro    10.800-21.600         83",
          "  east column 2    u_stage.g_ram[1].u_ram.u_macro                   24.300-35.100          1",
          "zone_fill: PASS: zones.def, spine row utilization 2.9% (die 2.9%), fullest zone centre column at 8.5%"]),
        ("zone fill, east band 1 over 80%", zone_case("zones_crowded.def"), 1,
         ["east band 1              70.200-75.600     10.800-43.200         174.96     151.63      0.00   86.7%",
          "zone_fill: problem: east band 1 is 86.7% full, over 80.0%"]),
        ("zone fill, a gate not placed", zone_case("zones_unplaced.def"), 1,
         ["zone_fill: FAIL: cannot run: 1 component is not placed, such as _40_"]),
        ("zone fill, no spine macros", zone_case("zones_no_macros.def"), 1,
         ["zone_fill: FAIL: cannot run: no fakeram_256x128 macro in the layout"]),
        ("power breakdown, engine and cluster reconciled",
         breakdown_case("engine", "cluster") + ["--out", str(out / "power/breakdown.rst"), "--csv", str(out / "power/breakdown.csv")], 0,
         ["u_bucket      3   4.140        0.005  0.001       0.000  0.000  4.146",
          "engine blocks, 2 x 14.342 mW (run engine)  28.685",
          "macro rows + fixed + engines = macro                51.355     51.355       0.000  reconciled",
          "power_breakdown: PASS: sums of engine (14.342 mW), cluster (51.380 mW) against their reports"]),
        ("power breakdown, engine power from the cluster report's note", breakdown_case("cluster"), 0,
         ["engine blocks, 2 x 14.300 mW (the power check's note)  28.600", "51.270     51.355      -0.085  reconciled"]),
        ("power breakdown, macro figure 1 mW over its parts", breakdown_case("engine", "cluster_off"), 1,
         ["power_breakdown: problem: cluster_off: macro rows + fixed + engines = macro is off by -1.000 mW"]),
        ("power breakdown, leakage column missing", breakdown_case("engine_no_column"), 1,
         ["power_breakdown: FAIL: cannot run:", "instances.tsv has no column leakage_w"]),
        ("power breakdown, instance row cut short", breakdown_case("engine_short_row"), 1,
         ["power_breakdown: FAIL: cannot run:", "instances.tsv line 4 cannot be read (5 fields)"]),
        ("port duty, engine priced from the macro Liberty", duty_case("engine", *priced), 0,
         ["engine  u_fetch.g_cwin_bank[1].u_ram.u_macro   read   rclk   ren_in  0.1000      50.00   2.000      1.800",
          "port_duty: PASS: engine, 4 macro ports, clock gates on the enables would save 5.900 of 8.000 mW"]),
        ("port duty, cluster with two engines",
         duty_case("cluster", "--engine-folder", str(power / "engine"), *priced,
                   "--out", str(out / "power/duty.rst"), "--csv", str(out / "power/duty.csv")), 0,
         ["cluster  u_stage.g_ram[2].u_ram.u_macro                 access  clk    ce_in   0.2000     240.00   2.400      1.920",
          "cluster, 2 engines and own       7          11  23.200     16.840  72.6%",
          "port_duty: PASS: cluster, 10 macro ports, clock gates on the enables would save 16.840 of 23.200 mW"]),
        ("port duty, pin power given", duty_case("engine", "--pin-mw", "2.152"), 0,
         ["port_duty: PASS: engine, 4 macro ports, clock gates on the enables would save 6.348 of 8.608 mW"]),
        ("port duty, read enable missing from the activity", duty_case("engine_missing_net", *priced), 1,
         ["port_duty: FAIL: cannot run:", "lacks 1 macro port net: u_fetch.g_cwin_bank[1].u_ram.u_macro.ren_in"]),
        ("port duty, activity line without braces", duty_case("engine_bad_line", *priced), 1,
         ["port_duty: FAIL: cannot run:", "activity.tcl line 4 cannot be read"]),
        ("port duty, leakage column missing", duty_case("engine_no_column", *priced), 1,
         ["port_duty: FAIL: cannot run:", "instances.tsv has no column leakage_w"]),
        ("port duty, cluster without its engine run", duty_case("cluster", *priced), 1,
         ["port_duty: FAIL: cannot run: cluster holds 2 engine blocks, give their run with --engine-folder"]),
    ]


def main():
    parser = argparse.ArgumentParser(description="Run the own sign-off checks on their test cases.")
    parser.add_argument("--out", required=True, help="build folder of the test runs")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timer", required=True, help="timer command with {log}, running scripts/flat_timing.tcl")
    parser.add_argument("--libs-SS", required=True)
    parser.add_argument("--libs-FF", required=True)
    parser.add_argument("--only", help="run only the cases whose label contains this text")
    args = parser.parse_args()

    cases = [case for case in checks(args) if not args.only or args.only in case[0]]
    if not cases:
        print("test_own_checks: FAIL: no case matches %r" % args.only)
        sys.exit(1)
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
