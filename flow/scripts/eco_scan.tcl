# Test-mode hold on the scan inputs, on the routed database, ahead of the timing ECO
#
# In capture and shift the ring's registers take the core clock from a leaf of the core tree,
# about 100 ps after the core registers that feed their scan inputs. In func the two clocks are
# unrelated, so the repairs that run in func never see these paths: sign-off of run R6 found
# hold -83.2 ps at SS in capture and shift on the ring registers' scan inputs. This session
# times the shift constraints and repairs hold at scan-input endpoints only (registers' SI pins
# and the partitions' scan_in pins).

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
read_db $build_dir/route.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_mode_sdc_on_parasitics shift $build_dir/route.spef
set ::parasitics_extracted 1

set margin 10
proc scan_input {name} {
  return [regexp {/SI$|^u_quadrant\d+/scan_in(\[\d+\])?$} $name]
}

# Endpoints within the margin, split into scan inputs and the rest
proc hold_endpoints {margin} {
  set scan {}
  set other {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    if {[scan_input [get_full_name $pin]]} { lappend scan $pin } else { lappend other $pin }
  }
  return [list $scan $other]
}

lassign [hold_endpoints $margin] scan other
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Shift mode, routed: worst hold %.1f ps; %d scan-input and %d other endpoints within %d ps" \
  $worst [llength $scan] [llength $other] $margin]
# Every other endpoint that misses is taken out of this repair by a false path, here only (no
# constraint file carries it). The paths are not false. Their repair waits for the ECO, whose clock
# steps move the clocks that they depend on: its func repair mends the paths that func also times
# for hold, and at the top the ring registers' inputs, which func times from clk to ring_clk
# without a hold check, are mended in capture and shift after those steps (test_hold.tcl). At the
# top the ECO's pass test reads capture and shift as well as func.
if {[llength $other]} {
  set_false_path -hold -to $other
}

if {[llength $scan]} {
  remove_fillers
  set congestion_report $build_dir/congestion_eco_scan.rpt
  global_route -start_incremental
  repair_hold $margin
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion_report
  global_connect
}

lassign [hold_endpoints 0] scan_left other_left
puts [format "Shift mode, after the repair: %d scan-input endpoints miss hold" [llength $scan_left]]
foreach pin [lrange $scan_left 0 9] {
  puts "  [get_full_name $pin]"
}
check_synchronizers eco_scan
write_db $build_dir/eco_scan.odb
