# Worst setup and hold of a routed database on its own extracted parasitics, in a session of its own
# The ECO compares its routed result with its input this way. Extraction in the ECO's own session
# changed the database under the router (extract.tcl), so it runs here.

source flow/scripts/common.tcl
read_db $::env(ESTIMATE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ESTIMATE_SPEF)
read_corner_views
set ::clock_tree_built 1
read_mode_sdc_on_parasitics func $::env(ESTIMATE_SPEF)
unset_case_analysis [get_ports scan_enable]
puts [format "EXTRACTED_TIMING setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# Pins over their slew limit in this mode, for the ECO's log (sign-off judges them in every mode)
puts "EXTRACTED_SLEW [sta::max_slew_violation_count] pins over their slew limit"
