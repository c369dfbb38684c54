# Refill ready register left out of reset

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set register [find_inst {u_line_port.refill_ready_q$*}]
set synchronizer [find_inst {u_reset_sync.stage3$*}]

# Mark the nets that carry the synchronized reset, with their value out of
# reset. The last stage's inverted output is 0 then.
set reset_value [dict create]
set pending [list [[$synchronizer findITerm QN] getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net value]
    if {[dict exists $reset_value [$net getName]]} {
        continue
    }
    dict set reset_value [$net getName] $value
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            continue
        }
        set output [[output_iterm $inst] getNet]
        lappend pending $output [expr {[string match *INV* $master] ? !$value : $value}]
    }
}

# Search the register's next-state logic, nearest gate first, for the gate
# input that takes the reset. A path is the list of input pins from the
# register's D to that input.
set found {}
set queue [list [list [$register findITerm D]]]
while {[llength $queue] && ![llength $found]} {
    set queue [lassign $queue path]
    set gate [net_driver [[lindex $path end] getNet]]
    if {$gate eq "" || [llength $path] > 6 || [regexp {^(SDF|DFF|DLL|DHL|ICG|fake)} [[$gate getMaster] getName]]} {
        continue
    }
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $reset_value [[$iterm getNet] getName]]} {
            set found [concat $path [list $iterm]]
            break
        }
        lappend queue [concat $path [list $iterm]]
    }
}
if {![llength $found]} {
    error "no reset input found in the next-state logic of [$register getName]"
}

# Tie that input to its value out of reset
set reset_pin [lindex $found end]
set value [dict get $reset_value [[$reset_pin getNet] getName]]
set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] unreset_tie]
set previous_net [odb::dbNet_create $block unreset_tie_net]
[output_iterm $tie] connect $previous_net

# Copy the gates on the way to D, so that no other register loses its reset
set index 0
foreach pin [lreverse [lrange $found 1 end]] {
    set gate [$pin getInst]
    set copy [odb::dbInst_create $block [$gate getMaster] unreset_copy_$index]
    foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$iterm eq $pin} {
            [$copy findITerm $name] connect $previous_net
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $name] connect [$iterm getNet]
        }
    }
    set previous_net [odb::dbNet_create $block unreset_net_$index]
    [output_iterm $copy] connect $previous_net
    puts "defect: [$gate getName] ([[$gate getMaster] getName]) copied as unreset_copy_$index"
    incr index
}
set data_pin [$register findITerm D]
$data_pin disconnect
$data_pin connect $previous_net
puts "defect: [$register getName] takes its next state without reset, [[$reset_pin getInst] getName]\
      pin [[$reset_pin getMTerm] getName] tied to $value"
