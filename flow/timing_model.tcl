# Timing model of a level at one corner

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
read_db $::env(RESULTS)/final.odb
read_spef $::env(RESULTS)/final.spef

# Time the built tree, with scan enable free so that the model holds the shift paths too.
# The constraints carry no driving cell, because write_timing_model would add the clock
# port's driver to every arc.
read_tree_constraints $::env(SDC)
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) \
  $::env(RESULTS)/$::env(TOP)_$::env(CORNER).lib
