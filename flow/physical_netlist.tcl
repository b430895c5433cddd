# Netlist with physical cells

read_db $::env(DATABASE)

# Keep taps, fillers and decaps with the supply pins of every cell
write_verilog -include_pwr_gnd $::env(NETLIST)
