# Worst setup and hold of a routed database on the global route's estimates, in a session of its own
# The ECO compares its result with its input on these estimates. In the ECO's own session the
# extracted parasitics are read for the repair, and the resizer stops with EST-0104 (inconsistent
# parasitics state) when global-route estimates were set up before them, so the input is measured
# here. A routed database gives the global router its guides back.

source flow/scripts/common.tcl
read_db $::env(ESTIMATE_DB)
read_corner_views
set ::clock_tree_built 1
read_mode_sdc func
source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
# Port budgets again on these estimates, as the global-route stage and sign-off take them: read
# before them, the reference register was picked with no wire, and on R24's route the texture
# inputs' budgets started 57 ps later than on the extraction (969.8 against 912.4 ps at SS).
read_mode_sdc func
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_enable]
puts [format "GLOBAL_ROUTE_ESTIMATE setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# With ESTIMATE_CELLS_OUT set, the ECO's own data-path cells (hold_pin_N and slew_mid_N) on the
# worst path of each endpoint under ESTIMATE_SLACK_LIMIT ps of setup are written there, one name a
# line, for the ECO to take out (eco.tcl).
if {[info exists ::env(ESTIMATE_CELLS_OUT)]} {
  lassign [cells_on_setup_paths $::env(ESTIMATE_SLACK_LIMIT) {^(hold_pin|slew_mid)_\d+$}] cells endpoints
  set channel [open $::env(ESTIMATE_CELLS_OUT) w]
  foreach name [dict keys $cells] { puts $channel $name }
  close $channel
  puts "ESTIMATE_CELLS [dict size $cells] cells on the paths of $endpoints endpoints under $::env(ESTIMATE_SLACK_LIMIT) ps"
}
