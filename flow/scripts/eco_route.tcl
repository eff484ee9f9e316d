# The ECO's detailed route, in a session of its own
# In run R8 a detailed route that ran again in the ECO's session after a stop (DRT-1231) stalled at
# 401 violations, both for the changed nets and for the whole level, while the first route of the
# same nets had gone from 6,642 to 564 violations in two passes. So it runs in a session of its own.

source flow/scripts/common.tcl
read_db $::env(ROUTE_DB_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {$level eq "vrf_top" ? 12 : 8}]
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1
if {![design_is_routed]} {
  stage_error "unrouted nets remain after the ECO's detailed route"
}
write_db $::env(ROUTE_DB_OUT)
