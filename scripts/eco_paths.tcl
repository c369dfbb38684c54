# Timing of the ECO's endpoints in every mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MODE_TIMING_ODB) 5_1_grt.sdc
source $::env(ECO_FLOW_DIR)/modes.tcl
set_cut_resistance
define_process_corner -ext_model_index 0 X
define_modes [extract_wires [file rootname $::env(MODE_TIMING_ODB)]_paths]

set endpoints {
  {spare_regport_dff_2/D}
  {u_regport.command_data[1]$_DFFE_PP_/SI}
  {u_uop_queue.ready_q$_DFF_P_/D}
  {u_regport.result[1]$_DFFE_PP_/D}
  {u_tap.data_shift[28]$_DFFE_PP_/D}
}

# Report the worst setup at SS and hold at FF of each endpoint
set out [open $::env(ECO_PATHS_REPORT) w]
puts $out "endpoint\tmode\tsetup_ss_ps\thold_ff_ps"
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts $out "$endpoint\tabsent"
    puts "ECO path: $endpoint absent"
    continue
  }
  foreach mode $::eco_modes {
    set row [list $endpoint $mode]
    foreach corner {slow fast} side {max min} {
      set paths [sta::find_timing_paths -to $pin -path_delay $side -scenes [list [[scene_of $mode $corner] name]] \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend row untimed
      } else {
        lappend row [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
      }
    }
    puts $out [join $row \t]
    puts "ECO path: [join $row {  }]"
  }
}
close $out

# Show the setup path into the ready register
report_checks -to [get_pins {u_uop_queue.ready_q$_DFF_P_/D}] -path_delay max -scenes [[scene_of func slow] name] \
  -fields {cap slew fanout} -digits 1
foreach endpoint {{spare_regport_dff_2/D} {u_regport.result[1]$_DFFE_PP_/D}} {
  if {[get_pins -quiet $endpoint] ne ""} {
    report_checks -to [get_pins $endpoint] -path_delay max -scenes [[scene_of func slow] name] -digits 1
  }
}
report_checks -to [get_pins {u_regport.command_data[1]$_DFFE_PP_/SI}] -path_delay min -scenes [[scene_of shift fast] name] \
  -digits 1
