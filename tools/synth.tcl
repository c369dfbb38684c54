# Synthesis of the slice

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

# Bar the cells the layout flow bars, and the flops that have no scan twin.
# The full adder is barred too: its CON to SN arc runs output to output, and
# the timing model writer follows no path through it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

# Keep every register under its RTL name and polarity, for the equivalence check
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module when only counting cells by unit
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all
}
read_rtl -top vlsu -ignore_assertions {*}$rtl

# Time against the TAP mode, which leaves the MBIST select free and so covers func and mbist
# The 1066.7 MHz grade sets the clk period in SYNTH_CLK_PERIOD_PS (937.5), which the SDC reads as
# clk_period_ps, as the grade's own files in constraints/1067 do
if {[info exists ::env(SYNTH_CLK_PERIOD_PS)]} {
    set clk_period_ps $::env(SYNTH_CLK_PERIOD_PS)
}
read_sdc -read_dir /opt/signoff $root/constraints/tap.sdc

# Keep instantiated clock gates and clock mux cells as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_rp_clk_mux.* u_tck_mux.*}]

if {[info exists ::env(SYNTH_UNITS)]} {
    synthesize
    report_cell_usage > $out/cell_usage.txt
    exit 0
}
# SYNTH_OPTIONS adds options to the build, such as a higher effort for the 1066.7 MHz grade
set synth_options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : {}}]
synthesize -stages $out/stages {*}$synth_options

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/vlsu.v
write_register_record $out/registers.tsv

# Count cells, flops, Vt flavours and registers by unit
set total 0
set flops 0
set slvt 0
array set unit_flops {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    incr total
    if {[string match *_SL $master]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        set name [get_full_name $cell]
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} { set unit top }
        regsub {\[\d+\]$} $unit {} unit
        incr unit_flops($unit)
    }
}
set report [open $out/counts.txt w]
puts $report [format "cells %d" $total]
puts $report [format "flops %d" $flops]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]
foreach unit [lsort [array names unit_flops]] {
    puts $report [format "flops_%s %d" $unit $unit_flops($unit)]
}
close $report
puts "synthesis: [format {%d cells, %d flops, SLVT %.1f%%} $total $flops [expr {100.0 * $slvt / max($total, 1)}]]"
