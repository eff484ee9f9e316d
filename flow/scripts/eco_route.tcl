# Routing of the nets that the timing ECO changed, then its extracted timing

source flow/scripts/common.tcl
read_db $build_dir/eco_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  stage_error "unrouted nets remain after the ECO"
}
write_db $build_dir/eco.odb

read_corner_views
set ::clock_tree_built 1
read_mode_sdc func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
unset_case_analysis [get_ports scan_enable]
report_worst_slack -max
report_worst_slack -min
report_tns
