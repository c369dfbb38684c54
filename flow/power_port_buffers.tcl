# Input port buffers of the power revision, before the placement's resize
#
# The timing model takes each input as an ideal ramp into the pin load of the port, so the first
# cell of an input belongs at its pin. With the delay cells let in, the placement's repair makes most
# port buffers HB1xp67, and a data input that the port buffering leaves out feeds its register
# straight, until hold repair puts a delay cell on the port net far from the pin. On run power-1 the
# first cell of 634 inputs lay up to 92 um from the pin, and the SS model missed the flat block by
# 2.19 ps on rf_valid, whose first cell was a hold delay cell 83 um in. Each data input that feeds
# one register pin alone gets a buffer here; port_buffers.tcl then moves every port buffer, the delay
# cells among them (PORT_BUFFER_MASTERS), to its pin and keeps repair off the port net.

set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"
      || [[$iterm getMTerm] getName] ni {D SI}} {
    continue
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_input -net_name port_input_net
  puts "Port buffers: [$port getName] fed [$inst getName]/[[$iterm getMTerm] getName] alone; buffer added"
  incr added
}
puts "Port buffers: $added added on inputs that fed one register alone"

source [file join [file dirname [info script]] port_buffers.tcl]
