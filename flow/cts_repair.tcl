# Clock branches, chain branches and repair after the tree

set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Collect the register and latch clock pins below a clock net. With free
# set, the walk stops at clock gates and muxes, which head branches of
# their own.
proc sinks_below {net {free 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL" && (!$free || [is_buffer $inst])} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $sinks
}

# Collect the clock gates and muxes below a clock net, through buffers
proc heads_below {net} {
  set heads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] || [$master isBlock] || [output_net $inst] eq "NULL"} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend heads $iterm
      }
    }
  }
  return $heads
}

# Clock arrivals of the rising-edge sinks on clk, at the slow corner
proc clock_arrivals {sinks} {
  set arrivals {}
  foreach iterm $sinks {
    set pin [pin_of $iterm]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] >= 0
        && ![string match SDFL* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Report the clock arrival of the free-running registers, of those behind
# the clock gates and of the macros, at the slow corner. The tree builder
# balances all three from the end of the trunk. The macros' clock pins stay
# on the clock while it builds the tree, since hanging them on leaf buffers
# afterwards left them up to 23 ps later than their registers.
proc range_of {arrivals} {
  if {![llength $arrivals]} {
    return "none on clk"
  }
  return [format "%d from %.1f to %.1f ps" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}

proc report_branches {root when} {
  set free [clock_arrivals [sinks_below $root 1]]
  set gated {}
  set macros {}
  foreach head [heads_below $root] {
    lappend gated {*}[clock_arrivals [sinks_below [output_net [$head getInst]]]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [pin_of $iterm] is_clock]} {
          lappend macros [get_property [pin_of $iterm] arrival_max_rise]
        }
      }
    }
  }
  puts "Clock balance $when: free-running registers [range_of $free]"
  puts "Clock balance $when: registers behind clock gates [range_of $gated]"
  puts "Clock balance $when: macro clock pins [range_of $macros]"
}

set trunk_end [$block findNet $::clock_trunk_end]
report_branches $trunk_end "as built"

# Check the scan chains against the branches of the tree
source [file join [file dirname [info script]] scan_branches.tcl]

# Time against the built tree: port budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches $trunk_end "after repair"

# Report the stage
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
