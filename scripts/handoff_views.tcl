# Timing view and parasitics of the routed block at one corner

set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set sdc $::env(VIEW_SDC)
set spef $::env(VIEW_SPEF)
set model $::env(VIEW_MODEL)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $design
puts "views: $design at $corner, constraints $sdc"

# Extract the routed wires with the platform's rules and the cut resistances of the flow
source [file join [file dirname [info script]] .. flow modes.tcl]
set_cut_resistance
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "views: wrote $spef"

# Read the constraints against the built tree. The wires go in first, so
# that the port budgets find their reference register on them, and again
# after, since a load set after the wires is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Write the model, named by its corner
write_timing_model -library_name vlsu_[string tolower $corner] $model
puts "views: wrote $model"
