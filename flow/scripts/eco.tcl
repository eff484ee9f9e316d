# Timing ECO on the routed database: repair against the extracted parasitics, then route the changes
# It starts from the test-mode scan-input hold repair (eco_scan.tcl) of the same routed database.

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
set ::test_hold_procs_only 1
source flow/scripts/test_hold.tcl

# Three rounds
# The first starts from the scan-input repair and the route's extraction. Its route rebuilds the
# wires of the nets around every change, which the repair could not see: in run R8's ECO one such
# net came out over the slew limit (329.5 ps at SS). The second and third rounds repeat the repair
# on the round before's routed result and its own extraction, and a later round whose input
# already meets timing leaves it as it is (below). A third round: in run R21 the second round's
# route took 14 ps of setup from a write-data path that the repair had not touched (bank 3's upper
# SRAM wd_in[35]: the wire into place6149 went from 42.5 to 56.4 ps), and in trial E16 a third
# round on a second one's result met setup (+13.1 ps).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco_scan"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $build_dir/$eco_input.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
source flow/scripts/grt_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/scripts/clock_layers.tcl

# Parasitics extracted from the detailed route in a session of their own
# The resizer has no estimate for the nets that the repair adds or changes and takes them as
# wire-load nets (EST-0027): in run R7 the hold repair put 130 ps HB4 cells on texture_data paths
# while it read -27.7 ps of setup, and the routed result was -179.9 ps. Placement estimates set up
# before reading these stopped repair_design with EST-0104 (inconsistent parasitics state).
read_mode_sdc_on_parasitics func $build_dir/$eco_spef.spef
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

# The wires of every net whose pins changed since $before go; returns how many nets changed
proc take_out_touched {before} {
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  return $touched
}

# One measurement of a database in a helper session: the script prints a line that starts with
# its key and gives worst setup and hold; returns {setup hold}, and fails the stage without it.
# A mode other than func goes to the script as ESTIMATE_MODE. The extraction's measurement also
# gives the total negative slack of each kind, kept in ::last_tns as {setup hold}.
proc measure_in_session {script db key what {spef ""} {mode func}} {
  global build_dir
  set ::env(ESTIMATE_DB) $db
  if {$spef ne ""} { set ::env(ESTIMATE_SPEF) $spef }
  set log $build_dir/[file rootname [file tail $db]]_[file rootname [file tail $script]].log
  if {$mode ne "func"} {
    set ::env(ESTIMATE_MODE) $mode
    set log [file rootname $log]_$mode.log
  }
  set failed [catch {exec openroad -exit -no_init -threads 4 flow/scripts/$script > $log 2>@1} message]
  unset -nocomplain ::env(ESTIMATE_MODE)
  if {$failed} {
    stage_error "$what failed: $message (see $log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp "$key setup (\\S+) hold (\\S+)" $text -> setup hold]} {
    stage_error "$what: no line $key in $log"
  }
  if {[regexp {EXTRACTED_SLEW (\d+)} $text -> over]} { puts "$what: $over pins over their slew limit" }
  if {$key eq "EXTRACTED_TIMING"} {
    if {![regexp {EXTRACTED_TNS setup (\S+) hold (\S+)} $text -> tns_setup tns_hold]} {
      stage_error "$what: no line EXTRACTED_TNS in $log"
    }
    set ::last_tns [list $tns_setup $tns_hold]
  }
  return [list $setup $hold]
}

# Global-route estimates of every net, the yardstick of the repair
# The resizer has no estimate for the nets that it adds or changes under the extracted parasitics,
# so the repair is timed again on the global route's estimates once its nets are routed, where new
# and old nets are estimated alike. The input is measured the same way, in a session of its own
# (grt_estimate.tcl): on R4's routed partition that estimate equalled its global-route stage's
# figures (setup -24.5 ps, hold +6.8 ps).
lassign [measure_in_session grt_estimate.tcl $build_dir/$eco_input.odb GLOBAL_ROUTE_ESTIMATE \
  "the input's global-route estimate"] input_setup input_hold
puts [format "Input, global-route estimate: worst setup %.1f ps, worst hold %.1f ps" $input_setup $input_hold]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$eco_spef.spef }
unset_case_analysis [get_ports scan_enable]
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set routed_tns [list [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "Input, extracted parasitics: worst setup %.1f ps, worst hold %.1f ps (total %.1f and %.1f ps)" \
  $routed_setup $routed_hold {*}$routed_tns]
set input_slew [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_enable]

# The test modes at the top, each in an openroad run of its own on the same extraction. Capture and
# shift time the core registers into the ring's, which func leaves without a hold check.
set input_modes [dict create]
if {$level eq "vrf_top"} {
  foreach mode {capture shift} {
    lassign [measure_in_session extracted_timing.tcl $build_dir/$eco_input.odb EXTRACTED_TIMING \
      "the input's extraction in $mode" $build_dir/$eco_spef.spef $mode] setup hold
    dict set input_modes $mode [list $setup $hold {*}$::last_tns]
    puts [format "Input, extracted parasitics, %s: worst setup %.1f ps, worst hold %.1f ps (total %.1f and %.1f ps)" \
      $mode $setup $hold {*}$::last_tns]
  }
}
set modes_pass 1
dict for {mode slacks} $input_modes {
  if {[lindex $slacks 0] < 5.0 || [lindex $slacks 1] < 1.0} { set modes_pass 0 }
}

# A later round leaves an input that meets timing as it is: each route moves slack by a few
# picoseconds on paths that the repair never touched (above), so a round on a passing input can only
# lose. Passing here means setup of 5 ps or more, hold of 1 ps or more and no pin over its slew
# limit on the extraction: on run R18 sign-off read setup 2.4 ps below the final stage's extraction
# (+11.7 against +14.1 ps) and hold the same (+6.6 ps). At the top capture and shift must pass the
# same setup and hold.
# The round stands before its clock steps: run E17 let R23's later rounds run their clock steps
# first (11 delay stages ahead of early clock nets), and the flops' spread stayed at 103.4 ps at
# SS (R23: 103.5), set by one detoured clock net that those steps cannot reach, while setup fell
# from +7.4 to +0.1 ps on the extraction.
if {$eco_input ne "eco_scan" && $routed_setup >= 5.0 && $routed_hold >= 1.0 && !$input_slew && $modes_pass} {
  puts "The input meets timing (setup and hold above 5 and 1 ps, no pin over its slew limit): it stands as the result"
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file copy -force $build_dir/$eco_spef.spef $build_dir/$eco_output.spef
  exit
}
remove_fillers

# The report's name lives in a variable that is never set again (grt.tcl)
set congestion_report $build_dir/congestion_eco.rpt

# SRAM clock pins again, since the routed trees came out later than the placement estimate
global_route -start_incremental
set before [net_pins]
# and each cell's master and place, so that the repair's legalization moves only what the ECO adds,
# resizes or moves
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }

# A clock buffer made stronger and moved halfway to its loads from its own driver, where it stands
# over 20 um from the centre of its loads (far = loads) or over 40 um from its driver (far = driver)
proc strengthen_clock_buffer {name inst {far loads}} {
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
  if {$from eq "" || ![llength $xs]} return
  lassign $from x0 y0
  set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # and the same place, unless it stands over 20 um from the centre of its loads or 40 um from
  # its driver
  lassign [$inst getLocation] old_x old_y
  if {$far eq "loads" && abs($x1 - $old_x) + abs($y1 - $old_y) <= [dbu 20.0]} return
  if {$far eq "driver" && abs($x0 - $old_x) + abs($y0 - $old_y) <= [dbu 40.0]} return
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
    return
  }
  $inst setLocation [expr {round([lindex $spot 0])}] [expr {round([lindex $spot 1])}]
  $inst setPlacementStatus PLACED
  incr ::clock_buffers_moved
  puts [format "  %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name [microns $old_x] [microns $old_y] [microns [lindex $spot 0]] [microns [lindex $spot 1]]]
}

# Register clock pins over the slew limit: in run R6 one buffer that the tree's repair had left
# 125 um from its register gave a clock pin 134.2 ps at TT (limit 60), and the leaf buffers of
# some gated metadata registers 60 to 71 ps at SS. Each buffer that drives such a pin becomes a
# BUFx16f of its Vt, and one that stands over 20 um from the centre of its loads moves halfway
# to them from its own driver, which halves each wire. The limit here is 55 ps at SS.
proc mend_clock_pin_slew {limit} {
  set buffers [dict create]
  foreach pin [all_registers -clock_pins] {
    # Flops only: the SRAMs' clock pins have delay stages sized to the registers' mean, and a
    # BUFx16f in place of the last BUFx4 took about 26 ps off each SRAM's clock and 9 ps off the
    # command paths' setup on the partition's routed estimate (run R8).
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set buffers [$inst getName] $inst
    puts [format "Clock pin %s: %.1f ps at SS, driven by %s" [get_full_name $pin] $slew [$inst getName]]
  }
  dict for {name inst} $buffers { strengthen_clock_buffer $name $inst }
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

# Registers late on their clock. Sign-off holds the registers on port paths within 50 ps of the
# mean at every corner. In R14 the far groups of the ungated read registers (split_far_clock_sinks
# in cts.tcl) each hung behind 90 to 130 um of one clock net that the tree stage had estimated at
# M5's resistance: routed, the BUFx8 at the far end saw 158.6 ps of slew, and banks 0 and 1's
# read_upper and read_pending came 57.3 ps after the mean at SS, banks 2 and 3's 39 ps after it.
# The buffer that drives such a register becomes a BUFx16f and, where it stands over 40 um from its
# driver, moves halfway to its loads from there, where either wire is half as long. The limit is
# 30 ps: on R16 the texture registers' two leaf nets then came 31.6 ps after the mean, and their
# BUFx8 drivers, beside their loads, become BUFx16f.
proc mend_late_clock_pins {limit} {
  set mean [mean_clock_arrival clk slow]
  set buffers [dict create]
  dict for {pin_name arrival} [register_arrivals] {
    if {$arrival - $mean <= $limit} continue
    set pin [sta::get_pin_error pin $pin_name]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set buffers [$inst getName] $inst
    puts [format "Clock pin %s: %.1f ps at SS, %.1f ps after the mean, driven by %s" $pin_name $arrival [expr {$arrival - $mean}] [$inst getName]]
  }
  dict for {name inst} $buffers { strengthen_clock_buffer $name $inst driver }
  puts "Clock buffers of late pins: [dict size $buffers], resized $::clock_buffers_resized, moved $::clock_buffers_moved (both counts since the slew step)"
}

# Clock nets whose registers all come early. The partition's registers must stand within 60 ps of
# each other at every corner (specification, section Partition clock tree). On R16 they spread
# over 64.5 ps at SS: the far groups of collector B's entries 0 and 1 came 32.9 and 28.2 ps and
# three leaf nets of the operand registers 25 to 26 ps before the mean, while the texture
# registers' leaves came 31.6 ps after it. A net that drives only registers, all over the limit
# before the mean, gets a second buffer behind its driver, of the driver's own kind, which takes
# over the registers; the driver then drives that buffer alone. The stage went ahead of the driver
# until run R24, whose first round put 24 such stages on the top: each changed the pins of the
# tree's net above the driver, which lost its wires, and one of those nets, 120 um long, was laid
# on M2 and M3 by the incremental route (clock_layers.tcl). Behind the driver only the leaf net
# changes, which routes on the signal layers anyway.
proc mend_early_clock_pins {limit} {
  set mean [mean_clock_arrival clk slow]
  set arrivals [register_arrivals]
  set nets [dict create]
  dict for {pin_name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [sta::get_pin_error pin $pin_name]]
    if {[$iterm getNet] ne "NULL"} { dict lappend nets [[$iterm getNet] getName] $arrival }
  }
  set block [ord::get_db_block]
  set added 0
  dict for {name values} $nets {
    set latest [tcl::mathfunc::max {*}$values]
    if {$mean - $latest <= $limit} continue
    set net [$block findNet $name]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr sinks }
    }
    # Registers alone below the driver, and the driver a buffer
    if {$sinks != [llength $values] || $driver eq ""} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set label [string map {/ _ . _ \\ "" \[ _ \] _} $name]
    set buffer_name early_delay_eco_$label
    for {set serial 0} {[$block findInst $buffer_name] ne "NULL"} {incr serial} { set buffer_name early_delay_eco_${serial}_$label }
    insert_pin_buffer $driver [[[$driver getInst] getMaster] getName] $buffer_name CLOCK 2.0
    puts [format "Clock net %s: %d registers, latest %.1f ps at SS, %.1f ps before the mean; %s behind %s" \
      $name [llength $values] $latest [expr {$mean - $latest}] $buffer_name [[$driver getInst] getName]]
    incr added
  }
  puts "Delay stages behind the drivers of early clock nets: $added"
}
source flow/scripts/clock_balance.tcl
mend_late_clock_pins 30.0
mend_early_clock_pins 25.0
if {$level eq "vrf_top"} {
  delay_top_to_partitions core_delay_eco
}
# On the routed partition one stage gave 46 ps (run R8), so a stage goes in only where a pin stands
# over 20 ps short; a smaller shortfall would end further past the target.
balance_sram_clocks 20.0

# The clock changes move every port budget: sign-off counts the ports from the top's register mean
# (at_mean_arrival), and at the top delay_top_to_partitions puts that mean on the partitions'
# registers. On run R19 its three stages moved the reference 90 ps later at SS on the global
# route's estimate, and the input ports into the partitions lost as much setup (result_valid at
# -87.8 ps there, +244.9 ps routed before the ECO). These are moves the ECO means to make, judged
# with the rest on the routed result (below); the repair that follows is judged against the
# database as the clock changes leave it, on the global route's estimate.
take_out_touched $before
global_route -end_incremental -congestion_report_file $congestion_report
check_clock_layers "the clock changes"
global_connect
write_db $build_dir/eco_clocked.odb
lassign [measure_in_session grt_estimate.tcl $build_dir/eco_clocked.odb GLOBAL_ROUTE_ESTIMATE \
  "the global-route estimate after the clock changes"] clocked_setup clocked_hold
puts [format "After the clock changes, global-route estimate: worst setup %.1f ps, worst hold %.1f ps" $clocked_setup $clocked_hold]

# Test-mode hold at the ring registers (test_hold.tcl)
# The clock steps above change the clocks for the last time in this round, and a later round that
# steps them again repeats this after its own steps. The ring registers' inputs are mended in capture
# and shift on the database as the steps leave it, each mode in an openroad run of its own, and the
# cells kept there go into this database in the same order.
proc pick_test_hold_cells {db} {
  global build_dir eco_output
  set list $build_dir/${eco_output}_test_hold.txt
  file delete $list
  set ::env(TEST_HOLD_CELLS) $list
  set input $db
  foreach mode {capture shift} {
    set ::env(TEST_HOLD_MODE) $mode
    set ::env(TEST_HOLD_DB) $input
    set ::env(TEST_HOLD_OUT) $build_dir/${eco_output}_test_hold_$mode.odb
    set log $build_dir/${eco_output}_test_hold_$mode.log
    if {[catch {exec openroad -exit -no_init -threads 4 flow/scripts/test_hold.tcl > $log 2>@1} message]} {
      stage_error "test-mode hold in $mode failed: $message (see $log)"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {TEST_HOLD \S+ cells \d+ missing \d+[^\n]*} $text line]} { stage_error "test-mode hold in $mode: no result line in $log" }
    puts "Test-mode hold, $line"
    if {$input ne $db} { file delete $input }
    set input $::env(TEST_HOLD_OUT)
  }
  file delete $input
  unset ::env(TEST_HOLD_CELLS) ::env(TEST_HOLD_MODE) ::env(TEST_HOLD_DB) ::env(TEST_HOLD_OUT)
  if {![file exists $list]} { stage_error "test-mode hold wrote no list of cells ($list)" }
  set channel [open $list]
  set cells [lsearch -all -inline -not [split [read $channel] \n] ""]
  close $channel
  return $cells
}
set test_hold_cells [expr {$level eq "vrf_top" ? [pick_test_hold_cells $build_dir/eco_clocked.odb] : {}}]
file delete $build_dir/eco_clocked.odb
global_route -start_incremental
foreach entry $test_hold_cells {
  lassign $entry inst_name pin_name cell_name master
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { stage_error "no pin $inst_name/$pin_name for $cell_name" }
  if {[$block findInst $cell_name] ne "NULL"} { stage_error "a cell $cell_name is already in the database" }
  test_hold_cell [$inst findITerm $pin_name] $master $cell_name
}
if {[llength $test_hold_cells]} { puts "Test-mode hold cells at the ring registers: [llength $test_hold_cells]" }

# Worst setup and hold of the session, at the stage named
proc report_worst_slacks {label} {
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Repair with scan_enable free, as after the tree
unset_case_analysis [get_ports scan_enable]
report_worst_slacks "After the clock changes"

# Slew first: routing left 44 pins over the 320 ps slew limit at SS
# The resizer can't repair slew on extracted parasitics. It sizes what it adds without the wire
# of the nets that it makes (EST-0027), and it sees too little wire on the routed nets: in run
# R8's ECO it put a BUFx2, and with small buffers barred a BUFx4f, on 34 fF of wire (388.7 and
# 347.5 ps at SS after routing), and it left a BUFx5 on 38 fF (329.5 ps), which the placement
# estimate also took for a clean net. So each net over the limit on the extraction gets a BUFx6f
# halfway between its driver and the middle of its loads, which then drives the loads, and the
# second round of the stage sees whatever is left.
# At the top a net's midpoint can lie over a partition, where no cell goes. In run R19's first ECO
# round 15 of the 16 midpoints did; the placer put 14 of those buffers 26 to 80 um away, in the
# channels or above the partitions' row, and the last 7 um away in a channel, so they split little
# wire and added a stage. slew_mid_8 on texture_data[1020] sat 80 um from its midpoint, at the far
# end of 165 um of M3 along the die's east edge (404 ps of slew at its input against 432 ps
# before), and with an HB2 that the hold repair added at the register the input missed setup by
# 129.3 ps after routing (-32.9 ps before the ECO). Such nets are left, and listed.
proc partition_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "vrf_quadrant"} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return [$inst getName] }
  }
  return ""
}

proc mend_slew_at_midpoint {} {
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
    }
  }
  if {[sta::max_slew_violation_count] && ![dict size $nets]} {
    stage_error "[sta::max_slew_violation_count] pins over the slew limit, but no net read from the slew report"
  }
  set mended 0
  set serial 0
  dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { puts "Slew: $name left (port or clock net)"; continue }
    if {[$net isDoNotTouch]} { puts "Slew: $name left (dont_touch)"; continue }
    # A dont_touch load (a synchronizer stage) stays on the net
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} { puts "Slew: $name left (no driver or loads)"; continue }
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($driver_x + $x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $y / [llength $loads]) / 2}]
    set partition [partition_at $x $y]
    if {$partition ne ""} { puts "Slew: $name left (midpoint over $partition)"; continue }
    # The serial goes past the names of an earlier round: in R14's second round the first buffer's
    # net took the name of the first round's, came back null, and the stage stopped (ODB-0440).
    while {[$block findInst slew_mid_$serial] ne "NULL" || [$block findNet slew_mid_${serial}_net] ne "NULL"} {
      incr serial
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] slew_mid_$serial]
    set out [odb::dbNet_create $block slew_mid_${serial}_net]
    incr serial
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr mended
  }
  puts "Slew: [dict size $nets] nets over the limit, $mended buffers at their midpoints"
}
mend_slew_at_midpoint
# Setup by sizing, threshold swaps and pin swaps only. Under the extracted parasitics a net that
# the repair makes has no wire, and in run R8's first ECO a buffer that it took out left
# place6137 driving the merged net: 277.5 ps on the global route's estimate, setup -153.3 ps.
# Sign-off's timing read setup 7 to 9 ps below the final stage's own extraction (E9: +0.3 against
# +8.7 ps; R12: -2.0 against +4.9 ps, one SRAM write data pin) and 20 ps below it in R14, while
# the constraints were read ahead of the parasitics (read_mode_sdc_on_parasitics in common.tcl).
# The repair keeps 12 ps, since with both corners loaded the reference register is the one
# nearest the mean at both, where sign-off takes the nearest at each corner alone.
repair_timing -setup -repair_tns 100 -setup_margin 12 -skip_buffering -skip_buffer_removal -skip_gate_cloning
# Hold at the failing pins themselves (hold_at_pins.tcl)
source flow/scripts/hold_at_pins.tcl
# 6 ps of margin: the extraction after this route moves hold by a few ps (run R8's trials read
# +0.4 ps on the repaired database with the route's parasitics), and in trial E16 each route moved
# hold at scan hops by up to 4 ps, past the 3 ps that the rounds then mended to (stored[158]/SI at
# -1.1 ps after the third round). Up to three cells at a pin, and cells further up the hold path
# where the pin has too little setup, since at SS an input port's hold takes the derates of the
# whole tree between the reference register and the capturing one (about 90 ps, where one HB4
# gives about 68 ps). Each cell is judged with the wire into its pin that the reading drops.
mend_hold_at_pins 6.0 hold_pin 0 0 3 1
report_worst_slacks Repaired
# Only the cells that the ECO adds, resizes or moves are legalized; the rest stay LOCKED. In run R24's first
# round the legalization moved cells by up to 2.8 um (248.9 um in all), and every net of a moved
# cell lost its wires with the repair's own (1,178 nets routed again), clock nets among them: a tree
# buffer moved by one row took its long input net onto M2 and M3 (clock_layers.tcl).
set locked_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend locked_cells $inst
}
puts "Cells held in place for the legalization: [llength $locked_cells]"
legalize_holding $locked_cells
check_placement -verbose
check_synchronizers eco

# The wires of every net whose pins the repair changed or moved go, and the global router routes
# those nets again on the updated placement.
set touched [take_out_touched $before]
puts "Nets touched by the repair: $touched"
if {!$touched} {
  puts "The repair changed nothing: the input stands as the result"
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file copy -force $build_dir/$eco_spef.spef $build_dir/$eco_output.spef
  exit
}
global_route -end_incremental -congestion_report_file $congestion_report
check_clock_layers "the repair"

# The repair timed on global-route estimates, where its own nets have wire too
# In run R7 the repair read -27.7 ps of setup against the extracted parasitics, which gave its
# new nets none, and the routed result was -185.9 ps. The repaired database is measured on the
# global route's estimates in a session of its own, as the input was, and the stage fails if
# its result is worse. In this session the estimates can't stand in: after a repair under the
# extracted parasitics, the global route's estimate left the clock nets without wire and read
# hold 55 ps worse than it was (run R8, trials of this stage).
global_connect
write_db $build_dir/eco_repaired.odb

# The repaired database on the global route's estimates, where the cells that the repair added have
# their wires, against the input measured the same way
# In this session the nets that the repair makes or changes have no parasitics: a hold cell at a
# pin takes its input at the driver, without the wire that led to the pin, and a midpoint buffer's
# nets have none. On run R19's top an HB4 at partition 1's result_valid pin read +105.2 ps of setup
# here and -337.3 ps on the estimate, where the cell's input sat at the end of 300 um of wire along
# the partitions' south edge (520 ps of slew at SS); an HB3 and a midpoint buffer on the climbing
# net of texture_data[481] read -121.6 ps there (+19.1 ps routed before the ECO). So every such
# cell on the path of an endpoint that the estimate puts below the worst setup after the clock
# changes (or below 0 ps where that has none) is taken out again, and the result is measured once
# more.
proc measure_repaired {label} {
  global build_dir clocked_setup clocked_hold
  set ::env(ESTIMATE_CELLS_OUT) $build_dir/eco_estimate_cells.txt
  set ::env(ESTIMATE_SLACK_LIMIT) [expr {min($clocked_setup, 0.0)}]
  file delete $::env(ESTIMATE_CELLS_OUT)
  set result [measure_in_session grt_estimate.tcl $build_dir/eco_repaired.odb GLOBAL_ROUTE_ESTIMATE \
    "the repaired database's global-route estimate"]
  if {![file exists $::env(ESTIMATE_CELLS_OUT)]} {
    stage_error "the repaired database's global-route estimate wrote no list of cells ($::env(ESTIMATE_CELLS_OUT))"
  }
  set channel [open $::env(ESTIMATE_CELLS_OUT)]
  set cells [split [string trim [read $channel]] \n]
  close $channel
  set cells [lsearch -all -inline -not $cells ""]
  lassign $result setup hold
  puts [format "%s, global-route estimate: worst setup %.1f ps (after the clock changes %.1f), worst hold %.1f ps (after the clock changes %.1f); %d cells of the repair on paths under %.1f ps" \
    $label $setup $clocked_setup $hold $clocked_hold [llength $cells] $::env(ESTIMATE_SLACK_LIMIT)]
  unset ::env(ESTIMATE_CELLS_OUT) ::env(ESTIMATE_SLACK_LIMIT)
  return [concat $result [list $cells]]
}
lassign [measure_repaired Result] result_setup result_hold bad_cells
if {[llength $bad_cells]} {
  global_route -start_incremental
  foreach name $bad_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stage_error "the estimate named $name, which the repaired database lacks" }
    puts "Taken out again: $name ([[$inst getMaster] getName])"
    bypass_buffer_cell $inst
  }
  # Their nets lost their wires with the repair's (take_out_touched), and route again here
  take_out_touched $before
  global_route -end_incremental -congestion_report_file $congestion_report
  check_clock_layers "taking the cells out"
  global_connect
  write_db $build_dir/eco_repaired.odb
  lassign [measure_repaired "Result without them"] result_setup result_hold bad_cells
}
# The estimate stops gross damage before routing; the routed result is judged on its extraction.
# The two differ by more than a mending cell's delay: in run R8 the repaired partition read
# -11.7 ps of setup on the estimate and +9.4 ps on the route's extraction, so the margin is 30 ps.
foreach {label result input} [list setup $result_setup $clocked_setup hold $result_hold $clocked_hold] {
  if {$result < 0 && $result < $input - 30.0} {
    stage_error [format "the ECO's repair leaves %s at %.1f ps on the global route's estimate, over 30 ps worse than the %.1f ps after its clock changes" $label $result $input]
  }
}

# Detailed routing in a session of its own (eco_route.tcl)
# The route of the changed nets alone stopped with DRT-1231 (a pin without access point) in every
# round from R14 to R19, each time on flops that the repair had not touched: at the partition
# read_data[108]/SI, stored[125]/D, aligned[94]/SI, previous[179]/SE and operand_0[213]/D, at the
# top (run R19) stage_mask[0][31]/SE and entry_valid[63]/SI. All are D, SE or SI pins of SDFHx1,
# whose pins have an M2 shape beside the M1 one in the kit's cell abstract (as have ICGx1's CLK,
# XNOR2x1's A and B, and DFFASRHQNx1's SETN and RESETN). The detailed route stores wires that end on
# such an M2 shape away from the pin's access point: on R19's route at 15,309 of its 22,644 routed
# pins of that kind (8,222 nets), on R14's at stored[125]/D 15 nm from it, at aligned[94]/SI 72 nm,
# and on R19's at entry_valid[63]/SI 72 nm and at stage_mask[0][31]/SE 972 nm. A later route that
# starts from those wires gives each repair worker the pins that its wires' ends touch, and a worker
# whose box takes in such an end but not the pin's access point stops with DRT-1231 (the router's
# check that each pin of a worker has an access point inside its box). So the wires of those nets
# come out with the changed nets', and the rest stay. A trial on run R20's repaired database (5,026
# such nets and 279 changed ones, of 26,383) routed in 26 minutes on 8 threads with no stop and no
# violation, and its extraction read setup +12.3 ps and hold +5.6 ps, with no pin over the slew
# limit; R20's route of every net read +12.1 ps, +6.7 ps and 4 pins, in 34 minutes.
proc take_out_off_access_ends {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set boxes {}
    set access {}
    foreach iterm [$net getITerms] {
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M2"} { lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
      }
      if {$shapes eq {}} continue
      lappend boxes {*}$shapes
      lappend access {*}[access_points $iterm]
    }
    if {$boxes ne {} && [wire_ends_off_access [$net getWire] $boxes $access]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The preferred access points of an instance pin, {x y} in database units on the die. The database
# keeps each point as an offset from the instance's location in the placed orientation: on R14's
# route every one of the 15,005 points of 3,001 SDFHx1 flops, in R0 and MX rows, lies on its pin's
# shape read that way, and 9,784 read with the orientation applied.
proc access_points {iterm} {
  lassign [[$iterm getInst] getLocation] x0 y0
  return [lmap point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    list [expr {$x0 + $x}] [expr {$y0 + $y}]
  }]
}

# Whether an end of the wire's M2 paths lies on one of the boxes and on none of the access points
proc wire_ends_off_access {wire boxes access} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set ends {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    if {[[$path cget -layer] getName] eq "M2"} {
      lappend ends [list [[$path cget -point] getX] [[$path cget -point] getY]]
    }
    set last {}
    while {[$paths getNextShape $shape]} {
      set last [expr {[[$shape cget -layer] getName] eq "M2" ? [list [[$shape cget -point] getX] [[$shape cget -point] getY]] : {}}]
    }
    if {$last ne {}} { lappend ends $last }
  }
  foreach end $ends {
    if {$end in $access} continue
    lassign $end x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
  }
  return 0
}

# One detailed route of the database as this session holds it, in a session of its own. Returns
# the pins of a DRT-1231 stop, or {} when the route finished; any other stop fails the stage.
proc run_eco_route {label} {
  global build_dir
  write_db $build_dir/eco_unrouted.odb
  set ::env(ROUTE_DB_IN) $build_dir/eco_unrouted.odb
  set ::env(ROUTE_DB_OUT) $build_dir/eco_routed.odb
  set log $build_dir/eco_route_$label.log
  file delete $build_dir/eco_routed.odb
  if {![catch {exec openroad -exit -no_init flow/scripts/eco_route.tcl > $log 2>@1}] && [file exists $build_dir/eco_routed.odb]} {
    return {}
  }
  set channel [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$pins eq {}} { stage_error "the ECO's detailed route stopped (see $log)" }
  return [lsort -unique [lmap {match pin} $pins {set pin}]]
}

# Every signal net's wires out, for a route from nothing
proc take_out_every_wire {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr count }
  }
  puts "Wires of $count signal nets taken out"
}

# Threshold swaps on the routed result, which change no wire (eco_vt.tcl, vt_swap.tcl)
# Each route moves slack by a few picoseconds on paths that the repair never touched: in run R21
# the second round's route took 14 ps from a write-data path (bank 3's upper SRAM wd_in[35]), and
# in R22's first two rounds the routes of the changed nets left setup 15 and 25 ps below what the
# repair had reached. A threshold swap needs no route, since the kit's flavours of a cell share
# outline and pins, so the routed result is mended on its own extraction: on R22's first round
# (setup -2.8 ps, hold +0.9 ps) the swaps of this step gave +7.4 and +5.3 ps in a fresh session
# (51 cells faster, 19 slower; with a margin of 12 ps), where the remaining endpoints' cells were
# already SL.
proc swap_vt_on_routed {label} {
  global build_dir
  set ::env(VT_DB) $build_dir/eco_routed.odb
  set ::env(VT_SPEF) $build_dir/eco_routed.spef
  set log $build_dir/eco_vt_$label.log
  if {[catch {exec openroad -exit -no_init -threads 4 flow/scripts/eco_vt.tcl > $log 2>@1} message]} {
    stage_error "the threshold swaps on the routed result failed: $message (see $log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {VT_SWAPS setup (\d+) hold (\d+)} $text -> setup hold]} {
    stage_error "the threshold swaps wrote no count (see $log)"
  }
  puts "Threshold swaps on the routed result ($label route): $setup for setup, $hold for hold"
}

# The routed result's markers and its extraction against the routed input, after the threshold
# swaps; returns the first way in which the result is worse, or {} where it is not. Worse is, for
# setup or hold in any mode, a total negative slack below the input's, or a negative worst slack
# more than eco_slack_tolerance below the input's. The worst path alone moves by more than the
# repair can answer for: this round's own clock steps took R29's worst setup from -117.8 to
# -123.0 ps on the route's extraction (the far texture_mask bits, which no repair reaches), and a
# route alone took 14 ps from a path that the repair never touched in run R21's second round. With
# the worst slack alone as the test, R29's first round could not stand while it mended hold from
# -46.8 ps at 67 endpoints.
set eco_slack_tolerance 10.0
proc judge_routed {label} {
  global build_dir routed_setup routed_hold routed_tns final_setup final_hold input_modes eco_slack_tolerance
  set channel [open $build_dir/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    stage_error "$markers routing violations remain after the ECO's $label route (see $build_dir/eco_drc.rpt)"
  }
  lassign [measure_in_session extracted_timing.tcl $build_dir/eco_routed.odb EXTRACTED_TIMING \
    "the routed result's extraction" $build_dir/eco_routed.spef] final_setup final_hold
  puts [format "Routed result (%s route), extracted parasitics: worst setup %.1f ps, worst hold %.1f ps" $label $final_setup $final_hold]
  swap_vt_on_routed $label
  lassign [measure_in_session extracted_timing.tcl $build_dir/eco_routed.odb EXTRACTED_TIMING \
    "the routed result's extraction after its threshold swaps" $build_dir/eco_routed.spef] final_setup final_hold
  puts [format "Routed result (%s route) after its threshold swaps: worst setup %.1f ps (input %.1f), worst hold %.1f ps (input %.1f); total %.1f and %.1f ps (input %.1f and %.1f)" \
    $label $final_setup $routed_setup $final_hold $routed_hold {*}$::last_tns {*}$routed_tns]
  set results [list setup $final_setup $routed_setup [lindex $::last_tns 0] [lindex $routed_tns 0] "" \
    hold $final_hold $routed_hold [lindex $::last_tns 1] [lindex $routed_tns 1] ""]
  dict for {mode slacks} $input_modes {
    lassign $slacks input_setup input_hold input_tns_setup input_tns_hold
    lassign [measure_in_session extracted_timing.tcl $build_dir/eco_routed.odb EXTRACTED_TIMING \
      "the routed result's extraction in $mode" $build_dir/eco_routed.spef $mode] setup hold
    lassign $::last_tns tns_setup tns_hold
    puts [format "Routed result (%s route) in %s: worst setup %.1f ps (input %.1f), worst hold %.1f ps (input %.1f); total %.1f and %.1f ps (input %.1f and %.1f)" \
      $label $mode $setup $input_setup $hold $input_hold $tns_setup $tns_hold $input_tns_setup $input_tns_hold]
    lappend results setup $setup $input_setup $tns_setup $input_tns_setup " in $mode" \
      hold $hold $input_hold $tns_hold $input_tns_hold " in $mode"
  }
  foreach {kind result input total input_total where} $results {
    if {$total < $input_total} {
      return [format "the ECO leaves %s%s with %.1f ps of negative slack in all after its %s route, more than its input's %.1f ps" \
        $kind $where [expr {-$total}] $label [expr {-$input_total}]]
    }
    if {$result < 0 && $result < $input - $eco_slack_tolerance} {
      return [format "the ECO leaves %s%s at %.1f ps after its %s route, more than %.0f ps worse than its input's %.1f ps" \
        $kind $where $result $label $eco_slack_tolerance $input]
    }
  }
  return {}
}

puts "Wires taken out of [take_out_off_access_ends] nets that end on a pin's M2 shape away from its access point"
set route changed
set stop [run_eco_route changed]
if {$stop ne {}} {
  # A pin-access stop that the step above did not foresee: named here, and every signal net is
  # routed again from nothing, as each round from R14 to R19 ended up doing
  puts "Detailed route of the changed nets stopped with DRT-1231 at: $stop"
  take_out_every_wire
  set route every
  if {[run_eco_route every] ne {}} { stage_error "the ECO's detailed route of every net stopped with DRT-1231 (see $build_dir/eco_route_every.log)" }
}

# The routed result against the routed input, both on extracted parasitics: the stage fails where
# setup or hold is worse than it was (judge_routed), at the top in capture and shift as well. A route
# of the changed nets that comes out worse is followed by one route of every net from nothing: in
# run R21's second round the first read setup -7.8 ps and hold -1.5 ps against the input's -0.3 and
# -0.5 ps, and the second (trial E14) +3.1 and -1.3 ps, since a route from nothing is not bound to
# the kept wires around the changes. The stage fails when that one is worse too.
set worse [judge_routed $route]
if {$worse ne {} && $route eq "changed"} {
  puts "$worse; every net is routed again from nothing"
  take_out_every_wire
  if {[run_eco_route every] ne {}} { stage_error "the ECO's detailed route of every net stopped with DRT-1231 (see $build_dir/eco_route_every.log)" }
  set worse [judge_routed every]
}
if {$worse ne {}} { stage_error $worse }
file rename -force $build_dir/eco_routed.odb $build_dir/$eco_output.odb
file rename -force $build_dir/eco_routed.spef $build_dir/$eco_output.spef
