# Keelback-CMP cluster, 800 MHz grade
include = ["signoff/cluster.limits.toml", "signoff/cluster_layout.toml"]
design = "designs/cluster.json"
patience = 4

[files]
synth = "build/syn/cluster/cmp_cluster.v"
def = "build/pnr/cluster/final.def"
gds = "build/pnr/cluster/final.gds"

[[macro]]
name = "cmp_engine"
lef = "build/pnr/engine/cmp_engine.lef"
gds = "build/pnr/engine/final.gds"
lib = { slow = "build/pnr/engine/cmp_engine_SS.lib", typical = "build/pnr/engine/cmp_engine_TT.lib", fast = "build/pnr/engine/cmp_engine_FF.lib" }
# The levels check and the engines' power come from the engine's sign-off run of the same grade
report = "build/signoff/engine/report.json"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
