# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Ungated clk registers are split into trunk tap regions, two columns by three rows
set region_columns 2
set region_rows 3
set region_width [expr {[$core dx] / double($region_columns)}]
set region_height [expr {[$core dy] / double($region_rows)}]

# Synchronizer first stages, which must never end a chain
set first_stage_pattern {\.(first_stage|stage1)\M}
set stage_pattern {\.(first_stage|second_stage|stage1|stage2)\M}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Trace a clock pin back through buffers and inverters to the branch root:
# a clock gate, a clock mux or another cell, or the clock port. Returns the
# root's name, whether the clock arrives inverted, and the last net that
# carries the clock upright.
proc clock_root {clock_iterm} {
  set net [$clock_iterm getNet]
  set inverted 0
  set upright_net $net
  while {1} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list port:[$object getName] $inverted $upright_net]
    }
    if {$kind eq "none"} {
      return [list undriven:[$net getName] $inverted $upright_net]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list cell:[$inst getName] $inverted $upright_net]
    }
    set net [[$inst findITerm A] getNet]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set upright_net $net
    }
  }
}

# Trace a clock net through buffers, inverters and clock gates to its port,
# or to the clock mux that drives it
proc clock_domain {net} {
  while {1} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return port:[$object getName]
    }
    if {$kind eq "none"} {
      return undriven
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return cell:[$inst getName]
    }
  }
}

# Collect the scan flops with their branch, edge and place
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted upright_net
  set falling [expr {($edge eq "L") != $inverted}]
  lassign [$inst getLocation] x y
  set x [expr {$x - [$core xMin]}]
  set y [expr {$y - [$core yMin]}]
  if {[string match port:* $root]} {
    set column [expr {min($region_columns - 1, int($x / $region_width))}]
    set row [expr {min($region_rows - 1, int($y / $region_height))}]
    set branch "$root:region$column$row"
  } else {
    set branch $root
  }
  if {$falling} {
    set branch "$branch:falling"
  }
  # A lockup latch after this flop is clocked by the clock that it sees upright
  set lockup_clock [expr {$falling && $edge eq "H" ? $upright_net : [[$inst findITerm CLK] getNet]}]
  set on_clk [expr {!$falling && [clock_domain [[$inst findITerm CLK] getNet]] eq "port:clk"}]
  dict lappend flops $branch [list $inst $x $y $falling $lockup_clock $on_clk]
}

# Order each branch along a serpentine of 5.4 um bands
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order the branches by their centres along a coarse serpentine, falling-edge branches first
set branch_order {}
dict for {branch members} $flops {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  set falling [lindex $members 0 3]
  lappend branch_order [list [expr {!$falling}] $branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set coarse_band [expr {[$core dy] / double($region_rows)}]
set sorted {}
foreach entry $branch_order {
  lassign $entry rising branch x y
  set row [expr {int($y / $coarse_band)}]
  lappend sorted [list $rising $row [expr {$row % 2 ? -$x : $x}] $branch]
}
set sorted [lsort -real -index 2 $sorted]
set sorted [lsort -integer -index 1 $sorted]
set sorted [lsort -integer -index 0 $sorted]

set fine_band [expr {5.4 * $dbu}]
set sequence {}
foreach entry $sorted {
  set branch [lindex $entry 3]
  foreach member [serpentine [dict get $flops $branch] $fine_band] {
    lappend sequence [list $branch {*}$member]
  }
}

# Keep each synchronizer's second stage right behind its first stage, on the
# same branch, so that a first stage feeds nothing but its second stage
set by_name {}
foreach member $sequence {
  dict set by_name [[lindex $member 1] getName] $member
}
set followers {}
foreach name [dict keys $by_name] {
  foreach {from to} {.first_stage .second_stage .stage1 .stage2} {
    set partner [string map [list $from $to] $name]
    if {$partner ne $name && [dict exists $by_name $partner]} {
      dict set followers $name $partner
    }
  }
}
set partners [dict values $followers]
set paired {}
foreach member $sequence {
  set name [[lindex $member 1] getName]
  if {$name in $partners} {
    continue
  }
  lappend paired $member
  if {[dict exists $followers $name]} {
    lappend paired [lreplace [dict get $by_name [dict get $followers $name]] 0 0 [lindex $member 0]]
  }
}
set sequence $paired

set total [llength $sequence]
puts "Scan stitch: $total flops in [dict size $flops] branches, [dict size $followers] synchronizers kept in pairs"

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, and its driver once that drives nothing either
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Cut the sequence into chains of equal length and stitch them. The lockup
# latches are marked dont-touch, so repair leaves them DLLx1.
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0

# Move a cut that would part a synchronizer's two stages one flop later
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {$chain * $total / $chain_count}]
  if {[dict exists $followers [[lindex $sequence [expr {$cut - 1}] 1] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $cuts $chain]
  set last [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
  set members [lrange $sequence $first $last]

  # Start and end the chain on clk registers, since the scan ports are timed
  # against clk. Only the falling-edge flops, which open the first chain, stay
  # in front. No chain ends on a synchronizer first stage.
  set count [llength $members]
  if {![lindex $members 0 4] && ![lindex $members 0 6]} {
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $members $index 6] && ![regexp $stage_pattern [[lindex $members $index 1] getName]]} {
        set members [linsert [lreplace $members $index $index] 0 [lindex $members $index]]
        break
      }
    }
  }
  for {set index [expr {$count - 1}]} {$index > 0} {incr index -1} {
    set member [lindex $members $index]
    if {[lindex $member 6] && ![regexp $stage_pattern [[lindex $member 1] getName]]} {
      set members [linsert [lreplace $members $index $index] end $member]
      break
    }
  }

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_branch ""
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  puts $report "chain $chain length [llength $members]"
  foreach member $members {
    lassign $member branch inst x y falling lockup_clock on_clk
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      puts $report "  lockup $name"
      set previous_net $latch_net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "  [$inst getName] $branch"
    set previous_net [output_net $inst]
    set previous_branch $branch
    set previous_clock $lockup_clock
    set previous_inst $inst
  }

  # Hand the chain's end to its scan output, removing the constant that drove it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old_net
  }
  $bterm connect $previous_net
  puts $report "  end scan_out\[$chain\] lockups $chain_lockups"
  puts "Scan chain $chain: [llength $members] flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
close $report
puts "Scan stitch: $chain_count chains, $lockups lockup latches"

# Tie the new lockup latches to the supplies
global_connect
