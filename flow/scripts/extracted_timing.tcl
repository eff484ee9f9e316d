# Worst setup and hold of a routed database on its own extracted parasitics, in a session of its own
# The ECO compares its routed result with its input this way. Extraction in the ECO's own session
# changed the database under the router (extract.tcl), so it runs here. With ESTIMATE_MODE set to a
# test mode it reads the extraction at ESTIMATE_SPEF that a func run wrote, and keeps scan_enable as
# that mode's constraints set it, as sign-off reads them.

source flow/scripts/common.tcl
read_db $::env(ESTIMATE_DB)
set mode [expr {[info exists ::env(ESTIMATE_MODE)] ? $::env(ESTIMATE_MODE) : "func"}]
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ESTIMATE_SPEF)
}
read_corner_views
set ::clock_tree_built 1
read_mode_sdc_on_parasitics $mode $::env(ESTIMATE_SPEF)
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_enable]
}
puts [format "EXTRACTED_TIMING setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# Pins over their slew limit in this mode, for the ECO's log (sign-off judges them in every mode)
puts [format "EXTRACTED_TNS setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "EXTRACTED_SLEW [sta::max_slew_violation_count] pins over their slew limit"
