# Cluster power grid

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/floorplan_queries.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
read_db $::env(RESULTS)/1_floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Run an M9 strap through the centre of every bump and one more on either side under its pad. At a
# seventh of the bump pitch the VSS straps fall half way between the VDD straps, and on the VSS bumps.
set m9_pitch [expr {$bump_pitch / 7}]
set core_left [um [[$block getCoreArea] xMin]]
set m9_offset [expr {fmod([lindex [first_bump VDD $bump_pitch] 0] - $core_left - $m9_width / 2, $m9_pitch)}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# Rails and the M5 and M6 straps of the spine, under the M7, M8 and M9 mesh over the whole die,
# whose M9 straps take the bumps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts apart, because the default arrays break the via spacing rules on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the engines' M6 pins
define_pdn_grid -name engines -macro -cells $engine_master -halo [list $macro_end_halo $macro_end_halo $macro_end_halo $macro_end_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# Drop the M5 straps onto the buffers' M4 bars
define_pdn_grid -name buffers -macro -cells $ram_master -halo [list $macro_side_halo $macro_end_halo $macro_side_halo $macro_end_halo]
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen

write_db $::env(RESULTS)/2_grid.odb
write_def $::env(RESULTS)/2_grid.def
