# Constraints of one mode, written out on the routed block

set mode $::env(SDC_MODE)
set design $::env(SDC_DESIGN)
set written $::env(SDC_OUT)

# Load both corners, each with its own parasitics, so that the port budgets
# take the register nearest the mean clock arrival at either corner
define_corners SS FF
foreach corner {SS FF} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_db $design
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# Read the mode against the built tree, then the wires again for the loads it sets
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? [file normalize $::env(SDC_DIR)] : [file join [file dirname [info script]] .. constraints]}]
read_sdc [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}
write_sdc -digits 4 $written
puts "constraints: $mode written to $written"
