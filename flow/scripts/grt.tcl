# Global routing, then repair on its parasitics

source flow/scripts/common.tcl
read_db $build_dir/cts.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func

source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_max_fanout 24 [current_design]

# Routing
# The channels between the SRAM columns carry most of the partition's vertical wiring. With
# the stock 25% of each layer held back, the router stayed at about 8,700 overflows there and
# did not converge; holding back 10% (flow/scripts/grt_layers.tcl) left 742 after two passes.
pin_access
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with scan_enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
set_placement_padding -global -left 1 -right 1
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $build_dir/grt.odb
