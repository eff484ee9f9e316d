# vrf_top port budgets on the core clock, for functional and capture mode

set core [at_mean_arrival clk]

# Decoded op
set op_inputs [get_ports {op_valid op_group* op_source_* op_destination* op_mask*}]
set_input_delay {*}$core -max 500 $op_inputs
set_input_delay {*}$core -min 0 $op_inputs
set_output_delay {*}$core -max 500 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# Operands to the ALU
set operands [get_ports operand_*]
set_output_delay {*}$core -max 400 $operands
set_output_delay {*}$core -min 0 $operands

# ALU result
set results [get_ports result_*]
set_input_delay {*}$core -max 450 $results
set_input_delay {*}$core -min 0 $results

# Texture return
set texture_inputs [get_ports {texture_valid texture_group* texture_register* texture_mask* texture_data*}]
set_input_delay {*}$core -max 550 $texture_inputs
set_input_delay {*}$core -min 0 $texture_inputs
set_output_delay {*}$core -max 550 [get_ports texture_ready]
set_output_delay {*}$core -min 0 [get_ports texture_ready]

# Scan ports
# The tester uses them only in shift, where they have its 1.6 ns. Outside shift scan_enable is
# held low, so no flop selects SI and scan_out is not read. A false path would leave the
# partitions' scan_in pins without a constrained arrival, so the ports keep half the cycle,
# as every other port, and scan_in gets a second cycle to reach partitions up to 700 um east.
# The testbench asserts that scan_enable changes only with every clock stopped, so it is low
# for the whole of any func or capture burst.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_multicycle_path 2 -setup -from [get_ports scan_in*]
set_multicycle_path 1 -hold -from [get_ports scan_in*]

# Resets
# Both resets are asserted asynchronously. Their paths to the synchronizers, and in test mode
# straight to the registers, are bounded to one core cycle and have no hold check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
# rst_n is also the only input of the first stage of u_counter_reset_sync, and an endpoint that only
# a port without a clock reaches counts as unconstrained. The port takes the core clock at 0 ps from
# its source, so that the bound above still counts from the port's own edge. Counted from the
# registers' mean arrival, as the other ports are, every reset path would start a whole clock tree
# later and miss the bound. ring_rst_n takes the ring's clock in each mode's file.
set_input_delay 0 -clock clk [get_ports rst_n]
