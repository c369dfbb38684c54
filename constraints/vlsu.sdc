# Constraints of the VLSU slice, all modes

# Mode and periods
set functional [expr {$sdc_mode in {func mbist tap flow}}]
# clk runs at 1066.7 ps in the 937.5 MHz grade. The 1066.7 MHz grade's files in constraints/1067/
# set clk_period_ps to 937.5 before they read this file.
if {![info exists clk_period_ps]} {
    set clk_period_ps 1066.7
}
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : $clk_period_ps}]
set rp_period 10000.0
set tck_period 40000.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
if {$functional} {
    create_clock -name rp_clk -period $rp_period [get_ports rp_clk]
    create_clock -name tck -period $tck_period [get_ports tck]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test clock muxes, which feed clk to the rp_clk and tck registers in the test modes.
set_case_analysis [expr {$functional ? 0 : 1}] [get_ports test_mode]

# Hold scan_en low, or high in shift. The flow leaves it free so that shift paths get hold repair.
if {$sdc_mode ne "flow"} {
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Hold the MBIST select. Its register has only an inverted output (QN), so that pin takes the complement.
if {$sdc_mode in {func mbist}} {
    set select_pin [get_pins -of_objects [get_cells u_mbist.select_q*] -filter "direction == output"]
    set select_value [expr {$sdc_mode eq "mbist"}]
    if {[string match *QN [get_full_name $select_pin]]} {
        set select_value [expr {!$select_value}]
    }
    set_case_analysis $select_value $select_pin
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk rp_clk tck}} {
        lappend data_inputs $port
    }
}
# Timing views leave the clock ports undriven, so that no driver delay can reach the model's clock arcs.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rp_clk tck}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {reference budget ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

set clk_reference [at_mean_arrival clk]
set clk_share [expr {0.4 * $clk_period}]

# Micro-op, writeback, store data, refill and evict
if {$sdc_mode eq "shift"} {
    port_budget $clk_reference $clk_share {uop_* wb_* st_* rf_* ev_*}
} else {
    port_budget $clk_reference 375 {uop_*}
    port_budget $clk_reference 420 {wb_* st_*}
    port_budget $clk_reference 470 {rf_* ev_*}
}

# Register port and TAP
set register_port [get_ports {rp_req rp_ack rp_write rp_addr* rp_wdata* rp_rdata*}]
set tap_port [get_ports {tms tdi tdo tdo_en}]
if {$functional} {
    port_budget [at_mean_arrival rp_clk] [expr {0.4 * $rp_period}] $register_port
    port_budget [at_mean_arrival tck] [expr {0.4 * $tck_period}] $tap_port
} else {
    port_budget $clk_reference $clk_share $register_port
    port_budget $clk_reference $clk_share [get_ports {tms tdi}]

    # The TAP shifts tdo out on the falling edge, and in the test modes clk takes tck's place, so tdo counts from clk's fall.
    port_budget [concat $clk_reference -clock_fall] $clk_share [get_ports {tdo tdo_en}]
}

# Scan
port_budget $clk_reference $clk_share {test_mode scan_en scan_in* scan_out*}

# Capture holds scan_en low, so no scan flop takes its scan input and the scan ports' paths into the chains are not used.
if {$sdc_mode eq "capture"} {
    set_false_path -setup -from [get_ports scan_in*]
}

# Shift runs every register on clk, so scan_en reaches the rp_clk and tck registers only then, in the shift mode's own timing.
if {$sdc_mode eq "flow"} {
    set_false_path -from [get_ports scan_en] -to [get_clocks {rp_clk tck}]
}

# Resets are asynchronous inputs, each into its own three-flop synchronizer
set rp_sync_period [expr {$functional ? $rp_period : $clk_period}]

# Bound rst_n to its synchronizer within one clk period, and drop the hold check of an asynchronous input.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]

# Bound rp_rst_n to its synchronizer within one period of the register port clock, and drop its hold check.
set_max_delay -ignore_clock_latency $rp_sync_period -from [get_ports rp_rst_n] -to [get_pins u_regport.u_rp_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rp_rst_n] -to [get_pins u_regport.u_rp_reset_sync.stage1*/D]

# Crossings between clk, rp_clk and tck, each bounded by the capturing clock's period
if {$functional} {
    set request_first [get_pins u_regport.u_request_sync.first_stage*/D]
    set command [get_cells u_regport.command_*]
    set ack_first [get_pins u_regport.u_ack_sync.first_stage*/D]
    set read_data [get_cells u_regport.read_data*]
    set start_first [get_pins u_mbist.u_request_sync.first_stage*/D]
    set status_first [get_pins u_tap.u_status_sync.first_stage*/D]
    set status_shift [get_cells u_tap.data_shift*]

    # The register port request enters clk through a two-flop synchronizer.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rp_clk] -to $request_first
    set_false_path -hold -from [get_clocks rp_clk] -to $request_first

    # The request's write, address and data are held while the synchronized request takes them.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rp_clk] -to $command
    set_false_path -hold -from [get_clocks rp_clk] -to $command

    # The acknowledge returns to rp_clk through a two-flop synchronizer.
    set_max_delay -ignore_clock_latency $rp_period -from [get_clocks clk] -to $ack_first
    set_false_path -hold -from [get_clocks clk] -to $ack_first

    # The read result is held from before the acknowledge until the handshake ends.
    set_max_delay -ignore_clock_latency $rp_period -from [get_clocks clk] -to $read_data
    set_false_path -hold -from [get_clocks clk] -to $read_data

    # The TAP's MBIST start request enters clk through a two-flop synchronizer.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $start_first
    set_false_path -hold -from [get_clocks tck] -to $start_first

    # The MBIST done and busy bits enter tck through two-flop synchronizers.
    set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to $status_first
    set_false_path -hold -from [get_clocks clk] -to $status_first

    # The pass and fail bits are held while the synchronized done lets Capture-DR take them.
    set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to $status_shift
    set_false_path -hold -from [get_clocks clk] -to $status_shift
}

# Scan lockup latches that hand a chain from one clock to another, found by the clocks on either side
proc pin_clocks {cells} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
    }
    lsort -unique $names
}
set crossing_lockups {}
if {$functional} {
    foreach latch [get_cells -quiet -filter "ref_name =~ DLLx*"] {
        set output [get_pins -of_objects $latch -filter "direction == output"]
        set next_flops [get_fanout -from $output -endpoints_only -only_cells]
        if {[llength $next_flops] && [pin_clocks $next_flops] ne [pin_clocks $latch]} {
            lappend crossing_lockups $output
        }
    }
}
if {[llength $crossing_lockups]} {
    # Only shift uses a chain's hop to another clock, so in the functional modes it is bounded like a crossing.
    set_max_delay -ignore_clock_latency $clk_period -through $crossing_lockups
    set_false_path -hold -through $crossing_lockups
}

# Scan ports whose chain starts or ends on a register of another clock than clk
set crossing_scan_inputs {}
set crossing_scan_outputs {}
if {$functional} {
    foreach port [get_ports -quiet scan_in*] {
        set flops [get_fanout -from $port -endpoints_only -only_cells]
        if {[llength $flops] && [pin_clocks $flops] ne "clk"} {
            lappend crossing_scan_inputs $port
        }
    }
    foreach port [get_ports -quiet scan_out*] {
        set flops [get_fanin -to $port -startpoints_only -only_cells]
        if {[llength $flops] && [pin_clocks $flops] ne "clk"} {
            lappend crossing_scan_outputs $port
        }
    }
}
if {[llength $crossing_scan_inputs]} {
    # Only shift uses a chain that starts on another clock's register, so in the functional modes that path is bounded like a crossing.
    set_max_delay -ignore_clock_latency $clk_period -from $crossing_scan_inputs
    set_false_path -hold -from $crossing_scan_inputs
}
if {[llength $crossing_scan_outputs]} {
    # Only shift uses a chain that ends on another clock's register, so in the functional modes that path is bounded like a crossing.
    set_max_delay -ignore_clock_latency $clk_period -to $crossing_scan_outputs
    set_false_path -hold -to $crossing_scan_outputs
}
