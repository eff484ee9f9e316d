# Constraints of the model check's test block, in the form that the hand-off writes them

current_design vrf_top
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[*]}]
set_input_delay 60.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {din[*]}]
set_output_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout[*]}]
set_output_delay -50.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dout[*]}]
set_load -pin_load 4.0000 [get_ports {dout[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {din[*]}]
