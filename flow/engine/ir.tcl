# Engine static IR drop

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/engine/settings.tcl
read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Charge each register file with macro_power_mw in place of its Liberty power
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
    incr macro_count
  }
}
report_power

# Record the block's power for the cluster's grid, with the register files at macro_power_mw
set power [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
set block_mw [expr {$logic_mw + $macro_count * $macro_power_mw}]
puts [format "IR: logic %.1f mW, block %.1f mW" $logic_mw $block_mw]
set record [open $::env(RESULTS)/power_mw.txt w]
puts $record [format "%.2f" $block_mw]
close $record

# Feed the grid over its M6 pins, as the cluster's M7 straps will
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -error_file $::env(RESULTS)/ir_$net.rpt
}
