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
unset_case_analysis [get_ports scan_enable]
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "GLOBAL_ROUTE_ESTIMATE setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
