# vrf_top in shift mode

# Four phases of the 250 MHz shift clock, 1 ns apart. The top and partition 0 shift on phase 0,
# partition q on phase q.
create_clock -name scan_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]

# Shift mode: every clock mux passes its scan clock and the ring registers follow phase 0.
# scan_enable stays free, so shift and functional paths are both timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_clock_select]

# The tester keeps the ring still outside functional mode.
set_case_analysis 0 [get_ports {ring_in ring_in_shift ring_in_capture ring_in_update}]

# The tester keeps both resets released while shifting. In test mode they bypass the
# synchronizers, so a reset would clear registers in the middle of a shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source flow/sdc/vrf_common.sdc

source /opt/signoff/sdc.tcl
set phase0 [at_mean_arrival scan_clk0]

# Partition registers
# The top has no register on scan_clk1 to scan_clk3, and the mean arrival leaves hardened blocks
# out, so it would count those clocks from their source: half a nanosecond and the partition's
# whole tree ahead of the registers that the scan inputs and the slices meet, which asked for
# 0.7 ns of hold delay on each bit (run R5). There the budgets count from the partition's
# registers instead: the arrival at its clock pin, which the top's tree sets, plus the mean
# latency behind the pin that the partition's own run writes for each corner. Flat timing finds
# the partition's registers itself.
set quadrant_latency_file [expr {[info exists ::env(QUADRANT_DIR)] ? "$::env(QUADRANT_DIR)/clock_latency.tcl" : "build/vrf_quadrant/clock_latency.tcl"}]
# Sign-off reads one corner a session (SIGNOFF_ROLE) and takes that corner's latency for both
# bounds. The flow's sessions load the slow and fast corners together, and one figure can't serve
# both: with the slow latency for -min as well, R29's route read shift hold -126.3 ps at operand_0[433],
# an output of partition 1, where the slow and fast latencies differ by 155 ps, and the
# scan inputs' hold at the fast corner read that much too well. So the flow takes the slow latency
# for -max and the fast one for -min; hold at the slow corner on these ports then reads by the same
# difference too well in the flow, and only sign-off's reading counts there.
set latency_corners [expr {[info exists ::env(SIGNOFF_ROLE)] ? [list $::env(SIGNOFF_ROLE) $::env(SIGNOFF_ROLE)] : {slow fast}}]
# The file sets quadrant_latency, one figure a corner; it is read once here.
set quadrant_latency [dict create]
if {[file exists $quadrant_latency_file]} { source $quadrant_latency_file }

# {phase arguments, offset in ps for -max, offset in ps for -min} for the registers of partition q
proc partition_phase {quadrant} {
  global quadrant_latency_file latency_corners quadrant_latency
  set phase [at_mean_arrival scan_clk$quadrant]
  # Before the tree (no driver of the partition's clock pin yet) every clock is ideal
  if {"-reference_pin" in $phase || ![llength [get_cells -quiet partition_clock_$quadrant]]} {
    return [list $phase 0.0 0.0]
  }
  set offsets {}
  foreach corner $latency_corners {
    if {![dict exists $quadrant_latency $corner]} {
      error "no partition clock latency at $corner ($quadrant_latency_file)"
    }
    lappend offsets [dict get $quadrant_latency $corner]
  }
  return [list [list -clock scan_clk$quadrant -reference_pin [get_pins u_quadrant$quadrant/clk]] {*}$offsets]
}

# Scan inputs
# scan_in[j] is timed against the phase of its first register, in partition j div 4.
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  lassign [partition_phase $quadrant] phase behind_max behind_min
  set chains [get_ports [lmap chain {0 1 2 3} { format "scan_in\[%d\]" [expr {4 * $quadrant + $chain}] }]]
  set_input_delay {*}$phase -max [expr {1600 + $behind_max}] $chains
  set_input_delay {*}$phase -min $behind_min $chains
}

# Scan outputs, which every chain reaches from top registers on phase 0
set_output_delay {*}$phase0 -max 1600 [get_ports scan_out*]
set_output_delay {*}$phase0 -min 0 [get_ports scan_out*]

# Scan enable
set_input_delay {*}$phase0 -max 1600 [get_ports scan_enable]
set_input_delay {*}$phase0 -min 0 [get_ports scan_enable]

# scan_enable reaches registers on all four phases. The test clock controller changes it only
# while every clock is stopped low and runs whole shift cycles, so each later phase first samples
# it a full cycle after its nearest edge, and the old value is never needed after the change.
set later_phases [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_multicycle_path -setup 2 -from [get_ports scan_enable] -to $later_phases
set_multicycle_path -hold 1 -from [get_ports scan_enable] -to $later_phases

# Functional ports
# They have half the shift cycle against the phase of the registers they meet: phase 0 for the
# top's own, phase q for quadrant q's slice of the wide buses.
set op_inputs [get_ports {op_valid op_group* op_source_* op_destination* op_mask*}]
set texture_inputs [get_ports {texture_valid texture_group* texture_register* texture_mask* texture_data*}]
set_input_delay {*}$phase0 -max 2000 [concat $op_inputs $texture_inputs]
set_input_delay {*}$phase0 -min 0 [concat $op_inputs $texture_inputs]
set top_outputs [get_ports {op_ready texture_ready operand_valid operand_group* operand_destination* ring_out}]
set_output_delay {*}$phase0 -max 2000 $top_outputs
set_output_delay {*}$phase0 -min 0 $top_outputs

proc quadrant_bits {bus quadrant} {
  set names {}
  for {set bit [expr {256 * $quadrant}]} {$bit < 256 * ($quadrant + 1)} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return [get_ports $names]
}

for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  lassign [partition_phase $quadrant] phase behind_max behind_min
  set slice_inputs [quadrant_bits result_data $quadrant]
  set_input_delay {*}$phase -max [expr {2000 + $behind_max}] $slice_inputs
  set_input_delay {*}$phase -min $behind_min $slice_inputs
  set slice_outputs [concat [quadrant_bits operand_0 $quadrant] [quadrant_bits operand_1 $quadrant] [quadrant_bits operand_2 $quadrant]]
  set_output_delay {*}$phase -max [expr {2000 - $behind_max}] $slice_outputs
  set_output_delay {*}$phase -min [expr {-$behind_min}] $slice_outputs
}

# result_valid goes to all four partitions, so no one budget suits every phase. Shift ignores it
# (scan_enable holds the result clock gates open and the stage-load flops take SI), and capture
# runs on the core clock, so the later phases may take it one shift cycle late.
set_input_delay {*}$phase0 -max 2000 [get_ports result_valid]
set_input_delay {*}$phase0 -min 0 [get_ports result_valid]
set_multicycle_path -setup 2 -from [get_ports result_valid] -to $later_phases
set_multicycle_path -hold 1 -from [get_ports result_valid] -to $later_phases
