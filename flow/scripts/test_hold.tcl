# Hold at the ring registers' inputs in one test mode, in an openroad run of its own, for the ECO
#
# In capture and shift the ring clock mux passes the core clock, and the paths from the core's
# registers into the ring's (u_ring_core.acknowledge into the ring's synchronizer, the counter
# snapshot into snapshot_copy, the scan hops) are same-clock paths with a hold check. In func they
# run from clk to ring_clk, which the func constraints make false for hold, so no func repair sees
# them, and the ECO's clock steps move the core registers against the ring's test clock after every
# earlier stage. Sign-off of R7 read -51.1 ps at SS and -50.0 ps at FF at the ring synchronizer's D
# pin in both test modes, and our flat timing of R27's route -95.3 ps at SS on the scan hop from
# u_ring_core's snapshot[3] into snapshot_copy[5].
#
# The ECO runs this after its clock steps, for capture and then for shift on capture's result, and
# puts the same cells into its own database (eco.tcl). Timing is on the global route's estimates,
# as the ECO measures the database after its clock steps (grt_estimate.tcl). Each ring register
# input under the margin gets a cell at its pin, the smallest of BUFx2 and the hold cells HB1 to HB4
# that mends it while setup at the pin keeps 5 ps in this mode. Where HB4 is not enough the next
# round, on the estimates with the new cells routed, puts another cell in front of the pin, three
# rounds at most. Each cell kept is appended to TEST_HOLD_CELLS as {instance pin cell master}, in
# the order made. Reads TEST_HOLD_MODE and TEST_HOLD_DB, and writes TEST_HOLD_OUT.

# Ring register inputs under the margin: pin name -> {iterm slack}
proc ring_hold_endpoints {ring margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $ring [[$iterm getInst] getName]]} continue
    dict set ends [get_full_name $pin] [list $iterm [get_property $path_end slack]]
  }
  return $ends
}

# A cell at a register's pin (insert_pin_buffer). A synchronizer's first stage is dont_touch, and is
# freed while its pin moves over to the cell's net.
proc test_hold_cell {iterm master name} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set cell [insert_pin_buffer $iterm $master $name SIGNAL 2.5]
  $inst setDoNotTouch $held
  return $cell
}

proc remove_test_hold_cell {cell iterm} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set out [[$cell findITerm Y] getNet]
  set net [[$cell findITerm A] getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
}

# Cells at the pins of the given registers that miss hold by the margin, in rounds; returns the
# cells kept as {instance pin cell master}, in the order made
proc mend_test_hold {ring margin} {
  global hold_buffers congestion_report
  set block [ord::get_db_block]
  set mode $::env(TEST_HOLD_MODE)
  set masters [concat BUFx2_ASAP7_75t_R $hold_buffers]
  set made {}
  set serial 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [ring_hold_endpoints $ring $margin]
    set slacks [lmap {name entry} $ends { lindex $entry 1 }]
    puts [format "%s, round %d: %d ring register inputs under %.0f ps of hold%s" $mode $round [dict size $ends] $margin \
      [expr {[llength $slacks] ? [format ", worst %.1f ps" [tcl::mathfunc::min {*}$slacks]] : ""}]]
    if {![dict size $ends]} break
    global_route -start_incremental
    set added 0
    dict for {name entry} $ends {
      set iterm [lindex $entry 0]
      # The net between a synchronizer's stages takes no cell
      if {[[$iterm getNet] isDoNotTouch]} { puts "  left: $name (dont_touch net)"; continue }
      while {[$block findInst test_hold_$serial] ne "NULL"} { incr serial }
      set cell_name test_hold_$serial
      incr serial
      set cell [test_hold_cell $iterm BUFx2_ASAP7_75t_R $cell_name]
      set usable ""
      foreach master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set hold [get_property [get_pins $name] slack_min]
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < 5.0} break
        set usable $master
        if {$hold >= $margin} break
      }
      if {$usable eq ""} {
        remove_test_hold_cell $cell $iterm
        puts [format "  left: %s (setup %.1f ps with a BUFx2)" $name $setup]
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $usable]
      lappend made [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $cell_name $usable]
      incr added
      puts [format "  %s: %s %s, hold %.1f ps, setup %.1f ps" $name $cell_name $usable \
        [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
    }
    # Legalized with every other cell held, as the ECO legalizes its own
    set held_cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [string match test_hold_* [$inst getName]]} continue
      lappend held_cells $inst
    }
    legalize_holding $held_cells
    global_connect
    # Congestion is allowed here, since this route only gives the new cells' wires an estimate and
    # the ECO routes them in its own session. Read back from R29's global-route database in a
    # session of its own, the router counted 2,055 overflows (824 on M7, 1,012 on M2) with only
    # the 226 nets of 113 new cells to route, against none in the global-route stage's own session,
    # and stopped with GRT-0116. The overflow stands in the log (-verbose).
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
    if {!$added} break
  }
  return $made
}

if {![info exists ::test_hold_procs_only]} {
  source flow/scripts/common.tcl
  source flow/scripts/synchronizers.tcl
  set mode $::env(TEST_HOLD_MODE)
  read_db $::env(TEST_HOLD_DB)
  read_corner_views
  set ::clock_tree_built 1
  read_mode_sdc $mode
  source $platform_dir/setRC.tcl
  source flow/scripts/grt_layers.tcl
  # The report's name lives in a variable that is never set again (grt.tcl)
  set congestion_report $build_dir/congestion_test_hold.rpt
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  # Port budgets again on these estimates (grt_estimate.tcl)
  read_mode_sdc $mode
  estimate_parasitics -global_routing

  # 10 ps: setup at these pins has hundreds of ps to spare in every mode (func bounds the crossing
  # at 1 ns without clock latency), and the route moves hold by a few ps after the estimate.
  set ring [ring_registers]
  puts "Ring registers: [dict size $ring]"
  set made [mend_test_hold $ring 10.0]

  set channel [open $::env(TEST_HOLD_CELLS) a]
  foreach entry $made { puts $channel $entry }
  close $channel
  write_db $::env(TEST_HOLD_OUT)
  set ends [ring_hold_endpoints $ring 0.0]
  set slacks [lmap {name entry} $ends { lindex $entry 1 }]
  puts [format "TEST_HOLD %s cells %d missing %d%s" $mode [llength $made] [dict size $ends] \
    [expr {[llength $slacks] ? [format " worst %.1f ps" [tcl::mathfunc::min {*}$slacks]] : ""}]]
}
