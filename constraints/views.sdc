# Timing views of the block, with scan_en free and the clock ports undriven
set sdc_mode flow
set timing_view 1
source [file join [file dirname [info script]] vlsu.sdc]
