# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] modes.tcl]
set_cut_resistance
define_process_corner -ext_model_index 0 X

# Hold kept in hand at FF in every mode. Sign-off read 1.4 to 2.4 ps less
# hold than this stage on the same wires, and flat timing at the cluster
# top takes another 4 to 6 ps from a block, against which sign-off asks 5 ps.
set hold_margin 12

proc report_limits {when} {
  puts "ECO $when:"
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

# Time every mode on the router's wires
define_modes [extract_wires 5_4_eco_before]
set before_table [mode_table]
print_table "ECO on the routed wires, every mode" $before_table
write_table $::env(REPORTS_DIR)/5_4_eco_modes_before.tsv $before_table
report_limits "on the routed wires"
set setup_misses [expr {[worst_of $before_table setup] < 0}]
set hold_misses [expr {[worst_of $before_table hold] < $hold_margin}]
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
# Hold repair sees every mode's scenes together, and keeps setup met in all
if {$hold_misses} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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

# Write the result. Its timing in every mode is taken in a session of its
# own (mode_timing.tcl), since extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
