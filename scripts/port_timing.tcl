# Port timing of the flat block, for the timing model check

set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set sdc $::env(VIEW_SDC)
set spef $::env(VIEW_SPEF)
set table $::env(PORT_TIMING)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $design

# Read the constraints with plain clock references, so that the budgets of
# the checked ports can be replaced below
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "port timing: $design at $corner on $spef"

# Ports checked on each interface, with their clock
set checked {
    clk {uop_valid uop_data[0] uop_data[50] uop_ready uop_done
         wb_valid[0] wb_data[0] wb_data[255] wb_be[31]
         st_valid st_data[0] st_data[255] st_ready
         rf_valid rf_data[0] rf_data[511] rf_ready
         ev_valid ev_data[0] ev_data[511] ev_req_ready
         scan_in[1] scan_in[15] scan_out[1] scan_out[15]}
    rp_clk {rp_req rp_write rp_addr[0] rp_wdata[0] rp_wdata[4] rp_ack rp_rdata[0] rp_rdata[31]}
    tck {tms tdi tdo}
}

# Zero the budget of each checked port against its clock's rising edge, so
# that a path starts or ends at the port's own edge
dict for {clock ports} $checked {
    foreach name $ports {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
}

# Write one row for each check or delay that the model holds as an arc
proc write_rows {out checked direction} {
    set rows 0
    dict for {clock ports} $checked {
        set clock_port [get_ports -quiet $clock]
        foreach name $ports {
            set port [get_ports $name]
            if {[get_property $port direction] ne $direction} {
                continue
            }
            set found 0
            foreach edge {rise fall} {
                foreach data {rise fall} {
                    foreach side {max min} {
                        set row [port_row $port $clock $clock_port $edge $data $side]
                        if {[llength $row]} {
                            puts $out [join [linsert $row 0 $name] \t]
                            incr found
                        }
                    }
                }
            }
            if {!$found} {
                puts "FAIL port timing: no timed path at $name"
                exit 1
            }
            incr rows $found
        }
    }
    return $rows
}

# Inputs: setup or hold against the capture edge, from the port's own
# arrival, so that the driver in front of the port is left out. Outputs:
# arrival at the port from the launch edge at the clock port, late and
# early, with the load of the constraints.
proc port_row {port clock clock_port edge data side} {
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

set out [open $table w]
puts $out "port\tcheck\tclock\tclock_edge\tdata_edge\tvalue_ps\tdata_slew_ps\tload_ff\tclock_slew_ps\tpath_pin"
set rows [write_rows $out $checked input]

# Take the outputs without derates. The model holds its delays underated,
# and a timer at the top derates the model like any cell, while the setup
# and hold values of the model already hold the derates.
unset_timing_derate
incr rows [write_rows $out $checked output]
close $out
puts "port timing: $rows rows in $table"
