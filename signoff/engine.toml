# Keelback-CMP engine, 800 MHz grade
include = ["signoff/engine.limits.toml", "signoff/engine_layout.toml"]
design = "designs/engine.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Engine ports are registered on both sides of the boundary; 60% of the period (750 ps) is left for the cluster's side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
