#!/usr/bin/env python3
# Small sign-off runs for the power reports

import argparse
import json
import shutil
from pathlib import Path

GENERATOR = "tests/cases/power_reports/power_runs.py"
PERIOD_NS = 1.25
FIXED_MW = {"fakeregfile_128x64": 3.0, "fakeram_256x128": 5.0}
RUNS = ("engine", "cluster", "cluster_off", "engine_no_column", "engine_short_row", "engine_missing_net",
        "engine_bad_line")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Instances as name, cell, and internal, switching and leakage power in mW
ENGINE_CELLS = [
    ("u_bucket.g_hash_bank[0].u_ram.u_macro", "fakeregfile_128x64", 4.0, 0.01, 0.13),
    ("u_fetch.g_cwin_bank[1].u_ram.u_macro", "fakeregfile_128x64", 4.0, 0.02, 0.13),
    ("u_bucket.u_stage_gate.u_cell", "ICGx4_ASAP7_75t_R", 0.002, 0.003, 0.0001),
    ("u_bucket.valid_bits[0][0]$_SDFFE_PPNP_", "SDFHx1_ASAP7_75t_R", 0.0012, 0.0001, 0.0001),
    ("u_fetch.fetch_cursor[3]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.0013, 0.0002, 0.0001),
    ("pk_data[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.001, 0.0001, 0.0001),
    ("spare_0_dffasr", "DFFASRHQNx1_ASAP7_75t_R", 0.001, 0.0, 0.0001),
    ("clkbuf_0_clk_core", "BUFx12f_ASAP7_75t_R", 0.01, 0.02, 0.0002),
    ("clkbuf_leaf_1__0042_", "BUFx4_ASAP7_75t_R", 0.004, 0.006, 0.0001),
    ("_0100_", "AO32x1_ASAP7_75t_R", 0.0005, 0.0004, 0.0001),
    ("rebuffer7", "BUFx2_ASAP7_75t_R", 0.0003, 0.0002, 0.0001),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
CLUSTER_CELLS = [
    ("g_pagebuf[0].u_pagebuf.g_buf[0].u_ram.u_macro", "fakeram_256x128", 2.4, 0.04, 0.13),
    ("g_pagebuf[1].u_pagebuf.g_buf[1].u_ram.u_macro", "fakeram_256x128", 2.4, 0.03, 0.13),
    ("u_stage.g_ram[2].u_ram.u_macro", "fakeram_256x128", 2.4, 0.01, 0.13),
    ("u_engine0", "cmp_engine", 0.0, 0.0, 0.0),
    ("u_engine1", "cmp_engine", 0.0, 0.0, 0.0),
    ("u_stage.g_ring[0].u_gate.u_cell", "ICGx8DC_ASAP7_75t_R", 0.003, 0.004, 0.0001),
    ("u_stage.g_ram[2].g_entry[1].data[5]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 0.0011, 0.0001, 0.0001),
    ("g_verdict.state[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 0.0012, 0.0003, 0.0001),
    ("u_regport.u_status_sync.stage1$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.0002, 0.0, 0.0001),
    ("clkbuf_leaf_3_clk_core", "BUFx4_ASAP7_75t_R", 0.005, 0.007, 0.0001),
    ("clkbuf_0_clk_reg", "BUFx2_ASAP7_75t_R", 0.0004, 0.0005, 0.0001),
    ("_0200_", "OAI22x1_ASAP7_75t_R", 0.0006, 0.0005, 0.0001),
    ("hold12", "BUFx2_ASAP7_75t_R", 0.0002, 0.0001, 0.0001),
    ("spare_3_nand2", "NAND2x1_ASAP7_75t_R", 0.0, 0.0, 0.0001),
]

# Macro enables as toggles per second and static probability
ENGINE_ENABLES = {
    "u_bucket.g_hash_bank[0].u_ram.u_macro": {"ren_in": (2e8, 0.25), "wen_in": (1e8, 0.5)},
    "u_fetch.g_cwin_bank[1].u_ram.u_macro": {"ren_in": (5e7, 0.1), "wen_in": (4e7, 0.2)},
}
CLUSTER_ENABLES = {
    "g_pagebuf[0].u_pagebuf.g_buf[0].u_ram.u_macro": {"ce_in": (1.8e8, 0.3), "we_in": (6e5, 0.1)},
    "g_pagebuf[1].u_pagebuf.g_buf[1].u_ram.u_macro": {"ce_in": (1.7e8, 0.4), "we_in": (6e5, 0.1)},
    "u_stage.g_ram[2].u_ram.u_macro": {"ce_in": (2.4e8, 0.2), "we_in": (2.1e8, 0.15)},
}
CLOCK_PINS = {"fakeregfile_128x64": ("rclk", "wclk"), "fakeram_256x128": ("clk",)}
CLOCK_RATE = 2 / (PERIOD_NS * 1e-9)

# Each macro's clock pins cost 2.0 mW (fakeregfile_128x64) and 2.4 mW (fakeram_256x128) at 1.25 ns
LIBERTY = """/* Written by %s: clock pin energy of the two macros, nothing else */
library(test_macros) {
  cell(fakeregfile_128x64) {
    pin(rclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.2"); }
        fall_power(scalar) { values ("1.3"); }
      }
    }
    pin(wclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.2"); }
        fall_power(scalar) { values ("1.3"); }
      }
    }
    pin(ren_in) {
      direction : input;
      internal_power() {
        rise_power(scalar) { values ("0.013"); }
        fall_power(scalar) { values ("0.013"); }
      }
    }
  }
  cell(fakeram_256x128) {
    pin(clk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(slew) { index_1 ("0.01, 0.2"); values ("1.4, 1.6"); }
        fall_power(slew) { index_1 ("0.01, 0.2"); values ("1.5, 1.5"); }
      }
    }
  }
}
""" % GENERATOR


def instances_text(cells):
    lines = ["\t".join(COLUMNS)]
    for name, cell, internal, switching, leakage in cells:
        powers = [value / 1000.0 for value in (internal, switching, leakage)]
        lines.append("\t".join([name, cell] + ["%.9g" % value for value in powers + [sum(powers)]]))
    return "\n".join(lines) + "\n"


def figures(top, cells, engine_mw):
    """Report figures that add up exactly as the sign-off command's do."""
    def total(select):
        return sum(internal + switching + leakage for name, cell, internal, switching, leakage in cells if select(name, cell))
    macros = total(lambda name, cell: cell.startswith("fake"))
    engines = sum(1 for _, cell, *_ in cells if cell == "cmp_engine")
    fixed = sum(FIXED_MW.get(cell, 0.0) for _, cell, *_ in cells)
    values = {
        "internal_power_mw": sum(cell[2] for cell in cells),
        "switching_power_mw": sum(cell[3] for cell in cells),
        "leakage_power_mw": sum(cell[4] for cell in cells),
        "clock_power_mw": total(lambda name, cell: cell.startswith("ICG") or name.startswith("clkbuf")),
        "sequential_power_mw": total(lambda name, cell: cell.startswith(("SDF", "DFF"))),
        "combinational_power_mw": total(lambda name, cell: not cell.startswith(("SDF", "DFF", "ICG", "fake", "cmp_"))
                                        and not name.startswith("clkbuf")),
        "macro_power_mw": macros + fixed + engines * engine_mw,
        "period_ns": PERIOD_NS,
    }
    values["power_mw"] = total(lambda name, cell: True) + fixed + engines * engine_mw
    notes = ["each cmp_engine counts with the %.1f mW of its own run" % engine_mw] if engines else []
    return {"name": top, "top": top, "figures": values, "checks": {"power": {"notes": notes}}}


def activity_text(cells, enables):
    lines = ["# Written by %s: toggles per second and static probability" % GENERATOR]

    def add(net, rate, probability):
        escaped = net.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        lines.append('set "::so::activity(%s)" {%g %g}' % (escaped, rate, probability))
    add("clk_core", CLOCK_RATE, 0.5)
    for name, cell, *_ in cells:
        if name in enables:
            for pin in CLOCK_PINS[cell]:
                add(name + "." + pin, CLOCK_RATE, 0.5)
            for pin, (rate, probability) in enables[name].items():
                add(name + "." + pin, rate, probability)
        elif "$" in name:
            add(name + ".CLK", CLOCK_RATE, 0.5)
    return "\n".join(lines) + "\n"


def write_run(folder, top, cells, engine_mw, enables):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "activity").mkdir(parents=True, exist_ok=True)
    report = figures(top, cells, engine_mw)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (folder / "power/instances.tsv").write_text(instances_text(cells))
    (folder / "activity/activity.tcl").write_text(activity_text(cells, enables))
    return report["figures"]["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Write the small sign-off runs of the power report tests.")
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    for name in RUNS:
        shutil.rmtree(folder / name, ignore_errors=True)

    # Write the two good runs
    engine_mw = write_run(folder / "engine", "cmp_engine", ENGINE_CELLS, 0.0, ENGINE_ENABLES)
    write_run(folder / "cluster", "cmp_cluster", CLUSTER_CELLS, engine_mw, CLUSTER_ENABLES)
    (folder / "macros.lib").write_text(LIBERTY)
    (folder / "limits.toml").write_text("# Written by %s: fixed power of each macro\n[power]\n%s\n" % (
        GENERATOR, "\n".join("macro_mw.%s = %.1f" % item for item in FIXED_MW.items())))

    # Raise the cluster's macro figure by 1 mW
    write_run(folder / "cluster_off", "cmp_cluster", CLUSTER_CELLS, engine_mw, CLUSTER_ENABLES)
    report = json.loads((folder / "cluster_off/report.json").read_text())
    report["figures"]["macro_power_mw"] += 1.0
    (folder / "cluster_off/report.json").write_text(json.dumps(report, indent=1) + "\n")

    # Drop the leakage column
    write_run(folder / "engine_no_column", "cmp_engine", ENGINE_CELLS, 0.0, ENGINE_ENABLES)
    lines = [line.split("\t") for line in (folder / "engine_no_column/power/instances.tsv").read_text().splitlines()]
    (folder / "engine_no_column/power/instances.tsv").write_text(
        "\n".join("\t".join(fields[:4] + fields[5:]) for fields in lines) + "\n")

    # Cut the third instance row short
    write_run(folder / "engine_short_row", "cmp_engine", ENGINE_CELLS, 0.0, ENGINE_ENABLES)
    lines = (folder / "engine_short_row/power/instances.tsv").read_text().splitlines()
    lines[3] = "\t".join(lines[3].split("\t")[:5])
    (folder / "engine_short_row/power/instances.tsv").write_text("\n".join(lines) + "\n")

    # Leave out one read enable
    write_run(folder / "engine_missing_net", "cmp_engine", ENGINE_CELLS, 0.0, ENGINE_ENABLES)
    lines = (folder / "engine_missing_net/activity/activity.tcl").read_text().splitlines()
    lines = [line for line in lines if "u_fetch.g_cwin_bank\\[1\\].u_ram.u_macro.ren_in" not in line]
    (folder / "engine_missing_net/activity/activity.tcl").write_text("\n".join(lines) + "\n")

    # Break the braces of the fourth activity line
    write_run(folder / "engine_bad_line", "cmp_engine", ENGINE_CELLS, 0.0, ENGINE_ENABLES)
    lines = (folder / "engine_bad_line/activity/activity.tcl").read_text().splitlines()
    lines[3] = lines[3].replace("{", "")
    (folder / "engine_bad_line/activity/activity.tcl").write_text("\n".join(lines) + "\n")

    written = [folder / "macros.lib", folder / "limits.toml"]
    written += [path for name in RUNS for path in sorted((folder / name).rglob("*")) if path.is_file()]
    for path in written:
        print("wrote %s" % path)


if __name__ == "__main__":
    main()
