# Timing of the routed design in every mode at once, on extracted wires
#
# Each of the five modes reads its own SDC and is timed at the slow corner
# (setup) and the fast one (hold), so that repair sees the paths that exist
# only in a test mode: the rp_clk and tck registers on clk, the lockup hops
# and the chain ends. The flow's merged constraints hide these, since their
# test clock muxes select the functional clocks.

set ::eco_modes {func mbist tap shift capture}
set ::eco_constraints [file dirname $::env(FLOW_SDC_FILE)]

# The technology LEF gives the cuts no resistance; the platform's wire
# values do (setRC.tcl, in kOhm). Extraction reads the layers' own values,
# so set them there. V9 carries only the supply grid and takes V8's value.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} ohms {17.2 17.2 17.2 11.8 11.8 8.2 8.2 6.3 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Extract the routed wires into NAME.spef
proc extract_wires {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  return $spef
}

# Read every mode's SDC against the built tree. The first mode takes over
# the session's default mode with its two corners, slow and fast; the others
# get a scene for each corner, with the same wires.
proc define_modes {spef} {
  set ::clock_tree_built 1
  foreach mode $::eco_modes {
    read_sdc -mode $mode [file join $::eco_constraints $mode.sdc]
    set_propagated_clock [all_clocks]
  }
  read_spef -name routed $spef
  foreach mode [lrange $::eco_modes 1 end] {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef routed
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc scene_of {mode corner} {
  if {$mode eq [lindex $::eco_modes 0]} {
    return [sta::find_scene $corner]
  }
  return [sta::find_scene ${mode}_$corner]
}

# Worst slack of a scene in ps, with the path's end. A latch that borrows
# shows a setup slack of 0 by definition; such ends are passed over, since
# the time they borrow is checked at the register after them.
proc worst_end {scene side} {
  set name [$scene name]
  foreach path [sta::find_timing_paths -path_delay $side -scenes [list $name] -group_path_count 50 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path pin]
    set end [get_full_name $pin]
    if {$side eq "max" && ![sta::Pin_is_top_level_port $pin]} {
      set cell [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[string match DLL* [$cell getName]] || [string match DHL* [$cell getName]]} {
        continue
      }
    }
    return [list [format %.1f [expr {1e12 * [$path slack]}]] $end]
  }
  return [list none none]
}

# Worst setup at the slow corner and worst hold at the fast corner of each
# mode, as a dict mode -> {setup setup_end hold hold_end}
proc mode_table {} {
  set table {}
  foreach mode $::eco_modes {
    lassign [worst_end [scene_of $mode slow] max] setup setup_end
    lassign [worst_end [scene_of $mode fast] min] hold hold_end
    dict set table $mode [list $setup $setup_end $hold $hold_end]
  }
  return $table
}

proc print_table {title table} {
  puts "$title:"
  puts [format "  %-8s %10s %10s  %s" mode "setup SS" "hold FF" "worst hold end"]
  dict for {mode row} $table {
    lassign $row setup setup_end hold hold_end
    puts [format "  %-8s %10s %10s  %s" $mode $setup $hold $hold_end]
  }
}

proc write_table {file table} {
  set out [open $file w]
  puts $out "mode\tsetup_ss_ps\tsetup_end\thold_ff_ps\thold_end"
  dict for {mode row} $table {
    puts $out "$mode\t[join $row \t]"
  }
  close $out
}

proc worst_of {table column} {
  set index [lsearch -exact {setup setup_end hold hold_end} $column]
  return [tcl::mathfunc::min {*}[lmap {mode row} $table { lindex $row $index }]]
}
