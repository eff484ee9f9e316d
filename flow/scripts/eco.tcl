# Timing ECO on the routed database: repair against the extracted parasitics, then route the changes
# It starts from the test-mode scan-input hold repair (eco_scan.tcl) of the same routed database.

source flow/scripts/common.tcl
read_db $build_dir/eco_scan.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Parasitics extracted from the detailed route in a session of their own
# The resizer has no estimate for the nets that the repair adds or changes and takes them as
# wire-load nets (EST-0027): in run R7 the hold repair put 130 ps HB4 cells on texture_data paths
# while it read -27.7 ps of setup, and the routed result was -179.9 ps. Placement estimates set up
# before reading these stopped repair_design with EST-0104 (inconsistent parasitics state).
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

# Register clock pins over the slew limit: in run R6 one buffer that the tree's repair had left
# 125 um from its register gave a clock pin 134.2 ps at TT (limit 60), and the leaf buffers of
# some gated metadata registers 60 to 71 ps at SS. Each buffer that drives such a pin becomes a
# BUFx16f of its Vt, and one that stands over 20 um from the centre of its loads moves halfway
# to them from its own driver, which halves each wire. The limit here is 55 ps at SS.
proc mend_clock_pin_slew {limit} {
  set buffers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set buffers [$inst getName] $inst
    puts [format "Clock pin %s: %.1f ps at SS, driven by %s" [get_full_name $pin] $slew [$inst getName]]
  }
  dict for {name inst} $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    # Pin centres in database units: the driver of the buffer's input, and its loads
    set from {}
    set xs {}
    set ys {}
    foreach net [list $input $output] kind {output input} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm getIoType] ne [string toupper $kind]} continue
        set box [$iterm getBBox]
        set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$kind eq "output"} {
          set from $center
        } else {
          lappend xs [lindex $center 0]
          lappend ys [lindex $center 1]
        }
      }
    }
    # A stronger buffer for the many loads, in its own Vt
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF(x\d+f?)_ASAP7_75t_(\w+)$} $master -> size vt] && $size ni {x16f x24}} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
      incr ::clock_buffers_resized
      puts "  $name: $master to BUFx16f_ASAP7_75t_$vt"
    }
    if {$from eq "" || ![llength $xs]} continue
    lassign $from x0 y0
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # and the same place, unless it stands over 20 um from the centre of its loads
    lassign [$inst getLocation] old_x old_y
    if {abs($x1 - $old_x) + abs($y1 - $old_y) <= [dbu 20.0]} continue
    # Halfway along either L-shaped path between them, where no macro or partition stands
    set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    set candidates {}
    if {$half <= abs($y1 - $y0)} { lappend candidates [list $x0 [expr {$y0 + $sy * $half}]] } else { lappend candidates [list [expr {$x0 + $sx * ($half - abs($y1 - $y0))}] $y1] }
    if {$half <= abs($x1 - $x0)} { lappend candidates [list [expr {$x0 + $sx * $half}] $y0] } else { lappend candidates [list $x1 [expr {$y0 + $sy * ($half - abs($x1 - $x0))}]] }
    set spot {}
    foreach candidate $candidates {
      if {![under_macro {*}$candidate]} { set spot $candidate; break }
    }
    if {$spot eq ""} {
      puts [format "  %s stays at (%.1f, %.1f) um: both halfway points lie under a macro" $name [microns $old_x] [microns $old_y]]
      continue
    }
    $inst setLocation [expr {round([lindex $spot 0])}] [expr {round([lindex $spot 1])}]
    $inst setPlacementStatus PLACED
    incr ::clock_buffers_moved
    puts [format "  %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name [microns $old_x] [microns $old_y] [microns [lindex $spot 0]] [microns [lindex $spot 1]]]
  }
  puts "Clock buffers over such pins: [dict size $buffers], resized $::clock_buffers_resized, moved $::clock_buffers_moved"
}
set clock_buffers_moved 0
set clock_buffers_resized 0

# A point under a macro or partition, or within 2 um of one
proc under_macro {x y} {
  set halo [dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} { return 1 }
  }
  return 0
}
mend_clock_pin_slew 55
balance_sram_clocks

# Worst setup and hold of the session, at the stage named
proc report_worst_slacks {label} {
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Repair with scan_enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
report_worst_slacks Routed

# Slew and capacitance first: routing left 44 pins over the 320 ps slew limit at SS.
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold 10
report_worst_slacks Repaired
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
