# Clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# Price clock wires as M5, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Route the trunk and the upper tree levels on M6 and M7
set_routing_layers -clock M6-M7

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location_um $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Put a new buffer between a net and some of its loads. The buffer is only
# placed here, and detailed placement after the tree makes it legal. The new
# net must not share the buffer's name, or parasitic files read its nodes as
# pins of the buffer.
proc buffer_loads {net loads master name location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# Move each test clock mux to its registers, so that the tree feeds it near
# them instead of at the clock pin
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  lassign [centroid $loads] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "Clock trunk: clock mux %s moved to %.1f %.1f, by its %d registers" [$inst getName] $x $y [llength $loads]]
}

# Find the end of the trunk, the centre of the clocked register mass
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
lassign [centroid $registers] centre_x centre_y

# Start the trunk just inside the core beside the clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, [$core xMin] / double($dbu) + 1.0), \
  [$core xMax] / double($dbu) - 1.0)}]
set start_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu) + 1.0), \
  [$core yMax] / double($dbu) - 1.0)}]

# Lay the trunk buffers evenly on the line from the pin to the centre, one
# every 160 um of Manhattan length at most
set trunk_master BUFx16f_ASAP7_75t_L
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set segments_on_trunk [expr {max(1, int(ceil($length / 160.0)))}]
set trunk_nets [list $clock_net]
set net $clock_net
for {set index 0} {$index <= $segments_on_trunk} {incr index} {
  set share [expr {double($index) / $segments_on_trunk}]
  set x [expr {$start_x + $share * ($centre_x - $start_x)}]
  set y [expr {$start_y + $share * ($centre_y - $start_y)}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net [buffer_loads $net $loads $trunk_master clock_trunk_$index [list $x $y]]
  lappend trunk_nets $net
  puts [format "Clock trunk: buffer clock_trunk_%d at %.1f %.1f" $index $x $y]
}

# Keep the trunk as built, with double width and spacing. The tree is built
# on the last net, so that net stays free.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lrange $trunk_nets 0 end-1] {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_trunk_end [[lindex $trunk_nets end] getName]
