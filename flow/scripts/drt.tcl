# Detailed routing

source flow/scripts/common.tcl
read_db $build_dir/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
# The partition routes on 8 threads; the top, which took over two hours on 8 (run R5), on 12
set_thread_count [expr {$level eq "vrf_top" ? 12 : 8}]

detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/maze.log \
  -droute_end_iter 24 -verbose 1
check_antennas
if {![design_is_routed]} {
  stage_error "unrouted nets remain"
}
report_design_area

write_db $build_dir/route.odb
