# Slow-corner model written without the routed wires, which the model check must reject

set corner SS
set design $::env(VIEW_DESIGN)
set model $::env(VIEW_MODEL)

source [file join [file dirname [info script]] .. .. scripts corner_libraries.tcl]
read_db $design
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints views.sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name vlsu_ss $model
puts "views: wrote $model without parasitics"
