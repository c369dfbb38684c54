# Synthesis of the power revision

set out [lindex $argv 0]
set rtl [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

# Read the slow libraries in three Vt flavours, then the SRAM views, whose units are not the first's
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib

# Bar the cells that release 1.2's synthesis bars. The RVT clock gate, the one that the RTL's own
# gates use, may still be named as the gate of inferred enables.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}
set gate_cell ICGx1_ASAP7_75t_R
set_dont_use -unless_named $gate_cell

# Keep every register under its RTL name and polarity, for the equivalence check
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate each register group that shares an enable, of at least POWER_GATE_MIN_BITS bits. Registers
# behind the RTL's own gates get none, so that no gate stands behind another.
set min_bits [expr {[info exists ::env(POWER_GATE_MIN_BITS)] ? $::env(POWER_GATE_MIN_BITS) : 4}]
set max_bits [expr {[info exists ::env(POWER_GATE_MAX_BITS)] ? $::env(POWER_GATE_MAX_BITS) : 0}]
set_clock_gating -cells $gate_cell -not_behind_gates -min_bits $min_bits -max_bits $max_bits
read_rtl -top vlsu -ignore_assertions {*}$rtl

# Time against the TAP mode, which leaves the MBIST select free and so covers func and mbist
read_sdc -read_dir /opt/signoff $root/constraints/tap.sdc

# Keep instantiated clock gates and clock mux cells as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_rp_clk_mux.* u_tck_mux.*}]

set synth_options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : {}}]
synthesize -stages $out/stages {*}$synth_options

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/vlsu.v
write_register_record $out/registers.tsv
write_hints $out/hints

# Count cells, flops, clock gates and Vt flavours
set total 0
set flops 0
set gates 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    incr total
    if {[string match *_SL $master]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {^ICG} $master]} { incr gates }
}
set report [open $out/counts.txt w]
puts $report [format "cells %d" $total]
puts $report [format "flops %d" $flops]
puts $report [format "clock_gates %d" $gates]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]
close $report
puts "synthesis: [format {%d cells, %d flops, %d clock gates, SLVT %.1f%%} $total $flops $gates [expr {100.0 * $slvt / max($total, 1)}]]"
