# Power by workload phase

set design $::env(POWER_DESIGN)
set vcd $::env(POWER_VCD)
set run_log $::env(POWER_LOG)
set views $::env(POWER_VIEWS)
set report_dir $::env(POWER_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "vlsu_tb/dut"}]
set period_ps [expr {[info exists ::env(POWER_PERIOD_NS)] ? 1000.0 * $::env(POWER_PERIOD_NS) : 1066.7}]
file mkdir $report_dir

# SRAM power of the specification, per macro, for every phase alike
set sram_mw [dict create fakeram_256x64 2.5 fakeregfile_64x64 1.5]

# Phases of the workload run, each from the line that opens it to the line that opens the next. The
# loads with refills are taken over the testbench's own power window, which leaves out their drain.
set phases {
    refill "refill the whole array" "Refill of all 256 lines"
    loads "phase one:" "Loads back to back (four-field, short and mixed, with bubbles)"
    peak "phase two:" "Loads alternating with refills (the peak power window)"
    stores "eight-field 64-bit stores" "Eight-field 64-bit stores"
    bytes "four-field 8-bit unit-stride stores" "Four-field 8-bit stores"
    evicts "evict and compare" "Evicts of the stored lines"
}

# Read the run's log: it must have passed, and it gives the cycle of each phase's start
set file [open $run_log]
set text [read $file]
close $file
if {![regexp -line {^BENCH PASS$} $text]} {
    puts "FAIL power phases: the workload run in $run_log did not pass"
    exit 1
}
foreach {name marker title} $phases {
    if {![regexp -line "^\\\[cycle (\\d+)\\\] $marker" $text -> start_cycle($name)]} {
        puts "FAIL power phases: no line for the phase '$marker' in $run_log"
        exit 1
    }
}
if {![regexp -line {^FIGURE cycles (\d+)$} $text -> last_cycle]
    || ![regexp -line {^FIGURE power_from_ns ([\d.]+)$} $text -> peak_from_ns]
    || ![regexp -line {^FIGURE power_to_ns ([\d.]+)$} $text -> peak_to_ns]} {
    puts "FAIL power phases: the run's cycle count or power window is missing from $run_log"
    exit 1
}

# Turn cycles into dump times. The testbench toggles clk every half period rounded to 1 ps, and a
# phase line is printed at the falling edge after its rising edge, so cycle N ends at N periods.
set half_ps [expr {round($period_ps / 2.0)}]
proc cycle_ps {cycle} {
    return [expr {2 * $::half_ps * $cycle}]
}
set windows {}
set names {}
foreach {name marker title} $phases {
    lappend names $name
}
foreach {name marker title} $phases {
    if {$name eq "peak"} {
        lappend windows $name [expr {round($peak_from_ns * 1000.0)}] [expr {round($peak_to_ns * 1000.0)}] $title
        continue
    }
    set next [lindex $names [expr {[lsearch $names $name] + 1}]]
    set end_cycle [expr {$next eq "" ? $last_cycle : $start_cycle($next)}]
    lappend windows $name [cycle_ps $start_cycle($name)] [cycle_ps $end_cycle] $title
}
lappend windows run [cycle_ps $start_cycle(refill)] [cycle_ps $last_cycle] "Whole run after reset"

# Read the typical corner and the routed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}

# The SRAM views carry no internal power or leakage, so that the specified figure is not counted twice.
read_liberty $views/fakeram_256x64.lib
read_liberty $views/fakeregfile_64x64.lib
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
puts "power phases: $design, activity from $vcd"

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $report_dir/typical.spef
write_spef $spef
read_spef $spef
file delete $spef

# Constrain the functional mode with the clock tree propagated
set sdc_mode func
source constraints/vlsu.sdc
set_propagated_clock [all_clocks]

# Count the macros for the specified SRAM power
set sram_total_mw 0.0
set macro_counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        dict incr macro_counts $master
        set sram_total_mw [expr {$sram_total_mw + [dict get $sram_mw $master]}]
    }
}
puts "power phases: SRAMs [join [lmap {master count} $macro_counts {format "%d x %s" $count $master}] {, }], $sram_total_mw mW as specified"
if {[dict size $macro_counts] != 2} {
    puts "FAIL power phases: expected both SRAM macros in the layout, found [dict keys $macro_counts]"
    exit 1
}

# Take the groups' totals, in mW, from the power report
proc group_power {} {
    with_output_to_variable report {report_power -digits 4}
    set result {}
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
            puts "FAIL power phases: no $group line in the power report"
            exit 1
        }
        dict set result $group [expr {1000.0 * $watts}]
    }
    return $result
}

# Window the dump on each phase and report the groups
set rows {}
foreach {name from_ps to_ps title} $windows {
    puts [format "power phases: %s, %.1f to %.1f ns" $name [expr {$from_ps / 1000.0}] [expr {$to_ps / 1000.0}]]
    read_vcd -scope $scope -begin_time $from_ps -end_time $to_ps $vcd
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
        puts "FAIL power phases: the dump annotated no pin in $name (scope $scope)"
        exit 1
    }
    regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
    if {$unannotated > 0.01 * ($annotated + $unannotated)} {
        puts "FAIL power phases: $unannotated pins without activity from the dump in $name"
        exit 1
    }
    set power [group_power]
    set total [expr {[dict get $power Total] + $sram_total_mw}]
    puts [format "power phases: %s: registers %.2f, clock %.2f, logic %.2f, SRAM outputs %.2f, total %.2f mW with the SRAMs" \
        $name [dict get $power Sequential] [dict get $power Clock] [dict get $power Combinational] [dict get $power Macro] $total]
    lappend rows [list $title [expr {$from_ps / 1000.0}] [expr {$to_ps / 1000.0}] \
        [expr {round(($to_ps - $from_ps) / (2.0 * $half_ps))}] \
        [dict get $power Sequential] [dict get $power Clock] [dict get $power Combinational] \
        [dict get $power Macro] $sram_total_mw $total $unannotated]
}

# Write the table as tab-separated values and as a list-table
set tsv [open $report_dir/power_phases.tsv w]
puts $tsv [join {phase from_ns to_ns cycles registers_mw clock_mw logic_mw sram_outputs_mw srams_specified_mw total_mw unannotated_pins} \t]
foreach row $rows {
    puts $tsv [join $row \t]
}
close $tsv

set table [open $report_dir/power_phases.rst w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {Phase "Window (ns)" Cycles "Registers (mW)" "Clock (mW)" "Logic (mW)" "SRAM outputs (mW)" \
    "SRAMs, specified (mW)" "Total (mW)"} {
    puts $table [expr {$heading eq "Phase" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
    lassign $row title from_ns to_ns cycles registers clock logic outputs srams total
    puts $table "   * - $title"
    puts $table [format "     - %.1f to %.1f" $from_ns $to_ns]
    puts $table [format "     - %d" $cycles]
    foreach value [list $registers $clock $logic $outputs $srams $total] {
        puts $table [format "     - %.2f" $value]
    }
}
close $table
puts "power phases: table in $report_dir/power_phases.rst and $report_dir/power_phases.tsv"
