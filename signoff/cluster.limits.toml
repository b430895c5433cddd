# Keelback-CMP cluster: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the cluster's own logic, corrected at the RTL freeze from the first estimate of 12,000
# to 25,000 cells; this ceiling is twice the planned size
cells = 50000

[limits]
# The 3% static drop per rail is shared: 0.5% inside the engine, 2.5% at the cluster
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

# Core clock, functional mode: 800 MHz at SS with OCV
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Register port clock, functional mode: 100 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Input stream from the DMA across the die
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Output stream to the DMA across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register port, request and acknowledge at 100 MHz
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run: a 16-byte beat every cycle
[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 15.9

# Sustained throughput of a long stream of pages that pack to about the largest compressed size
[[goal]]
figure = "bench_near_full_bytes_per_cycle"
min = 15.9

# Sustained throughput of a long stream of stored pages
[[goal]]
figure = "bench_stored_bytes_per_cycle"
min = 15.9

# Sustained throughput of a long stream of pages whose copies clash in one decompressor window bank
[[goal]]
figure = "bench_clash_bytes_per_cycle"
min = 15.9

# Cluster die: 107,000 um2 planned with the spine's macros in four columns of three; this bound keeps the
# die under the chip's 350 um pitch for clusters
[[goal]]
figure = "die_area_um2"
max = 110000
