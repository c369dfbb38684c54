# Timing of a routed stage in every mode, on its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MODE_TIMING_ODB) 5_1_grt.sdc
source [file join [file dirname [info script]] modes.tcl]
set_cut_resistance
define_process_corner -ext_model_index 0 X
define_modes [extract_wires [file rootname $::env(MODE_TIMING_ODB)]_modes]
set table [mode_table]
print_table "Every mode on the wires of $::env(MODE_TIMING_ODB)" $table
write_table $::env(MODE_TIMING_REPORT) $table
report_check_types -max_slew -max_capacitance -max_fanout -violators
