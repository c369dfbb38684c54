# Scan chain branches after the clock tree

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Trace a clock pin up through the tree's buffers to the root of its branch:
# the end of the trunk for the free-running registers, else a clock gate or
# a clock mux
proc branch_root {clock_iterm} {
  set net [$clock_iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match clock_trunk_* $name] || ![regexp {^(BUF|INV|CKINV)} $master]} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}

# Find the next chain element behind a net, through the buffers and
# inverter pairs that repair put on the chain
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Walk every chain. Between two flops with no lockup latch, a change of
# branch gets a latch clocked by the first flop's clock. Within a branch,
# the largest step in early clock arrival between neighbours is reported,
# since shift hold rests on it.
set report [open $::env(REPORTS_DIR)/scan_branches.rpt w]
set segments 0
set added 0
set largest_step 0.0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set previous_branch ""
  set chain_segments 1
  set chain_added 0
  set chain_step 0.0
  while {[set iterm [chain_next $net]] ne ""} {
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set previous ""
      incr chain_segments
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set branch [branch_root [$inst findITerm CLK]]
    if {$previous ne "" && $branch ne $previous_branch} {
      set name "scan_lockup_${chain}_branch_$chain_added"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect [$iterm getNet]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $iterm disconnect
      $iterm connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      puts $report "chain $chain: lockup $name between [$previous getName] ($previous_branch) and [$inst getName] ($branch)"
      incr chain_added
      incr chain_segments
    }
    if {$previous ne "" && $branch eq $previous_branch} {
      set step [expr {[get_property [get_pins [$inst getName]/CLK] arrival_min_rise] \
        - [get_property [get_pins [$previous getName]/CLK] arrival_min_rise]}]
      set chain_step [expr {max($chain_step, $step)}]
    }
    set previous $inst
    set previous_branch $branch
    set net [[$inst findITerm QN] getNet]
  }
  puts $report [format "chain %d: %d segments, %d lockup latches added, largest clock step %.1f ps" $chain \
    $chain_segments $chain_added $chain_step]
  set largest_step [expr {max($largest_step, $chain_step)}]
  incr segments $chain_segments
  incr added $chain_added
}
close $report
puts "Scan branches: $segments chain segments, $added lockup latches added where a segment crossed branches"
puts [format "Scan branches: largest clock step between neighbours in a segment %.1f ps, early at either corner" $largest_step]
