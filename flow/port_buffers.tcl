# Input port buffers at their pins

# The timing model takes each input as an ideal ramp into the pin load of the
# port, so the wire from a pin to its first cell is not in it. The placer
# pulls port buffers towards their loads, up to 80 um in, and its repair
# turns a few into inverters. Move each one to its pin and keep repair from
# buffering the port net again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set longest 0.0
set dbu [$block getDbUnitsPerMicron]
# Masters taken for a port buffer; a flow that lets in the delay cells adds them
set port_buffer_masters [expr {[info exists ::env(PORT_BUFFER_MASTERS)] ? $::env(PORT_BUFFER_MASTERS) : {^(BUF|INV)}}]

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp $port_buffer_masters [[$buffer getMaster] getName]]} {
    continue
  }

  # Put the buffer just inside the core, level with the pin
  set pin [[lindex [$port getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  set longest [expr {max($longest, $distance)}]
  $buffer setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}

puts [format "Port buffers: %d moved to their pins, the farthest by %.1f um" $moved $longest]
