# TAP mode
set sdc_mode tap
source [file join [file dirname [info script]] vlsu.sdc]
