# Worst setup paths for the path class report

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics, or estimate them from the placement for a database before routing
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Write one row for the worst path to each endpoint within reach of the limit
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 200}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack -slack_max $limit]
set handle [open $::env(PATHS) w]
puts $handle "slack\tstart\tend\tdepth\tLVT\tRVT\tSLVT\tother\tcells\tclass"

# Add the worst path through the pins of each named class, such as a macro's read data
set classes [expr {[info exists ::env(THROUGH)] ? $::env(THROUGH) : {}}]
set rows {}
foreach end $ends {
  lappend rows [list $end ""]
}
foreach {class pattern} $classes {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "Paths: no pin matches $pattern of class $class"
  }
  lappend rows [list [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0] $class]
}
foreach row $rows {
  lassign $row end class
  set points [get_property $end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set stop [get_full_name [get_property [lindex $points end] pin]]

  # Count the cells that drive a point of the path, the start register included
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    lappend cells $master
    switch -regexp -- $master {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  puts $handle [join [list [format %.1f [get_property $end slack]] $start $stop [llength $cells] \
    {*}[dict values $counts] [join $cells " "] $class] "\t"]
}
close $handle
puts "Paths: [llength $ends] endpoints within $limit ps of failing, written to $::env(PATHS)"
