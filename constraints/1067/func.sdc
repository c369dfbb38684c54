# The 1066.7 MHz grade: the func constraints of the 937.5 MHz grade with clk at 937.5 ps
set clk_period_ps 937.5
source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
