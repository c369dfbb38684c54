# Setup endpoints near the clk period in one mode, on a placed, globally routed or routed stage
#
# Run by the flow's 'run' target (tools/vlsu_1067.mk, path-classes), one session a mode, so that a
# mode's constraints never mix with another's. PATH_MODE names the mode, PATH_ODB the stage,
# PATH_WIRES is 'global_routing', 'placement' or 'spef' (the extracted wires of PATH_SPEF),
# PATH_SHARE the share of the period within which an endpoint is listed, and PATH_REPORT the TSV
# written: mode, slack in ps, start and end pin.

source $::env(SCRIPTS_DIR)/load.tcl
# The session reads only the mode's own constraints, against the built tree
set mode $::env(PATH_MODE)
set sdc path_classes_$mode.sdc
set handle [open $::env(RESULTS_DIR)/$sdc w]
puts $handle "set ::clock_tree_built 1"
puts $handle "source [file join [file dirname $::env(FLOW_SDC_FILE)] $mode.sdc]"
close $handle
load_design $::env(PATH_ODB) $sdc
set_propagated_clock [all_clocks]
if {$::env(PATH_WIRES) eq "spef"} {
  read_spef $::env(PATH_SPEF)
} else {
  estimate_parasitics -$::env(PATH_WIRES)
}

set period [get_property [get_clocks clk] period]
set limit [expr {$::env(PATH_SHARE) * $period}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set out [open $::env(PATH_REPORT) w]
puts $out "mode\tslack_ps\tstart\tend\tstart_clock\tend_clock"
set count 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property [get_property $path startpoint_clock] name]
  set end_clock [get_property [get_property $path endpoint_clock] name]
  puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s" $mode [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] $start_clock $end_clock]
  incr count
}
close $out
puts [format "Path classes: mode %s, clk period %.1f ps, %d endpoints within %.1f ps, worst %.1f ps" \
  $mode $period $count $limit [expr {$count ? [get_property [lindex $paths 0] slack] : 0}]]
