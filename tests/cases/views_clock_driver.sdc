# Timing views with the clock ports driven, which the model check must reject
source [file join [file dirname [info script]] .. .. constraints views.sdc]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rp_clk tck}]
