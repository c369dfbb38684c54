# Clock insertion delay and skew of clk

set insertion_limit 350.0
set skew_limit 80.0

# Take the layout, the mode and its constraints from the environment
set mode $::env(CLOCK_MODE)
set design $::env(CLOCK_DESIGN)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/own_checks/clock"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
file mkdir $report_dir

# Read the slow corner and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
read_sdc $sdc
puts "clock tree: $design, mode $mode, constraints $sdc"

# Refuse a database without a tree, unless this is a smoke run with ideal clocks
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set direct_loads [llength [$clock_net getITerms]]
if {$ideal} {
    puts "clock tree: ideal clocks, a smoke run of the script only, no figure below is a measurement"
} elseif {$direct_loads > 64} {
    puts "FAIL clock tree $mode: the clk port drives $direct_loads pins directly, so this database has no clock tree"
    exit 1
}

# Take parasitics from the routed wires, else from the placement
if {!$ideal} {
    if {[$clock_net getWire] ne "NULL"} {
        define_process_corner -ext_model_index 0 slow
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef $report_dir/$mode.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
        puts "clock tree: parasitics extracted from the routed wires"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "clock tree: parasitics estimated from the placement"
    }
    set_propagated_clock [all_clocks]
}

# Edge times of clk in this mode
set clock [get_clocks clk]
set period [get_property $clock period]
set edge_time(^) 0.0
set edge_time(v) [expr {$period / 2.0}]

# Find the register, latch and macro clock pins that clk reaches in this mode
set sink_pins [all_registers -clock clk -clock_pins]

# Add every clock pin of the macros, since a macro with two clock pins shows one above
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock] && $pin ni $sink_pins} {
                lappend sink_pins $pin
            }
        }
    }
}

# Take the arrival of each sink's active edge. Negative-edge flops count at their falling edge,
# every other sink at its rising edge. Skew compares the late arrivals, so the 5% derate scales
# every branch alike and is not counted as skew.
set sinks {}
set other_clock {}
set unclocked {}
set kinds {}
foreach pin $sink_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "f" : "r"}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set latency ""
    foreach line [split $text \n] {
        if {![regexp {\(clk ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> source rise_early rise_late fall_early fall_late]} {
            continue
        }
        set late [expr {$pin_edge eq "r" ? $rise_late : $fall_late}]
        if {![string is double -strict $late]} continue
        set value [expr {$late - $edge_time($source)}]
        if {$latency eq "" || $value > $latency} {
            set latency $value
        }
    }
    if {$latency eq ""} {
        if {[regexp {\((?!clk )\S+ [\^v]\)} $text] && ![regexp {\(clk [\^v]\)} $text]} {
            lappend other_clock [get_full_name $pin]
        } else {
            lappend unclocked [get_full_name $pin]
        }
        continue
    }
    set kind [expr {[regexp {^(fakeram|fakeregfile)} $master] ? "macro clock pins" : [regexp {^D[LH]L} $master] ? "latches" : "flops"}]
    dict incr kinds $kind
    lappend sinks [list [get_full_name $pin] $master $pin_edge $latency]
}

# Write every sink with its arrival
set ordered [lsort -real -index 3 $sinks]
set table [open $report_dir/clock_sinks_$mode.tsv w]
puts $table "pin\tcell\tedge\tlatency_ps"
foreach sink $ordered {
    puts $table [join $sink \t]
}
close $table

if {![llength $sinks]} {
    puts "FAIL clock tree $mode: no clk sink found"
    exit 1
}
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set insertion [lindex $latest 3]
set skew [expr {$insertion - [lindex $earliest 3]}]
set counts [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]
puts "clock tree: [llength $sinks] clk sinks ($counts), table in $report_dir/clock_sinks_$mode.tsv"
puts [format "clock tree: earliest %.1f ps at %s" [lindex $earliest 3] [lindex $earliest 0]]
puts [format "clock tree: latest %.1f ps at %s" [lindex $latest 3] [lindex $latest 0]]
if {[llength $other_clock]} {
    puts "clock tree: [llength $other_clock] register clock pins take another clock in this mode, first [lindex $other_clock 0]"
}

# Judge the figures. A register that no clock reaches leaves the figures incomplete.
if {[llength $unclocked]} {
    puts "FAIL clock tree $mode: [llength $unclocked] register clock pins have no arrival of their active edge, first [lindex $unclocked 0]"
    exit 1
}
set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
if {$ideal} {
    puts [format "SMOKE insertion delay %s: %.1f ps, skew %.1f ps, with ideal clocks" $mode $insertion $skew]
    exit 0
}
puts [format "%s insertion delay %s: %.1f ps (at most %.0f)" [expr {$insertion_ok ? "PASS" : "FAIL"}] $mode $insertion $insertion_limit]
puts [format "%s skew %s: %.1f ps (at most %.0f)" [expr {$skew_ok ? "PASS" : "FAIL"}] $mode $skew $skew_limit]
exit [expr {$insertion_ok && $skew_ok ? 0 : 1}]
