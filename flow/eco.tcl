# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {when} {
  puts "ECO $when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Record every net's pins and their places, to find the nets that the
# repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Time on the router's wires
extract 5_4_eco_before
report_state "on the routed wires"
set setup_misses [expr {[worst_slack -max] < 0}]
set hold_misses [expr {[worst_slack -min] < 0}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
# Extraction drops the router's patches, so an unchanged design is passed
# on as the file it was read from
if {!$setup_misses && !$hold_misses && !$limit_misses} {
  puts "ECO: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Repair the last misses with the fillers taken out, then legalize
set before [net_signatures]
remove_fillers
global_route -start_incremental
if {$limit_misses} {
  repair_design
}
if {$setup_misses} {
  repair_timing -setup -setup_margin 0
}
if {$hold_misses} {
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement -verbose

# Route again every net whose pins changed or moved
set touched 0
set after [net_signatures]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the result before the extraction for the last report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract 5_4_eco_after
report_state "after the ECO"
