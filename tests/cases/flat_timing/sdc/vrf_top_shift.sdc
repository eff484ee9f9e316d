# Small two-level test design in shift mode, one phase for each partition

create_clock -name scan_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_case_analysis 1 [get_ports test_mode]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_clk* din}]
set_load 4 [all_outputs]

set_input_delay -clock scan_clk0 -max 1600 [get_ports din]
set_input_delay -clock scan_clk0 -min 250 [get_ports din]
set_output_delay -clock scan_clk0 -max 1600 [get_ports dout*]
set_output_delay -clock scan_clk0 -min 0 [get_ports dout*]
