# Pins of the narrow outline
#
# Every signal pin keeps release 1.2's edge, its place in the order along that edge and its layer, as
# doc/pin_order.csv lists them. Only the positions change: each pin keeps its share of its edge's
# length, measured on release 1.2's die, snapped to a track of its layer on this die. Along an edge
# every pin lies beyond the one before it in the order, and pins of one layer stay two tracks apart,
# as the pin placer kept them on release 1.1. Sourced after the floorplan and again before the
# timing-driven global placement, so that the pin placer's own result never stands.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set manufacturing_grid [$tech getManufacturingGrid]
if {$manufacturing_grid <= 0} { set manufacturing_grid 1 }

# Release 1.2's pin order and die size
set order_file [file normalize [file join [file dirname [info script]] .. doc pin_order.csv]]
set handle [open $order_file]
set release_width ""
set release_height ""
set pins_by_side [dict create west {} east {} south {} north {}]
while {[gets $handle line] >= 0} {
  if {[regexp {^# Die ([0-9.]+) x ([0-9.]+) um} $line -> release_width release_height]} {
    continue
  }
  if {[string index $line 0] eq "#" || [string match side,* $line]} {
    continue
  }
  lassign [split $line ,] side index name direction layer x y
  if {![dict exists $pins_by_side $side]} {
    continue
  }
  dict lappend pins_by_side $side [list $index $name $layer $x $y]
}
close $handle
if {$release_width eq "" || $release_height eq ""} {
  utl::error FLW 920 "Narrow pins: no die size in $order_file"
}

# Track positions of a layer across the pins' direction, in DEF units
proc layer_tracks {block layer_name across} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 921 "Narrow pins: no track grid on $layer_name"
  }
  return [lsort -integer [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
}

# First track at or above a position, by bisection
proc track_at_or_above {tracks position} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  if {[lindex $tracks $high] < $position} {
    return ""
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $position} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return [lindex $tracks $low]
}

proc nearest_track {tracks position} {
  set above [track_at_or_above $tracks $position]
  set index [lsearch -exact -integer -sorted $tracks $above]
  if {$above eq ""} {
    return [lindex $tracks end]
  }
  if {$index > 0 && $position - [lindex $tracks [expr {$index - 1}]] < $above - $position} {
    return [lindex $tracks [expr {$index - 1}]]
  }
  return $above
}

proc track_step {tracks} {
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# A pin shape: the layer's width across, and deep enough into the die for the layer's minimum area
proc pin_depth {layer_name grid} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  # The layer's minimum area comes in square DEF units
  set depth [expr {int(ceil([$layer getArea] / double($width) / $grid - 1e-6)) * $grid}]
  return [list $width $depth]
}

set placed 0
set counts {}
foreach side {west east south north} {
  set pins [lsort -integer -index 0 [dict get $pins_by_side $side]]
  if {![llength $pins]} {
    continue
  }
  if {$side in {west east}} {
    set across y
    set scale [expr {$die_height / ($release_height * $dbu)}]
    set length $die_height
  } else {
    set across x
    set scale [expr {$die_width / ($release_width * $dbu)}]
    set length $die_width
  }
  set previous -1
  set previous_on [dict create]
  set tracks [dict create]
  set steps [dict create]
  foreach pin $pins {
    lassign $pin index name layer x y
    if {![dict exists $tracks $layer]} {
      dict set tracks $layer [layer_tracks $block $layer $across]
      set grid [track_step [dict get $tracks $layer]]
      dict set steps $layer $grid
    }
    set layer_tracks [dict get $tracks $layer]
    set step [dict get $steps $layer]
    set release_position [expr {($across eq "y" ? $y : $x) * $dbu}]
    set wanted [nearest_track $layer_tracks [expr {round($release_position * $scale)}]]
    set lowest [expr {$previous + 1}]
    if {[dict exists $previous_on $layer]} {
      set lowest [expr {max($lowest, [dict get $previous_on $layer] + 2 * $step)}]
    }
    set position [expr {$wanted >= $lowest ? $wanted : [track_at_or_above $layer_tracks $lowest]}]
    if {$position eq "" || $position > $length - 5 * $dbu} {
      utl::error FLW 922 "Narrow pins: no room for $name on the $side edge"
    }
    set previous $position
    dict set previous_on $layer $position
    lassign [pin_depth $layer $manufacturing_grid] width depth
    set half [expr {$width / 2}]
    switch $side {
      west  { set box [list 0 [expr {$position - $half}] $depth [expr {$position + $width - $half}]] }
      east  { set box [list [expr {$die_width - $depth}] [expr {$position - $half}] $die_width [expr {$position + $width - $half}]] }
      south { set box [list [expr {$position - $half}] 0 [expr {$position + $width - $half}] $depth] }
      north { set box [list [expr {$position - $half}] [expr {$die_height - $depth}] [expr {$position + $width - $half}] $die_height] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 923 "Narrow pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus [expr {$name eq "clk" ? "FIRM" : "PLACED"}]
    incr placed
  }
  lappend counts "[llength $pins] $side"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != $placed} {
  utl::error FLW 924 "Narrow pins: $placed pins placed of $signal_ports signal ports"
}
puts "Narrow pins: $placed pins placed from release 1.2's order ([join $counts {, }]), scale [format %.4f [expr {$die_height / ($release_height * $dbu)}]] on west and east, [format %.4f [expr {$die_width / ($release_width * $dbu)}]] on south"
