# Engine, functional mode, 900 MHz grade

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan enable low so that every flop captures functional data
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
# Every engine port has a flop on both sides of the boundary. The cluster's
# half of each path carries its clock-to-output and the wire across the channel
# and the spine, so it keeps 60% of the period (667 ps of 1111). The engine keeps
# 404 ps after uncertainty, which its boundary flops beside the pins need only a
# part of, since their own path is a flop, a buffer and the pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cluster_share 667

# Reset
set_input_delay {*}$core -max $cluster_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Compress and reference streams
set_input_delay {*}$core -max $cluster_share [get_ports {cmp_data* cmp_valid cmp_last ref_data* ref_valid ref_last}]
set_input_delay {*}$core -min 0 [get_ports {cmp_data* cmp_valid cmp_last ref_data* ref_valid ref_last}]
set_output_delay {*}$core -max $cluster_share [get_ports {cmp_ready ref_ready}]
set_output_delay {*}$core -min 0 [get_ports {cmp_ready ref_ready}]

# Packed words and credits
set_output_delay {*}$core -max $cluster_share [get_ports {pk_data* pk_valid pk_last pk_bytes* pk_pass*}]
set_output_delay {*}$core -min 0 [get_ports {pk_data* pk_valid pk_last pk_bytes* pk_pass*}]
set_input_delay {*}$core -max $cluster_share [get_ports pk_credit]
set_input_delay {*}$core -min 0 [get_ports pk_credit]

# Verdicts
set_output_delay {*}$core -max $cluster_share [get_ports {vd_valid vd_match vd_expand vd_length* vd_pass* vd_flushed}]
set_output_delay {*}$core -min 0 [get_ports {vd_valid vd_match vd_expand vd_length* vd_pass* vd_flushed}]

# Pass control
set_input_delay {*}$core -max $cluster_share [get_ports {ctl_start ctl_flush ctl_inject*}]
set_input_delay {*}$core -min 0 [get_ports {ctl_start ctl_flush ctl_inject*}]

# Event pulses
set_output_delay {*}$core -max $cluster_share [get_ports {ev_lookup_drop* ev_candidate_drop*}]
set_output_delay {*}$core -min 0 [get_ports {ev_lookup_drop* ev_candidate_drop*}]

# Scan chains
set_input_delay {*}$core -max $cluster_share [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $cluster_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
