# Timing ECO on the routed database: repair against the extracted parasitics, then route the changes

source flow/scripts/common.tcl
read_db $build_dir/route.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Parasitics extracted from the detailed route in a session of their own
foreach corner {slow fast} { read_spef -corner $corner $build_dir/route.spef }
set ::parasitics_extracted 1

# Pins of every net before the repair, to find the nets it touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] }]]
  }
  return $pins
}

# SRAM clock pins again, since the routed trees came out later than the placement estimate
remove_fillers
global_route -start_incremental
set before [net_pins]
balance_sram_clocks

# Repair with scan_enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Routed: worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# Slew and capacitance first: routing left 44 pins over the 320 ps slew limit at SS.
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold 10
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
}
puts "Nets touched by the repair: $touched"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
global_connect

# Detailed routing, in this session
# Routing only the changed nets stopped with DRT-1231 (no access point) on the scan-enable pin
# of a flop that the repair had not touched, in the partition four minutes in and at the top
# seven (run R6, 5,523 touched nets). So every signal wire is taken out and the level is routed
# again on its updated guides (38 minutes for the partition in run R4).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {$level eq "vrf_top" ? 12 : 8}]
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1
if {![design_is_routed]} {
  stage_error "unrouted nets remain after the ECO"
}
write_db $build_dir/eco.odb
