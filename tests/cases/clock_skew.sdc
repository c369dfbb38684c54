# Clock of the unbalanced tree case
create_clock -name clk -period 1066.7 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
