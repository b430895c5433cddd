# Synthesis of the engine and the cluster

lassign $argv level out library_list constraints
set parameters [lrange $argv 4 end]
set top [dict get {engine cmp_engine cluster cmp_cluster} $level]
set resets [dict get {engine rst_n cluster {rst_core_n rst_reg_n}} $level]
file mkdir $out
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 1}]

# Read LVT, RVT and SLVT, then the macros, whose nanoseconds must not set the units
set handle [open $library_list]
set libraries [split [string trim [read $handle]] "\n"]
close $handle
foreach library $libraries {
  read_liberty $library
}

# Read the wires of the process for the layout estimate
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_L_1x_*.lef $lef_dir/asap7sc7p5t_28_R_1x_*.lef $lef_dir/asap7sc7p5t_28_SL_1x_*.lef]
read_lef [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_128x64.lef]

# Map only to flops that have a scan twin
# DFFHQx4 and DFFLQx4 have Q where SDFH and SDFL have QN, and no scan flop has an
# asynchronous set or reset. Scan flops themselves come in at the scan swap.
set_dont_use [get_lib_cells {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */SDFH* */SDFL*}]

# Keep registers by name and polarity
# The register check of sign-off follows the RTL's registers, so none may be
# merged, dropped as constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the macro models under rtl/macros are for simulation only
set_reset_inputs $resets
set sources [lsort [glob rtl/common/*.sv rtl/engine/*.sv]]
if {$level eq "cluster"} {
  lappend sources {*}[lsort [glob rtl/cluster/*.sv]]
  read_rtl -blackbox cmp_engine
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources

# Keep the instantiated clock gates, also those that are always enabled
link_design
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: $top with [llength $clock_gates] instantiated clock gates"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/timing.txt
report_results
