# Small test partition in shift mode

create_clock -name clk -period 4000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk d_in}]
set_load 4 [all_outputs]

set_input_delay -clock clk -max 1600 [get_ports d_in]
set_input_delay -clock clk -min 250 [get_ports d_in]
set_output_delay -clock clk -max 1600 [get_ports q_out]
set_output_delay -clock clk -min 0 [get_ports q_out]
