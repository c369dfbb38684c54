# Placed timing in the functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns

# List the worst endpoints of each clock, then trace the worst clk paths
foreach group {clk rp_clk tck} {
  report_checks -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
