# Clock insertion delay, skew and mean arrival of clk

set insertion_limit 350.0
set skew_limit 80.0

# Take the layout, the mode and its constraints from the environment
set mode $::env(CLOCK_MODE)
set design $::env(CLOCK_DESIGN)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/own_checks/clock"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    puts "FAIL clock tree $mode: corner $corner is neither SS nor FF"
    exit 1
}
file mkdir $report_dir

# Name FF in the result lines and files, and leave the SS lines as the own checks read them
set label [expr {$corner eq "SS" ? $mode : "$mode $corner"}]
set suffix [string map {" " _} $label]

# Read the corner's libraries and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
read_sdc $sdc
puts "clock tree: $design, mode $mode, corner $corner, constraints $sdc"

# Refuse a database without a tree, unless this is a smoke run with ideal clocks
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set direct_loads [llength [$clock_net getITerms]]
if {$ideal} {
    puts "clock tree: ideal clocks, a smoke run of the script only, no figure below is a measurement"
} elseif {$direct_loads > 64} {
    puts "FAIL clock tree $label: the clk port drives $direct_loads pins directly, so this database has no clock tree"
    exit 1
}

# Take parasitics from the routed wires, else from the placement. A DEF brings no layer resistance,
# so set the platform's values first, which the routed database already holds. The rules file has a
# single model (index 0), which serves SS and FF alike.
if {!$ideal} {
    source $platform/setRC.tcl
    if {[$clock_net getWire] ne "NULL"} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef $report_dir/$suffix.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
        puts "clock tree: parasitics extracted from the routed wires"
    } else {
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
# every branch alike and is not counted as skew. The mean below takes each register at the edge
# that opens it instead, which for a DLL latch is the fall.
set sinks {}
set other_clock {}
set unclocked {}
set kinds {}
set register_arrivals {}
foreach pin $sink_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "f" : "r"}]
    set opening_edge [expr {[regexp {^(SDFL|DFFL|DLL)} $master] ? "f" : "r"}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set latency ""
    set earliest_open ""
    set latest_open ""
    foreach line [split $text \n] {
        if {![regexp {\(clk ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> source rise_early rise_late fall_early fall_late]} {
            continue
        }
        set times(r) [list $rise_early $rise_late]
        set times(f) [list $fall_early $fall_late]
        set late [lindex $times($pin_edge) 1]
        if {[string is double -strict $late]} {
            set value [expr {$late - $edge_time($source)}]
            if {$latency eq "" || $value > $latency} {
                set latency $value
            }
        }
        lassign $times($opening_edge) early late
        if {[string is double -strict $early] && [string is double -strict $late]} {
            set early [expr {$early - $edge_time($source)}]
            set late [expr {$late - $edge_time($source)}]
            if {$earliest_open eq "" || $early < $earliest_open} {
                set earliest_open $early
            }
            if {$latest_open eq "" || $late > $latest_open} {
                set latest_open $late
            }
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
    set arrival ""
    if {$kind ne "macro clock pins" && $earliest_open ne ""} {
        set arrival [format %.3f [expr {($earliest_open + $latest_open) / 2.0}]]
        lappend register_arrivals $arrival
    }
    lappend sinks [list [get_full_name $pin] $master $pin_edge $latency $arrival]
}

# Write every sink with its arrival
set ordered [lsort -real -index 3 $sinks]
set table [open $report_dir/clock_sinks_$suffix.tsv w]
puts $table "pin\tcell\tedge\tlatency_ps\tarrival_ps"
foreach sink $ordered {
    puts $table [join $sink \t]
}
close $table

if {![llength $sinks]} {
    puts "FAIL clock tree $label: no clk sink found"
    exit 1
}
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set insertion [lindex $latest 3]
set skew [expr {$insertion - [lindex $earliest 3]}]
set counts [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]
puts "clock tree: [llength $sinks] clk sinks ($counts), table in $report_dir/clock_sinks_$suffix.tsv"
puts [format "clock tree: earliest %.1f ps at %s" [lindex $earliest 3] [lindex $earliest 0]]
puts [format "clock tree: latest %.1f ps at %s" [lindex $latest 3] [lindex $latest 0]]

# Average the flop and latch clock pins as sign-off's clock figures do. Macros are left out, and each
# pin counts midway between its earliest early and latest late arrival, with the 5% derate in. The late
# arrival alone reads 23 ps high at SS and 12 ps at FF. On release 1.2's routed layout the mean came
# within 0.4 ps of sign-off's at SS and FF in func and shift, and every pin within 3 ps.
if {[llength $register_arrivals]} {
    set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    puts [format "clock tree: mean arrival %s %s: %.1f ps over %d flop and latch clock pins" \
        $mode $corner $mean_arrival [llength $register_arrivals]]
}
if {[llength $other_clock]} {
    puts "clock tree: [llength $other_clock] register clock pins take another clock in this mode, first [lindex $other_clock 0]"
}

# Judge the figures. A register that no clock reaches leaves the figures incomplete.
if {[llength $unclocked]} {
    puts "FAIL clock tree $label: [llength $unclocked] register clock pins have no arrival of their active edge, first [lindex $unclocked 0]"
    exit 1
}
set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
if {$ideal} {
    puts [format "SMOKE insertion delay %s: %.1f ps, skew %.1f ps, with ideal clocks" $label $insertion $skew]
    exit 0
}
puts [format "%s insertion delay %s: %.1f ps (at most %.0f)" [expr {$insertion_ok ? "PASS" : "FAIL"}] $label $insertion $insertion_limit]
puts [format "%s skew %s: %.1f ps (at most %.0f)" [expr {$skew_ok ? "PASS" : "FAIL"}] $label $skew $skew_limit]

# Hold the mean arrival to its reference for this corner, when one is given
set arrival_ok 1
if {[info exists ::env(CLOCK_ARRIVAL_PS)]} {
    set reference $::env(CLOCK_ARRIVAL_PS)
    set tolerance [expr {[info exists ::env(CLOCK_ARRIVAL_TOLERANCE_PS)] ? $::env(CLOCK_ARRIVAL_TOLERANCE_PS) : 5.0}]
    if {![string is double -strict $reference] || ![string is double -strict $tolerance]} {
        puts "FAIL mean arrival $mode $corner: reference '$reference' ps or tolerance '$tolerance' ps is not a number"
        exit 1
    }
    if {![info exists mean_arrival]} {
        puts "FAIL mean arrival $mode $corner: no flop or latch clock pin has an arrival"
        exit 1
    }
    set offset [expr {abs($mean_arrival - $reference)}]
    set arrival_ok [expr {$offset <= $tolerance}]
    if {$arrival_ok} {
        puts [format "PASS mean arrival %s %s: %.1f ps (reference %.1f ps, within %g)" \
            $mode $corner $mean_arrival $reference $tolerance]
    } else {
        puts [format "FAIL mean arrival %s %s: %.1f ps (reference %.1f ps, %.1f ps off, more than %g)" \
            $mode $corner $mean_arrival $reference $offset $tolerance]
    }
}
exit [expr {$insertion_ok && $skew_ok && $arrival_ok ? 0 : 1}]
