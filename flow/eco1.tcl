# ECO 1: serialize bit and IDCODE revision on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

proc eco_error {message} {
  utl::error FLW 950 "ECO 1: $message"
}

# Find a cell by its plain name, as the netlist writes it
proc instance {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  eco_error "no cell $name"
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_at {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    eco_error "[$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
}

# Return the cell that drives a net, checking its kind
proc driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      expect_master $inst $pattern
      return $inst
    }
  }
  eco_error "net [$net getName] has no driver"
}

proc same_net {a b what} {
  if {[$a getName] ne [$b getName]} {
    eco_error "$what: [$a getName] is not [$b getName]"
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Move a pin to another net. Tie and clock nets are dont_touch, so lift
# that for the edit only.
proc hook {inst name net} {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Take a spare cell, checking that it is still unused
proc spare {name pattern} {
  set inst [instance $name]
  expect_master $inst $pattern
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      eco_error "$name is already in use"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used_spares $inst
  return $inst
}

# Record every signal net's pins, to find the nets that the change touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set used_spares {}

# Keep the new wires off M6 and M7 where the global router can. Lowering
# the top routing layer instead makes the detailed router route every net
# with wire above it anew.
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

# Find the nets that the new logic joins
set hash [instance {u_regport.cfg_hash$_DFFE_PP_}]
set data0 [instance {u_regport.command_data[0]$_DFFE_PP_}]
set data1 [instance {u_regport.command_data[1]$_DFFE_PP_}]
set result0 [instance {u_regport.result[0]$_DFFE_PP_}]
set result1 [instance {u_regport.result[1]$_DFFE_PP_}]
set ready [instance {u_uop_queue.ready_q$_DFF_P_}]
set shift16 [instance {u_tap.data_shift[16]$_DFFE_PP_}]
set shift28 [instance {u_tap.data_shift[28]$_DFFE_PP_}]

set control_clock [net_at $hash CLK]
set control_scan_enable [net_at $hash SE]
set data0_n [net_at $data0 QN]
set data1_n [net_at $data1 QN]
same_net [net_at $data1 SI] $data0_n "scan order command_data"

# Next state of cfg_hash: A1 & A2 & A3 | B1 & B2, selected by write-or-reset and its inverse
set hash_next [driver [net_at $hash D] AO32x*]
set write_or_reset [net_at $hash_next A1]
set write_or_reset_n [net_at $hash_next B1]
set reset_active [net_at [driver $write_or_reset AO21x*] B]
same_net [net_at [driver $write_or_reset_n INVx*] A] $write_or_reset "inverse of write-or-reset"

# Read data: result[0] takes cfg_hash where the address is CONTROL, and slice_idle for STATUS
set read0 [driver [net_at $result0 D] AO32x*]
set read0_terms [driver [net_at $read0 A1] AO221x*]
set address_control [net_at $read0_terms A2]
set slice_idle [net_at $read0_terms B2]
expect_master [driver $address_control AND4x*] AND4x*
set read1 [driver [net_at $result1 D] AO32x*]
set read_value1 [net_at $read1 A2]

# TAP: data_shift[16] captures 1 from Capture-DR with IDCODE selected
set capture16 [driver [net_at [driver [net_at $shift16 D] AO32x*] A2] AO32x*]
set idcode_selected [net_at $capture16 B1]
set capture_dr [net_at $capture16 B2]
set shift28_next [net_at $shift28 D]

# Ready register: D = ~(ready_terms | ready_hold)
set ready_nor [driver [net_at $ready D] NOR2x*]
set ready_hold [net_at $ready_nor B]
set ready_n [net_at $ready QN]

# Build the serialize register from the spare flop beside the CONTROL register
set flop [spare spare_regport_dff_2 DFFHQNx1*]
set wdata_gate [spare spare_regport_nor2_2 NOR2x*]
set next_mux [spare spare_regport_ao22_0 AO22x*]
set scan_mux [spare spare_regport_mux_0_ao22 AO22x*]
set scan_inverter [spare spare_regport_mux_0_inv INVx*]
set output_inverter [spare spare_regport_inv_2 INVx*]
set read_gate [spare spare_regport_ao21_0 AO21x*]
set idcode_gate [spare spare_regport_ao21_1 AO21x*]
set busy_gate [spare spare_sequencer_nand2_2 NAND2x*]
set ready_gate [spare spare_sequencer_ao21_2 AO21x*]

set serialize_n [new_net eco1_serialize_n]
set serialize [new_net eco1_serialize]
set written [new_net eco1_serialize_written]
set serialize_next [new_net eco1_serialize_next]
set serialize_d [new_net eco1_serialize_d]
set scan_enable_n [new_net eco1_scan_enable_n]
set read_value1_new [new_net eco1_read_value1]
set shift28_d [new_net eco1_idcode28_next]
set busy [new_net eco1_busy]
set ready_hold_new [new_net eco1_ready_hold]

# Load the written bit, forced low in reset
hook $wdata_gate A $data1_n
hook $wdata_gate B $reset_active
hook $wdata_gate Y $written
hook $next_mux A1 $write_or_reset
hook $next_mux A2 $written
hook $next_mux B1 $write_or_reset_n
hook $next_mux B2 $serialize
hook $next_mux Y $serialize_next

# Stitch the register between command_data[0] and command_data[1]
hook $scan_inverter A $control_scan_enable
hook $scan_inverter Y $scan_enable_n
hook $scan_mux A1 $control_scan_enable
hook $scan_mux A2 $data0_n
hook $scan_mux B1 $scan_enable_n
hook $scan_mux B2 $serialize_next
hook $scan_mux Y $serialize_d
hook $flop D $serialize_d
hook $flop CLK $control_clock
hook $flop QN $serialize_n
hook $data1 SI $serialize_n
hook $output_inverter A $serialize_n
hook $output_inverter Y $serialize

# Read bit 1 of CONTROL
hook $read_gate A1 $address_control
hook $read_gate A2 $serialize
hook $read_gate B $read_value1
hook $read_gate Y $read_value1_new
hook $read1 A2 $read_value1_new

# Capture 1 into IDCODE bit 28
hook $idcode_gate A1 $idcode_selected
hook $idcode_gate A2 $capture_dr
hook $idcode_gate B $shift28_next
hook $idcode_gate Y $shift28_d
hook $shift28 D $shift28_d

# Hold ready low unless the slice was idle and ready was low
hook $busy_gate A $slice_idle
hook $busy_gate B $ready_n
hook $busy_gate Y $busy
hook $ready_gate A1 $serialize
hook $ready_gate A2 $busy
hook $ready_gate B $ready_hold
hook $ready_gate Y $ready_hold_new
hook $ready_nor B $ready_hold_new

# Keep the used spares from any later repair. The flop keeps its spare name,
# since the equivalence check pairs it with the register without one.
foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# Route only the nets whose pins changed. A net that only gained pins keeps
# its wire and gets a branch; one that lost a pin is routed again whole, so
# that no stub is left.
set after [net_signatures]
set touched {}
set kept 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
    set net [$block findNet $name]
    set lost 0
    if {[dict exists $before $name]} {
      foreach old [dict get $before $name] {
        if {[lsearch -exact $pins $old] < 0} {
          set lost 1
        }
      }
    }
    if {$lost && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    } elseif {[$net getWire] ne "NULL"} {
      incr kept
    }
  }
}
puts "ECO 1: $kept of the touched nets keep their wires"

set report [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $report [join [lsort $touched] \n]
close $report
puts "ECO 1: [llength $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
