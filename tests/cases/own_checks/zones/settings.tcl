# Written by tests/cases/own_checks/zone_layouts.py: the cluster settings that the spine fill report reads
set engine_master cmp_engine
set ram_master fakeram_256x128
set macro_clock_pins {fakeram_256x128 clk}
