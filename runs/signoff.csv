name,figure,value
vrf_quadrant-func,bench_cycles,3218
vrf_quadrant-func,bench_issue_rate_pct,100
vrf_quadrant-func,bench_issue_slots_lost_per_return,4
vrf_quadrant-func,bench_operand_latency_cycles,11
vrf_quadrant-func,bench_workload_end_ns,2801
vrf_quadrant-func,bench_workload_start_ns,1602
vrf_quadrant-func,cell_area_um2,3478.5
vrf_quadrant-func,core_area_um2,28971.6
vrf_quadrant-func,die_area_um2,29715.2
vrf_quadrant-func,excepted_endpoints,0
vrf_quadrant-func,exceptions,1
vrf_quadrant-func,hold_slack_ns,0.006495
vrf_quadrant-func,period_ns,1
vrf_quadrant-func,power_mw,27.9454
vrf_quadrant-func,setup_slack_ns,0.014631
vrf_quadrant-func,synth_cells,18009
vrf_quadrant-func,timed_endpoints,39338
vrf_quadrant-func,wire_length_um,464681
vrf_quadrant-shift,bench_cycles,4800
vrf_quadrant-shift,bench_issue_rate_pct,100
vrf_quadrant-shift,bench_issue_slots_lost_per_return,4
vrf_quadrant-shift,bench_operand_latency_cycles,11
vrf_quadrant-shift,bench_workload_end_ns,2801
vrf_quadrant-shift,bench_workload_start_ns,1602
vrf_quadrant-shift,cell_area_um2,3478.5
vrf_quadrant-shift,core_area_um2,28971.6
vrf_quadrant-shift,die_area_um2,29715.2
vrf_quadrant-shift,excepted_endpoints,0
vrf_quadrant-shift,exceptions,1
vrf_quadrant-shift,hold_slack_ns,0.006495
vrf_quadrant-shift,period_ns,1
vrf_quadrant-shift,power_mw,10.436
vrf_quadrant-shift,setup_slack_ns,0.014631
vrf_quadrant-shift,synth_cells,18009
vrf_quadrant-shift,timed_endpoints,39338
vrf_quadrant-shift,wire_length_um,464681
