# Keelback-CMP engine, 900 MHz grade
include = ["signoff/engine_900.limits.toml", "signoff/engine_layout.toml"]
design = "designs/engine_900.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/engine_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Engine ports are registered on both sides of the boundary; 60% of the period (667 ps of 1111) is left for the cluster's side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
