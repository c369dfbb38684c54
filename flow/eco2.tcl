# ECO 2: the register port's handshake across rst, and the MBIST busy read, on spare cells
#
# The same script serves every layout of release 1.2's logic. It finds the logic from named
# registers by tracing, so it does not depend on how synthesis or the flow built the cones, and it
# stops unless every cell it changes feeds only the registers that the mend is for.
#
# 1. Register port, clk side: state, ack and idle_count take rst as rst & ~hold, where
#    hold = (state == ACK) & request_sync. Every gate of their next-state logic that reads the reset
#    tree is moved to the gated reset (or its inverse); each such gate must feed only those five
#    registers.
# 2. TAP: the Capture-DR value of data_shift[2] takes busy_sync & ~done_sync in place of busy_sync.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

proc eco_error {message} {
  utl::error FLW 960 "ECO 2: $message"
}

proc plain {name} {
  return [string map {\\ ""} $name]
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

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INVx} [master_of $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9]x)} [master_of $inst]]
}

# The output pin of a cell with one output
proc output_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    eco_error "[$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Move a pin to another net. Tie and clock nets are dont_touch, so lift that for the edit only.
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

# Take the first unused spare of a kind in the register port's region. A spare is unused while
# every input is on a tie-low net.
proc spare {kind pattern} {
  for {set n 0} {$n < 8} {incr n} {
    set inst [[ord::get_db_block] findInst spare_regport_${kind}_$n]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {$used || [lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    if {![string match $pattern [master_of $inst]]} {
      eco_error "spare_regport_${kind}_$n is [master_of $inst], expected $pattern"
    }
    $inst setDoNotTouch 0
    lappend ::used_spares $inst
    puts "ECO 2: takes [$inst getName] ([master_of $inst])"
    return $inst
  }
  eco_error "no unused $kind spare left in the register port region"
}

# Nets reached from a register output through inverters and buffers only, each with its polarity:
# 1 where the net carries the register's Q, 0 where it carries QN.
proc literal_tree {flop} {
  set qn [net_at $flop QN]
  set tree [dict create [$qn getName] 0]
  set queue [list $qn]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set polarity [dict get $tree [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_inverter $inst] || [is_buffer $inst]} {
        set out [[output_of $inst] getNet]
        if {$out eq "NULL" || [dict exists $tree [$out getName]]} {
          continue
        }
        dict set tree [$out getName] [expr {[is_inverter $inst] ? 1 - $polarity : $polarity}]
        lappend queue $out
      }
    }
  }
  return $tree
}

# A net of the tree with the wanted polarity, or NULL
proc tree_net {tree polarity} {
  dict for {name value} $tree {
    if {$value == $polarity} {
      return [[ord::get_db_block] findNet $name]
    }
  }
  return "NULL"
}

# The gate pins in the combinational cone of a register's D that read a net of the tree, as
# {inst pin polarity}. The walk stops at registers, macros, ports and the tree's nets.
proc cone_readers {d_net tree} {
  set readers {}
  set seen [dict create]
  set queue [list $d_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [driver_of $net]
    if {$inst eq "NULL" || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set in [$iterm getNet]
      if {[dict exists $tree [$in getName]]} {
        lappend readers [list $inst [[$iterm getMTerm] getName] [dict get $tree [$in getName]]]
      } else {
        lappend queue $in
      }
    }
  }
  return $readers
}

# Stop unless every path from a cell's output ends at one of the given register D pins
proc feeds_only {inst sinks} {
  set seen [dict create]
  set queue [list [[output_of $inst] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
      eco_error "[$inst getName] reaches the port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name "[plain [$load getName]]/[[$iterm getMTerm] getName]"
      if {[is_register $load] || [[$load getMaster] isBlock]} {
        if {[lsearch -exact $sinks $name] < 0} {
          eco_error "[$inst getName] reaches $name, outside the mended registers"
        }
        continue
      }
      if {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend queue [[output_of $load] getNet]
      }
    }
  }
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

# Keep the new wires off M6 and M7 where the global router can, as ECO 1 did
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

# 1. Register port handshake

set reset_tree [literal_tree [instance {u_reset_sync.stage3$_DFF_P_}]]
# stage3 holds the synchronized rst_n, so its Q is rst_n and polarity 0 (QN) is rst
set fsm_names {
  {u_regport.state[0]$_DFFE_PP_} {u_regport.state[1]$_DFFE_PP_} {u_regport.ack$_DFFE_PP_}
  {u_regport.idle_count[0]$_DFFE_PP_} {u_regport.idle_count[1]$_DFFE_PP_}
}
set fsm_sinks {}
foreach name $fsm_names {
  lappend fsm_sinks "$name/D"
}
set readers {}
foreach name $fsm_names {
  foreach reader [cone_readers [net_at [instance $name] D] $reset_tree] {
    if {[lsearch -exact $readers $reader] < 0} {
      lappend readers $reader
    }
  }
}
if {[llength $readers] == 0} {
  eco_error "no gate of the register port's next state reads the reset"
}
foreach reader $readers {
  lassign $reader inst pin_name polarity
  feeds_only $inst $fsm_sinks
  puts "ECO 2: [plain [$inst getName]] ([master_of $inst]) pin $pin_name reads [expr {$polarity ? {rst_n} : {rst}}]"
}

set state0_n [net_at [instance {u_regport.state[0]$_DFFE_PP_}] QN]
set state1_n [net_at [instance {u_regport.state[1]$_DFFE_PP_}] QN]
set request_tree [literal_tree [instance {u_regport.u_request_sync.second_stage$_DFF_P_}]]
set request [tree_net $request_tree 1]
set reset_n [tree_net $reset_tree 1]
if {$reset_n eq "NULL"} {
  eco_error "no net carries rst_n"
}

set in_ack [new_net eco2_state_ack]
set gated_reset_n [new_net eco2_reset_n]
set gated_reset [new_net eco2_reset]

# state == ACK (2'b11) from the two QN outputs
set ack_gate [spare nor2 NOR2x*]
hook $ack_gate A $state0_n
hook $ack_gate B $state1_n
hook $ack_gate Y $in_ack

if {$request eq "NULL"} {
  set request [new_net eco2_request_sync]
  set request_inverter [spare inv INVx*]
  hook $request_inverter A [tree_net $request_tree 0]
  hook $request_inverter Y $request
}

# rst_n | (state == ACK & request_sync): the inverse of the gated reset
set reset_gate [spare ao21 AO21x*]
hook $reset_gate A1 $in_ack
hook $reset_gate A2 $request
hook $reset_gate B $reset_n
hook $reset_gate Y $gated_reset_n

set positive 0
foreach reader $readers {
  if {[lindex $reader 2] == 0} {
    set positive 1
  }
}
if {$positive} {
  set reset_inverter [spare inv INVx*]
  hook $reset_inverter A $gated_reset_n
  hook $reset_inverter Y $gated_reset
}

foreach reader $readers {
  lassign $reader inst pin_name polarity
  hook $inst $pin_name [expr {$polarity ? $gated_reset_n : $gated_reset}]
}

# 2. MBIST busy read

set capture [instance {u_tap.data_shift[2]$_DFFE_PP_}]
set busy_tree [literal_tree [instance {u_tap.u_status_sync.second_stage[1]$_DFF_P_}]]
set done_tree [literal_tree [instance {u_tap.u_status_sync.second_stage[0]$_DFF_P_}]]
set busy_readers [cone_readers [net_at $capture D] $busy_tree]
if {[llength $busy_readers] == 0} {
  eco_error "no gate of data_shift[2]'s capture reads busy_sync"
}
foreach reader $busy_readers {
  lassign $reader inst pin_name polarity
  feeds_only $inst [list {u_tap.data_shift[2]$_DFFE_PP_/D}]
  puts "ECO 2: [plain [$inst getName]] ([master_of $inst]) pin $pin_name reads [expr {$polarity ? {busy_sync} : {~busy_sync}}]"
}

set done [tree_net $done_tree 1]
if {$done eq "NULL"} {
  set done [new_net eco2_done_sync]
  set done_inverter [spare inv INVx*]
  hook $done_inverter A [tree_net $done_tree 0]
  hook $done_inverter Y $done
}
set busy_read [new_net eco2_busy_read]
set busy_gate [spare nor2 NOR2x*]
hook $busy_gate A [tree_net $busy_tree 0]
hook $busy_gate B $done
hook $busy_gate Y $busy_read

set negative 0
foreach reader $busy_readers {
  if {[lindex $reader 2] == 0} {
    set negative 1
  }
}
if {$negative} {
  set busy_read_n [new_net eco2_busy_read_n]
  set busy_inverter [spare inv INVx*]
  hook $busy_inverter A $busy_read
  hook $busy_inverter Y $busy_read_n
}
foreach reader $busy_readers {
  lassign $reader inst pin_name polarity
  hook $inst $pin_name [expr {$polarity ? $busy_read : $busy_read_n}]
}

# Keep the used spares from any later repair
foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# Route only the nets whose pins changed. A net that only gained pins keeps its wire and gets a
# branch; one that lost a pin is routed again whole, so that no stub is left.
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
puts "ECO 2: [llength $used_spares] spares used, $kept of the touched nets keep their wires"

set report [open $::env(REPORTS_DIR)/eco2_nets.txt w]
puts $report [join [lsort $touched] \n]
close $report
set report [open $::env(REPORTS_DIR)/eco2_spares.txt w]
foreach inst $used_spares {
  puts $report "[$inst getName] [master_of $inst]"
}
close $report
puts "ECO 2: [llength $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
