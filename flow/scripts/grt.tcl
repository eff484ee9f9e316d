# Global routing, then repair on its parasitics

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
# The route of nets alone, in a session of its own (below)
set ::nets_alone_procs_only 1
source flow/scripts/nets_alone.tcl
if {[catch {exec openroad -exit -no_init -threads 4 flow/scripts/nets_alone.tcl > $build_dir/nets_alone.log 2>@1} message]} {
  stage_error "the route of nets alone failed: $message (see $build_dir/nets_alone.log)"
}
source $build_dir/guides_alone.tcl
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
#
# At the partition each clock net keeps the guides of a route of the clock nets alone wherever the
# route of all nets takes it over 20 um further (restore_guides, at the end of this stage).
# Routed with the rest, a clock net takes its share of each congested edge like any net: on R23's
# tree-stage database the router sent delaynet_13_clk, a BUFx16f 94 um from bank 1's read-clock
# buffer in the channel between SRAM columns 0 and 1, west over SRAM column 0 and back (190.4 um
# of guides at first, 355 um after this stage, 276 um routed), and the flops spread over 103.5 ps
# at SS after routing against the 60 ps of the specification (section Partition clock tree).
# Routed alone the net took 128.2 um, and with every clock net routed so and the signal nets
# routed after them around the clock nets' guides, the flops spread over 42.4 ps at SS on the
# global route's estimate against 107.0 ps, with setup -51.3 against -73.2 ps and hold -6.0
# against -61.0 ps (trial G8). That second route, read back for this stage's repairs, stopped the
# router in its first incremental route of a clock net (GRT-0183, heap underflow during 3D maze
# routing, run R25's first tries), and a route of the clock nets alone in this session left the
# later routes of all nets congested (GRT-0116). So the clock nets are routed alone in a session of
# their own (nets_alone.tcl), the route of all nets stands for the repairs here, and the clock
# nets' own guides go in only for the detailed route. At the top the order made no difference
# worth having (G8 on R24's tree-stage database: its registers over 72.3 against 65.9 ps, setup
# -257.2 against -250.7 ps, hold -51.4 against -61.9 ps): its tree's nets run in the strip north
# of the partitions and meet no channel.
# At the top the climbing nets (texture_data and texture_mask, from their port buffers on the south
# edge over a partition to the strip north of it) are what is routed alone, with the channels
# between the partitions and the strips at the die's edges shut (nets_alone.tcl), and each one that
# the route of all nets takes up a channel is held through the repairs and gets its own guides,
# up M7 over a partition, at the end (hold_climbs_off_course, give_back_guides). On
# R24's detailed route 106 of the 1,056 climbed off M7; texture_data[0] ran 176 um of M3
# up the 1.3 um strip west of partition 0 and 49 um of M2 (7.1 kohm, 45.5 fF on its extraction):
# 193.6 ps of wire at SS with 585 ps of slew at its input mux, which the global route's estimate
# had put at 125.5 ps, and its register missed setup by 126.5 ps, the worst of the level. G5 shut
# the edge strips for the route of all nets, and 149 nets took the channels instead.
pin_access
# The global router keeps the congestion report's name as given and writes the report at a later
# call, so the name lives in a variable that is never set again. A name made up for the call went
# to a file of a garbled name in the working folder, and once a name with a slash stopped a run
# (ODB-0269).
set congestion_report $build_dir/congestion.rpt
set repair_congestion_report $build_dir/congestion_repair.rpt
global_route -congestion_report_file $congestion_report -verbose
set held_climbs [expr {$level eq "vrf_top" ? [hold_climbs_off_course $::guides_alone 40.0] : {}}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Top clock balance on routed wires
# The tree stage balances the top's registers to the partitions' on placement estimates. Should
# the global route put the top's registers later, delay stages of the core chain come out, the
# one nearest the core mux first, while that brings the top's mean closer to the partitions'
# registers. In run R6 they were within 4.3 ps (845.8 against 841.5 ps at SS) and none came out.
source flow/scripts/clock_balance.tcl

if {$level eq "vrf_top"} {
  set offset [top_clock_offset]
  set stages [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
    expr {[regexp {^core_delay_([1-9][0-9]*)$} [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set removed {}
  foreach name $stages {
    set stage [expr {[slow_arrival $name/Y] - [slow_arrival $name/A]}]
    if {$offset < $stage / 2} break
    set offset [expr {$offset - $stage}]
    lappend removed $name
    puts [format "Removing %s (%.1f ps)" $name $stage]
  }
  global_route -start_incremental
  foreach name $removed {
    remove_buffer_cell [$block findInst $name]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "Top registers %.1f ps from the partitions' after the core chain" [top_clock_offset]]
}

# SRAM clock pins on the global route's estimates
# The registers' routed clock wires are slower than the placement estimate that the tree stage
# balanced on, while the SRAMs' delay stages stand at their pins: in run R8's first global route
# the registers' mean moved from about 495 to 547 ps at SS and the SRAM clocks stayed near 477 ps,
# so the command paths into the SRAMs missed setup by 71.9 ps. The SRAM clocks get delay stages
# again up to the registers' mean on these estimates. A stage goes in only where a pin stands over
# 20 ps short, as in the ECO: at the top one stage gave 72 ps for a pin 13 ps short (run R10).
global_route -start_incremental
set ::balance_on_global_route 1
balance_sram_clocks 20.0
unset ::balance_on_global_route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Port budgets again, on the global route's estimates, as sign-off takes them on its parasitics
# (read_mode_sdc_on_parasitics in common.tcl): read before the routes, the reference register
# was picked on the placement estimate of the tree stage's start.
read_mode_sdc func
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with scan_enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
set_placement_padding -global -left 1 -right 1
if {$level eq "vrf_top"} {
  # The top's input ports on the south edge reach their registers in the top strip over 170 um.
  # Their routed wires were slower than the global route's estimate, and 95 pins went over the
  # 320 ps slew limit at SS (run R5), so the top repairs to 80% of the limit.
  repair_design -slew_margin 20
} else {
  repair_design
}
# With the climbs off course held, no pin swap at the top: the placement stages' setup repair
# stopped with ODB-0372 on a pin swap while these nets were held (cts.tcl)
repair_timing -setup -repair_tns 100 -setup_margin 5 {*}[expr {[llength $held_climbs] ? "-skip_pin_swap" : ""}]
# The resizer's hold repair re-routes globally after each of its moves, and at the top it had not
# finished 1,951 endpoints after 40 minutes (run R9). There the failing pins get their hold cells
# first (hold_at_pins.tcl), and the resizer takes what is left.
# The cells come in during an incremental global route, which routes their nets before the
# resizer goes on: added outside one, they crashed the resizer's next update of the global
# routes (signal 11 in GlobalRouter::addDirtyNet, run R9).
# Legalizing the cells and routing their nets moves the estimates, and in run R15 the resizer then
# found 358 endpoints failing after 1,071 had been mended at their pins (81 left). It had not
# finished them after 2 h 46 min. So the pins are mended again while a round still mends over
# 20 endpoints, three rounds at most.
# What the pins leave at the top are endpoints with under 30 ps of setup, which a hold cell would
# break: in R17 231 of them, nearly all texture_data input registers. The resizer is not run on
# them, since it can only trade that setup for hold, and after the cells destroyed at the pins it
# stops with EST-0104 (R17); they go to the ECO, where the detailed route has given setup 20 to
# 45 ps back and the cells are timed on extracted parasitics.
if {$level eq "vrf_top"} {
  source flow/scripts/hold_at_pins.tcl
  for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    set mended [mend_hold_at_pins 12.0 hold_grt 0 1]
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$mended <= 20} break
  }
  puts [format "Hold left to the ECO: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  repair_hold 12
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $repair_congestion_report
check_placement -verbose

estimate_parasitics -global_routing
# The top's hold cells on failing setup paths, made smaller on the routed estimates (a smaller
# cell keeps its place, so no legalization follows)
if {$level eq "vrf_top"} {
  global_route -start_incremental
  trim_hold_cells 12.0 6.0
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

if {$level eq "vrf_quadrant"} {
  restore_guides $::guides_alone 20.0
} else {
  give_back_guides $::guides_alone $held_climbs
}
check_synchronizers grt
write_db $build_dir/grt.odb
