# Timing views with the clock ports driven, which the model check must reject
set sdc_mode flow
source [file join [file dirname [info script]] .. .. constraints vlsu.sdc]
