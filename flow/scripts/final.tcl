# Fill, then the level's final database, netlist, DEF and parasitics

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
# The last ECO round that make was told to run (FINAL_INPUT, from ECO_ROUNDS in the Makefile)
read_db $build_dir/$::env(FINAL_INPUT).odb
set block [ord::get_db_block]
check_synchronizers final

# Fill cells only: decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  stage_error "unrouted nets in the final database"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
if {$level eq "vrf_quadrant"} {
  write_abstract_lef -bloat_occupied_layers $quadrant_lef
}

# Parasitics from the kit's extraction rules, which hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Timing at both corners on the extracted parasitics
read_corner_views
set ::clock_tree_built 1
read_mode_sdc_on_parasitics func $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -setup
report_clock_skew -hold
report_design_area

# Picture of the routed level
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png
