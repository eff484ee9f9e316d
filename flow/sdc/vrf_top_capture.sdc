# vrf_top in capture mode

create_clock -name clk -period 1000 [get_ports clk]

# Capture mode: test_mode puts the ring registers on the core clock and bypasses the reset
# synchronizers, and scan_clock_select keeps the core clock on every mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clock_select]
set_case_analysis 0 [get_ports scan_enable]

# The tester keeps the ring still outside functional mode.
set_case_analysis 0 [get_ports {ring_in ring_in_shift ring_in_capture ring_in_update}]

source flow/sdc/vrf_common.sdc

source /opt/signoff/sdc.tcl
source flow/sdc/vrf_top_core_ports.sdc

# Control ring
# Only ring_out is left, and it has half the cycle like any port without a budget of its own.
set_output_delay {*}$core -max 500 [get_ports ring_out]
set_output_delay {*}$core -min 0 [get_ports ring_out]

# ring_rst_n into the first stage of u_ring_state_sync, which runs on the core clock here, as rst_n
# in the port budgets
set_input_delay 0 -clock clk [get_ports ring_rst_n]

# Reset outputs
# With the synchronizers bypassed, rst_n reaches op_ready, texture_ready and operand_valid through
# gates alone. Those outputs are forced low during a reset and nothing samples them until the
# tester releases it, so the paths from the resets to the outputs are false in capture.
set_false_path -from $resets -to [all_outputs]
