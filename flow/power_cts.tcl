# Clock tree closing hook of the power revision

source [file join [file dirname [info script]] cts_repair.tcl]

# Give the slack left after repair to power: smaller cells and fewer buffers on paths that keep it
set recover_percent [expr {[info exists ::env(POWER_RECOVER_PERCENT)] ? $::env(POWER_RECOVER_PERCENT) : 0}]
if {$recover_percent > 0} {
  repair_timing -recover_power $recover_percent
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}

# Mean clock arrival of clk at the register and latch clock pins at one corner, each pin midway
# between its early and late arrival at the edge that opens it, as the project's clock script takes it
proc mean_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
      continue
    }
    set edge [expr {[regexp {^(SDFL|DFFL|DLL)} $master] ? "f" : "r"}]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set early ""
    set late ""
    foreach line [split $text \n] {
      if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
        continue
      }
      if {$edge eq "r"} {
        set early $rise_early
        set late $rise_late
      } else {
        set early $fall_early
        set late $fall_late
      }
    }
    if {[string is double -strict $early] && [string is double -strict $late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Size the trunk buffers so that the mean arrival meets its aim at both corners. The inferred gates
# change the depth of the tree below the trunk's end, and the trunk is common to every register, so
# its buffers move the mean and leave the paths between registers alone. Every assignment of the
# masters in POWER_TRUNK_MASTERS to the trunk's buffers is timed, and the one nearest the aim at the
# worse of the two corners is kept.
proc set_trunk_masters {trunk names} {
  foreach inst $trunk name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 912 "No cell $name for the clock trunk"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
  }
}

if {[info exists ::env(POWER_ARRIVAL_AIM_SS)]} {
  set aim(slow) $::env(POWER_ARRIVAL_AIM_SS)
  set aim(fast) $::env(POWER_ARRIVAL_AIM_FF)
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set trunk {}
  foreach name [lsort -dictionary $names] {
    lappend trunk [[ord::get_db_block] findInst $name]
  }
  if {![llength $trunk] || [llength $trunk] > 3} {
    utl::error FLW 913 "The clock trunk has [llength $trunk] buffers; the search takes one to three"
  }
  set assignments {{}}
  foreach inst $trunk {
    set longer {}
    foreach assignment $assignments {
      foreach name $::env(POWER_TRUNK_MASTERS) {
        lappend longer [concat $assignment [list $name]]
      }
    }
    set assignments $longer
  }
  set best ""
  foreach names $assignments {
    set_trunk_masters $trunk $names
    estimate_parasitics -placement
    set slow [mean_arrival slow]
    set fast [mean_arrival fast]
    set miss [expr {max(abs($slow - $aim(slow)), abs($fast - $aim(fast)))}]
    puts [format "Clock trunk: %s gives a mean arrival of %.1f ps at SS and %.1f ps at FF (aim %.1f and %.1f)" \
      [join $names " + "] $slow $fast $aim(slow) $aim(fast)]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $names $miss]
    }
  }
  set_trunk_masters $trunk [lindex $best 0]
  puts "Clock trunk: [join [lindex $best 0] { + }] kept, [format %.1f [lindex $best 1]] ps from the aim"
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
