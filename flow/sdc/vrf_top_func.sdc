# vrf_top in functional mode

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode: the clock muxes pass clk and ring_clk, and nothing shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clock_select]
set_case_analysis 0 [get_ports scan_enable]

source flow/sdc/vrf_common.sdc

source /opt/signoff/sdc.tcl
source flow/sdc/vrf_top_core_ports.sdc

# Control ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_in_shift ring_in_capture ring_in_update}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# ring_rst_n into the first stage of u_ring_state_sync, as rst_n in the port budgets
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Ring crossings
# ring_clk is asynchronous to clk. Request, acknowledge, transfer register and counter snapshot
# cross through synchronizers or held registers, so each direction is bounded to one core cycle
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
