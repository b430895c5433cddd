# Keelback-CMP engine: limits of the 900 MHz speed grade
kind = "block"
kit = "asap7"

# Planned engine size is 24,000 cells; this ceiling is twice that estimate
cells = 48000

[limits]
# The 3% static drop per rail is shared: 0.5% inside the engine, 2.5% at the cluster
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Core clock, functional mode: 900 MHz at SS with OCV, one eighth of DDR5-7200; every other limit is that of the 800 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Engine outline at the RTL freeze: 56% starting utilization, 1.6:1, core 99.3 um by 158.8 um (die 16,319 um2),
# with room for about 3% more cell area from changes after the freeze
[[goal]]
figure = "die_area_um2"
max = 16650
