# Small two-level test design in functional mode

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk din}]
set_load 4 [all_outputs]

set_input_delay -clock clk -max 300 [get_ports din]
set_input_delay -clock clk -min 250 [get_ports din]
set_output_delay -clock clk -max 300 [get_ports dout*]
set_output_delay -clock clk -min 0 [get_ports dout*]
