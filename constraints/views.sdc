# Timing views of the block, with scan_en free and the clock ports undriven
set sdc_mode flow
set timing_view 1
source [file join [file dirname [info script]] vlsu.sdc]

# The model writer leaves out every exception with -through or -to, so the
# exceptions below restate those of vlsu.sdc that reach the ports in a form
# that it keeps. Each is applied only while it removes exactly the same paths.

# Drop the reset ports' hold checks by port
foreach {port first_stage} {
    rst_n u_reset_sync.stage1*/D
    rp_rst_n u_regport.u_rp_reset_sync.stage1*/D
} {
    set ends [lsort [lmap pin [get_fanout -from [get_ports $port] -endpoints_only] {get_full_name $pin}]]
    if {$ends ne [lsort [lmap pin [get_pins $first_stage] {get_full_name $pin}]]} {
        error "views.sdc: $port reaches [join $ends {, }], not its synchronizer alone, so a hold false path from the whole port would drop more than vlsu.sdc does"
    }

    # The port's only endpoint is its synchronizer's first flop, whose hold check vlsu.sdc already drops, so this is the same exception.
    set_false_path -hold -from [get_ports $port]
}

# Collect the rp_clk and tck registers that scan_en reaches
set scan_enable_crossings {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
    set clocks [pin_clocks [get_cells -of_objects $pin]]
    if {$clocks in {rp_clk tck} && [get_property $pin lib_pin_name] eq "SE"} {
        lappend scan_enable_crossings [get_cells -of_objects $pin]
    } elseif {"rp_clk" in $clocks || "tck" in $clocks} {
        error "views.sdc: scan_en reaches [get_full_name $pin] (clocks $clocks), which is not the scan enable pin of a register of rp_clk or tck alone"
    }
}
set scan_enable_pins [get_pins -of_objects $scan_enable_crossings -filter "lib_pin_name == SE"]
set starts [lmap pin [get_fanin -to $scan_enable_pins -startpoints_only] {get_full_name $pin}]
if {![llength $scan_enable_crossings] || $starts ne "scan_en"} {
    error "views.sdc: the scan enable pins of the rp_clk and tck registers are reached from {$starts}, not from scan_en alone"
}

# Every path from scan_en to rp_clk or tck ends on the scan enable check of one of these registers, and scan_en is the only start of those checks, so disabling them drops exactly the false path of vlsu.sdc.
set_disable_timing -from CLK -to SE $scan_enable_crossings
