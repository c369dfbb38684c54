# Pin placement

# Put clock and reset at the southwest corner, where the cluster spine ends
place_pin -pin_name clk -layer M5 -location {6.0 0.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location {7.0 0.0} -force_to_die_boundary

# Give each interface its edge
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west [port_names {uop_* wb_* st_*}]
set east [port_names {rf_* ev_*}]
set south [port_names {rp_* tck tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}]
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south"

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
