# Port timing of the flat block, for the timing model check

set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set sdc $::env(VIEW_SDC)
set spef $::env(VIEW_SPEF)
set table $::env(PORT_TIMING)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $design

# Read the constraints with plain clock references, so that the port budgets
# can be replaced below
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "port timing: $design at $corner on $spef"

# Take no clock uncertainty, since the model carries none and the top adds
# its own. The derates of the constraints stay in, as they do in the model.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Clocks of the registers and macros among some cells
proc cell_clocks {cells} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
    }
    lsort -unique $names
}

# Find the clocks that capture each data input and launch each output
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_clocks {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set clocks [cell_clocks $cells]
    if {[llength $clocks]} {
        dict set port_clocks $name $clocks
    }
}
puts "port timing: [dict size $port_clocks] ports reach a register"

# Clear the budgets of the constraints, then zero the budget of every port
# against its first clock's rising edge, so that a path starts or ends at
# the port's own edge
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
proc set_budget {port clock} {
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
proc unset_budget {port clock} {
    if {[get_property $port direction] eq "input"} {
        unset_input_delay -clock $clock $port
    } else {
        unset_output_delay -clock $clock $port
    }
}
dict for {name clocks} $port_clocks {
    set_budget [get_ports $name] [lindex $clocks 0]
}

proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
}

# Inputs: setup or hold against the capture edge, from the port's own
# arrival, so that the driver in front of the port is left out. Outputs:
# arrival at the port from the launch edge at the clock port, late and
# early, with the load of the constraints.
proc port_row {port clock edge data side} {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -${data}_from $port -${edge}_to [get_clocks $clock] \
                     -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set check [expr {$side eq "max" ? "late" : "early"}]
        set paths [find_timing_paths -${edge}_from [get_clocks $clock] -${data}_to $port \
                     -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set path [lindex $paths 0]
    if {$path eq "" || [$path is_unconstrained]} {
        return {}
    }
    set clock_port [lindex [get_property [get_clocks $clock] sources] 0]
    set clock_slew [format %.3f [get_property $clock_port slew_${side}_$edge]]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {$input} {
        set start [sta::time_sta_ui [[lindex [$path points] 0] arrival]]
        set latency [expr {[sta::time_sta_ui [$path target_clk_arrival]] - [sta::time_sta_ui [$path target_clk_time]]}]
        set margin [sta::time_sta_ui [$path margin]]
        if {$check eq "setup"} {
            set value [expr {$arrival - $start - $latency + $margin}]
        } else {
            set value [expr {$latency + $margin - ($arrival - $start)}]
        }
        set data_slew [format %.3f [get_property $port slew_${side}_$data]]
        return [list $check $clock $edge $data [format %.3f $value] $data_slew "" $clock_slew \
                  [get_full_name [$path pin]]]
    }
    set value [expr {$arrival - [edge_time $clock $edge]}]
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port $side] + [sta::port_ext_wire_cap $port $side])}]
    return [list $check $clock $edge $data [format %.3f $value] "" [format %.3f $load] $clock_slew \
              [get_full_name [[lindex [$path points] 0] pin]]]
}

# Write one row for each check or delay that the model holds as an arc
proc write_rows {out port_clocks direction} {
    set rows 0
    set ports 0
    dict for {name clocks} $port_clocks {
        set port [get_ports $name]
        if {[get_property $port direction] ne $direction} {
            continue
        }
        foreach clock $clocks {
            # Time a port of several clocks against one at a time, since a
            # path launched from another clock's budget has another edge pair.
            if {$clock ne [lindex $clocks 0]} {
                unset_budget $port $previous
                set_budget $port $clock
            }
            set previous $clock
            foreach edge {rise fall} {
                foreach data {rise fall} {
                    foreach side {max min} {
                        set row [port_row $port $clock $edge $data $side]
                        if {[llength $row]} {
                            puts $out [join [linsert $row 0 $name] \t]
                            incr rows
                        }
                    }
                }
            }
        }
        incr ports
        if {$ports % 200 == 0} {
            puts "port timing: $ports ${direction}s, $rows rows"
            flush stdout
        }
    }
    puts "port timing: $ports ${direction}s, $rows rows"
    return $rows
}

set out [open $table w]
puts $out "port\tcheck\tclock\tclock_edge\tdata_edge\tvalue_ps\tdata_slew_ps\tload_ff\tclock_slew_ps\tpath_pin"
set rows [write_rows $out $port_clocks input]

# Take the outputs without derates. The model holds its delays underated,
# and a timer at the top derates the model like any cell, while the setup
# and hold values of the model already hold the derates.
unset_timing_derate
incr rows [write_rows $out $port_clocks output]
close $out
if {!$rows} {
    puts "FAIL port timing: no timed path at any port"
    exit 1
}
puts "port timing: $rows rows in $table"
