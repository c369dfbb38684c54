# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]

# Spare kinds and their cells. ASAP7 has no two-input mux, so a mux spare is
# an AO22 with an inverter for the select.
set cells {
  dff   DFFHQNx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
foreach {kind cell} $cells {
  set master($kind) [$db findMaster $cell]
  if {$master($kind) eq "NULL"} {
    utl::error FLW 901 "Spares: no cell $cell"
  }
}

# Sets per region: kind and count, and the tie cells that feed them
set full_set {dff 4 nand2 4 nor2 4 inv 4 ao21 3 ao22 3 mux 2 buf 2}
set half_set {dff 2 nand2 2 nor2 2 inv 2 ao21 1 ao22 1 mux 1 buf 2}
set full_ties 4
set half_ties 2

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  return [expr {![[$inst getMaster] isBlock] && ![is_register $inst] && [llength [$inst getITerms]] > 0}]
}

# Collect the placed cells of each named unit
set named_units {
  {^g_lane\[0\]\.}                lane0          full
  {^g_lane\[1\]\.}                lane1          full
  {^g_lane\[2\]\.}                lane2          full
  {^g_lane\[3\]\.}                lane3          full
  {^u_response_xbar\.}            response_xbar  full
  {^u_(sequencer|uop_queue)\.}    sequencer      full
  {^u_line_port\.}                line_port      full
  {^u_(regport|tap|mbist)\.}      regport        full
  {^g_bank\[0\]\.}                bank0          half
  {^g_bank\[1\]\.}                bank1          half
  {^g_bank\[2\]\.}                bank2          half
  {^g_bank\[3\]\.}                bank3          half
  {^g_bank\[4\]\.}                bank4          half
  {^g_bank\[5\]\.}                bank5          half
  {^g_bank\[6\]\.}                bank6          half
  {^g_bank\[7\]\.}                bank7          half
  {^g_retbuf\[0\]\.}              retbuf0        half
  {^g_retbuf\[1\]\.}              retbuf1        half
  {^g_retbuf\[2\]\.}              retbuf2        half
  {^g_retbuf\[3\]\.}              retbuf3        half
}
set units {}
foreach {pattern unit size} $named_units {
  set members($unit) {}
  lappend units $unit $size
}
set lane_registers {}
set bank_registers {}
array set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [plain_name $inst]
  foreach {pattern unit size} $named_units {
    if {[regexp $pattern $name]} {
      lappend members($unit) $inst
      set named([$inst getId]) 1
      break
    }
  }
  if {[is_register $inst]} {
    if {[string match {g_lane\[*} $name]} {
      lappend lane_registers $inst
    } elseif {[string match {g_bank\[*} $name]} {
      lappend bank_registers $inst
    }
  }
}

# Mark logic reached from the outputs of the given registers
proc mark_forward {registers mark_name} {
  upvar 1 $mark_name mark
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_logic $inst] || [info exists mark([$inst getId])]} {
        continue
      }
      set mark([$inst getId]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Mark logic that reaches the data pins of the given registers
proc mark_backward {registers mark_name} {
  upvar 1 $mark_name mark
  set nets {}
  foreach inst $registers {
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_logic $inst] || [info exists mark([$inst getId])]} {
        continue
      }
      set mark([$inst getId]) 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}

# Find the arbiter and the request crossbar by connectivity, since synthesis
# flattens both into logic without names of their own. Logic fed by the lanes
# that feeds only the banks is the request crossbar, and logic that feeds both
# the lanes and the banks is the arbiter.
array set fed_by_lane {}
array set feeds_lane {}
array set feeds_bank {}
mark_forward $lane_registers fed_by_lane
mark_backward $lane_registers feeds_lane
mark_backward $bank_registers feeds_bank
set members(arbiter) {}
set members(request_xbar) {}
foreach id [array names fed_by_lane] {
  if {[info exists named($id)] || ![info exists feeds_bank($id)]} {
    continue
  }
  if {[info exists feeds_lane($id)]} {
    lappend members(arbiter) [odb::dbInst_getInst $block $id]
  } else {
    lappend members(request_xbar) [odb::dbInst_getInst $block $id]
  }
}
lappend units arbiter full request_xbar full

# Keep a spare location in a row, away from blockages; the rows stop at the macro halos
proc usable {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(3.0 * $dbu)}]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $margin <= [$box xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x + $margin > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Pick one location per cluster, spread along the longer side of the unit's cells
proc cluster_sites {insts count} {
  set points {}
  foreach inst $insts {
    lappend points [$inst getLocation]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set total [llength $points]
  set sites {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {int(($i + 0.5) * $total / $count)}]
    set found 0
    for {set step 0} {$step < $total && !$found} {incr step} {
      foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
        if {$index >= 0 && $index < $total && [usable {*}[lindex $points $index]]} {
          lappend sites [lindex $points $index]
          set found 1
          break
        }
      }
    }
    if {!$found} {
      utl::error FLW 902 "Spares: no usable location for a cluster"
    }
  }
  return $sites
}

# Create a spare or tie cell on the tie net and place it beside the others of its cluster
proc add_cell {name cell tie_net site offset_name} {
  upvar 1 $offset_name offset
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  set tie [string match TIE* [$cell getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ($tie && [$iterm isOutputSignal])} {
      $iterm connect $tie_net
    }
  }
  lassign $site x y
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED

  # Keep it from repair, resizing and buffer removal
  $inst setDoNotTouch 1
  incr offset [$cell getWidth]
  return $inst
}

# Add the spares, the clusters of each unit in turn
set added 0
set tied 0
foreach {unit size} $units {
  if {![llength $members($unit)]} {
    utl::error FLW 903 "Spares: no placed cells found for $unit"
  }
  set kinds [expr {$size eq "full" ? $full_set : $half_set}]
  set ties [expr {$size eq "full" ? $full_ties : $half_ties}]
  set sites [cluster_sites $members($unit) $ties]

  # Make one tie cell and its net per cluster
  set tie_nets {}
  set offsets {}
  for {set i 0} {$i < $ties} {incr i} {
    set net [odb::dbNet_create $block spare_${unit}_low_$i]
    lappend tie_nets $net
    set offset 0
    add_cell spare_${unit}_tielo_$i $master(tielo) $net [lindex $sites $i] offset
    lappend offsets $offset
    incr tied
  }

  # Deal the spares over the clusters in turn
  set slot 0
  set before $added
  foreach {kind count} $kinds {
    for {set n 0} {$n < $count} {incr n} {
      set cluster [expr {$slot % $ties}]
      set net [lindex $tie_nets $cluster]
      set site [lindex $sites $cluster]
      set offset [lindex $offsets $cluster]
      if {$kind eq "mux"} {
        add_cell spare_${unit}_mux_${n}_ao22 $master(ao22) $net $site offset
        add_cell spare_${unit}_mux_${n}_inv $master(inv) $net $site offset
        incr added 2
      } else {
        add_cell spare_${unit}_${kind}_$n $master($kind) $net $site offset
        incr added
      }
      lset offsets $cluster $offset
      incr slot
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "Spares: %-14s %2d cells in %d clusters from %d unit cells" $unit \
    [expr {$added - $before}] $ties [llength $members($unit)]]
}

# Join the new cells to the supplies
global_connect
puts "Spares: $added spare cells and $tied tie cells added, all dont_touch"
