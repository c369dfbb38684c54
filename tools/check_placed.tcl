# Placed design checks for CI

set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0

proc verdict {name ok text} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr failures }
}

# Read the placed design with the flow's libraries and constraints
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
read_def $::env(PLACED_DEF)
read_sdc constraints/flow.sdc
set block [ord::get_db_block]

# Constraints that name nothing, in the flow's logs
set unmatched {}
set logs [lsort [glob -nocomplain $::env(FLOW_LOGS)/*.log]]
verdict flow_logs [expr {[llength $logs] > 0}] "[llength $logs] logs in $::env(FLOW_LOGS)"
foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            lappend unmatched "[file tail $log]: $line"
        }
    }
    close $channel
}
verdict constraints [expr {![llength $unmatched]}] "[llength $unmatched] constraints name nothing"
foreach line [lrange $unmatched 0 9] { puts "     $line" }

# Unconstrained endpoints. The reset synchronizers' first stages are bounded by set_max_delay alone.
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.txt
set unconstrained {}
set channel [open $report_dir/check_setup.txt]
set listing 0
foreach line [split [read $channel] \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
        if {![regexp {reset_sync\.stage1\$[^/]*/D$} $pin]} { lappend unconstrained $pin }
    } else {
        set listing 0
    }
}
close $channel
verdict endpoints [expr {![llength $unconstrained]}] "[llength $unconstrained] unconstrained endpoints"
foreach pin [lrange $unconstrained 0 9] { puts "     $pin" }

# Macros: placed, in the core, on the allowed orientations, apart from each other
set core [$block getCoreArea]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend bad_macros "$name unplaced" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad_macros "$name [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "$name outside the core"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad_macros "$name overlaps $other"
        }
    }
    lappend macros $name $box
}
verdict macros [expr {![llength $bad_macros]}] "[expr {[llength $macros] / 2}] macros, [llength $bad_macros] illegal"
foreach line [lrange $bad_macros 0 9] { puts "     $line" }

# Placement legality of every cell
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

# Supply pins: every cell's power and ground pin on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {![llength $open_supplies]}] "[llength $open_supplies] supply pins unconnected"
foreach pin [lrange $open_supplies 0 9] { puts "     $pin" }

puts "placed checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
