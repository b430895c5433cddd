# Keelback-CMP cluster revision B, 900 MHz grade
include = ["signoff/cluster_900.limits.toml", "signoff/cluster_layout.toml"]
design = "designs/cluster_rev_b_900.json"
patience = 4

[files]
synth = "build/syn/cluster_rev_b/cmp_cluster.v"
def = "build/pnr/cluster_rev_b/final.def"
gds = "build/pnr/cluster_rev_b/final.gds"

# Sign-off's tools cannot read the router's database, so the release is compared through the DEF that
# the finish stage writes beside it
[frozen]
start = "build/pnr/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision B is a metal-only change of the release 1.3 cluster, which connects spare cells on M4 and the layers below it"

[[macro]]
name = "cmp_engine"
lef = "build/pnr/engine/cmp_engine.lef"
gds = "build/pnr/engine/final.gds"
lib = { slow = "build/pnr/engine/cmp_engine_SS.lib", typical = "build/pnr/engine/cmp_engine_TT.lib", fast = "build/pnr/engine/cmp_engine_FF.lib" }
# The levels check reads the engine's sign-off run of the same grade
report = "build/signoff/engine_900/report.json"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
