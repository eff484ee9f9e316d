# The top's clock trunks: clk and the four scan clocks from the west edge to the centre of the
# top strip, then two levels of equal branches to a leaf above each partition's clock pin

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_step 100.0
set trunk_pitch [expr {4 * $row_height}]

source flow/scripts/clock_balance.tcl


proc module_insts {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {![llength $found]} { stage_error "no cells under $prefix" }
  return $found
}

# A buffer that takes over every load of a net; returns the new net
proc split_net {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_at $buffer $x $y
  return $out
}

# A chain of buffers along a path of points; the loads of the net stay at the end
proc trunk {net points prefix} {
  global trunk_master
  set k 0
  foreach point $points {
    set net [split_net $net $trunk_master ${prefix}_$k {*}$point]
    incr k
  }
  return $net
}


# The port's net, without the input buffer that placement gave the scan clocks
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { stage_error "no port $name" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set out [[$buffer findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
  }
  return $net
}

# Geometry
set core [$block getCoreArea]
set partitions {}
for {set q 0} {$q < 4} {incr q} {
  set inst [$block findInst u_quadrant$q]
  if {$inst eq "NULL"} { stage_error "no u_quadrant$q" }
  lappend partitions $inst
}
set leaf_y [expr {[lindex [iterm_center [[lindex $partitions 0] findITerm clk]] 1] + 3.0}]
set leaf_x {}
foreach inst $partitions {
  lappend leaf_x [lindex [iterm_center [$inst findITerm clk]] 0]
}
set centre_x [expr {([lindex $leaf_x 0] + [lindex $leaf_x 3]) / 2}]
set branch_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]
puts [format "Leaves at x %s, y %.2f; centre %.2f; branch points %s" $leaf_x $leaf_y $centre_x $branch_x]

# Leaf muxes right above each partition's clock pin, and the core mux at the centre
for {set q 0} {$q < 4} {incr q} {
  foreach inst [module_insts "g_clock_mux\\\[$q\\\].u_clock_mux/"] {
    place_at $inst [lindex $leaf_x $q] $leaf_y
  }
}
set core_mux_y [expr {$leaf_y + 12 * $trunk_pitch}]
foreach inst [module_insts u_core_clock_mux/] {
  place_at $inst $centre_x $core_mux_y
}

# Trunk rows
# Each clock runs on a track of its own, four rows apart, so the five trunks stay side by side.
set trunk_y [dict create]
set k 0
foreach clock {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  dict set trunk_y $clock [expr {$leaf_y + (2 + 2 * $k) * $trunk_pitch}]
  incr k
}

# Mux inputs that each trunk feeds
proc leaf_loads {net prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string first $prefix [[$iterm getInst] getName]] == 0} { lappend loads $iterm }
  }
  return $loads
}

# West edge to the centre
set core_west [microns [$core xMin]]
foreach clock {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set y [dict get $trunk_y $clock]
  set points {}
  for {set x [expr {$core_west + 2.0}]} {$x < $centre_x - 1.0} {set x [expr {$x + $trunk_step}]} {
    lappend points [list $x $y]
  }
  lappend points [list $centre_x $y]
  set centre_net($clock) [trunk [port_net $clock] $points trunk_$clock]
}

# The ring clock needs only a port buffer, since its mux sits at the west end
set ring_clk_y [lindex [inst_center [lindex [module_insts u_ring_clock_mux/] end]] 1]
trunk [port_net ring_clk] [list [list [expr {$core_west + 2.0}] $ring_clk_y]] trunk_ring_clk

# Two levels of equal branches
# clk feeds all four leaves, scan_clk q only its own, through the same points, so every leaf
# sits the same distance behind the centre.
foreach clock {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set y [dict get $trunk_y $clock]
  set net $centre_net($clock)
  set quadrants [expr {$clock eq "clk" ? {0 1 2 3} : [string index $clock end]}]
  foreach side {0 1} {
    set side_quadrants [lmap q $quadrants { expr {$q / 2 == $side ? $q : [continue]} }]
    if {![llength $side_quadrants]} continue
    set side_loads {}
    foreach q $side_quadrants {
      lappend side_loads {*}[leaf_loads $net "g_clock_mux\\\[$q\\\]"]
    }
    set half_x [expr {($centre_x + [lindex $branch_x $side]) / 2}]
    set side_net [branch $net $side_loads $trunk_master branch_${clock}_$side $half_x $y]
    set side_net [trunk $side_net [list [list [lindex $branch_x $side] $y]] branch_${clock}_${side}_point]
    foreach q $side_quadrants {
      set loads [leaf_loads $side_net "g_clock_mux\\\[$q\\\]"]
      set leaf_net [branch $side_net $loads $trunk_master leaf_${clock}_$q [lindex $leaf_x $q] $y]
    }
  }
}

# Nets the tree builder takes: the core and ring clocks and every gated net below them
proc tree_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
      set out [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} { lappend nets {*}[tree_below $out] }
  }
  return $nets
}

proc mux_output {prefix} {
  foreach inst [module_insts $prefix] {
    if {[string match AO21* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  stage_error "no output cell under $prefix"
}
set core_mux_out [mux_output u_core_clock_mux/]
set ring_mux_out [mux_output u_ring_clock_mux/]

# Delay ahead of the core tree, sized after the tree to the partitions' insertion delay
set core_root [split_net $core_mux_out $delay_master core_delay_0 $centre_x [expr {$core_mux_y + $row_height}]]
set core_delay_count 1

# The ring domain's clock in the test modes
# In capture and shift the ring clock mux passes the core clock. Its input hung on a leaf of the
# core tree, so the ring's registers took the whole core tree and the ring tree after it, and
# came 180 ps after the core registers at SS (run R7: hold -51.1 ps at the ring synchronizer's
# D pins in both test modes). The input now has a trunk of its own from the core mux's output,
# ahead of the core tree's delay, and the stage sizes it to the core registers in capture mode.
set ring_test_loads [leaf_loads $core_root u_ring_clock_mux/]
if {![llength $ring_test_loads]} { stage_error "the ring clock mux takes no core clock" }
set ring_mux_x [lindex [iterm_center [lindex $ring_test_loads 0]] 0]
set ring_test_y [expr {$core_mux_y - 2 * $row_height}]
set ring_test_net [branch $core_mux_out $ring_test_loads $trunk_master ring_test_clock $centre_x $ring_test_y]
set ring_test_head [[ord::get_db_block] findInst ring_test_clock]
set points {}
for {set x [expr {$centre_x - $trunk_step}]} {$x > $ring_mux_x + 1.0} {set x [expr {$x - $trunk_step}]} {
  lappend points [list $x $ring_test_y]
}
lappend points [list [expr {$ring_mux_x + 2.0}] $ring_test_y]
trunk $ring_test_net $points ring_test_trunk
set tree_nets [concat [tree_below $core_root] [tree_below $ring_mux_out]]
puts "Tree nets: [llength $tree_nets], root [$core_root getName], ring [$ring_mux_out getName]"

# Insertion delay of the partition from its own routed run
source $quadrant_dir/clock_latency.tcl

# Partition clock pins
# The partition's timing view and its mean latency assume a sharp edge at its clock pin (it is
# written without a driving cell), but the leaf mux's AO21x2 gave the pin 97 ps of slew at SS,
# which put the partition's registers 36 ps later than its latency says. A BUFx16f beside each
# mux drives the pin.
for {set q 0} {$q < 4} {incr q} {
  set pin [[lindex $partitions $q] findITerm clk]
  branch [$pin getNet] [list $pin] $trunk_master partition_clock_$q [expr {[lindex $leaf_x $q] + 2.0}] $leaf_y
}

# Mean arrival at the partitions' registers at SS: the arrival at their clock pins, which the top's
# tree sets, plus the mean latency behind the pin that the partition's own run measured
proc partition_register_arrival {} {
  global quadrant_latency
  set pin_arrivals {}
  for {set q 0} {$q < 4} {incr q} {
    lappend pin_arrivals [slow_arrival u_quadrant$q/clk]
  }
  return [expr {([tcl::mathop::+ {*}$pin_arrivals]) / 4 + [dict get $quadrant_latency slow]}]
}


# Delay buffers ahead of the core tree until the latest of the top's registers (the last 1%, the
# few far ones at the die's edge, aside) reach the partitions' registers
proc balance_core_delay {target} {
  global core_mux_out delay_master centre_x core_mux_y row_height core_delay_count
  set late [quantile [dict values [register_arrivals]] 0.99]
  set head [[[ord::get_db_block] findInst core_delay_0] findITerm A]
  while {$late < $target && $core_delay_count < 40} {
    # Ahead of the chain's first buffer only, so that the ring's test clock stays ahead of it
    insert_clock_buffer $head [$delay_master getName] core_delay_$core_delay_count
    incr core_delay_count
    set before $late
    set late [quantile [dict values [register_arrivals]] 0.99]
    if {$target - $late < ($late - $before) / 2} break
  }
  puts [format "Core tree: %d delay buffers, 99%% of the top's registers by %.1f ps against %.1f ps" $core_delay_count $late $target]
}


# Both steps at SS on placement estimates: the core delay chain for the latest registers, then
# the early branches up to the partitions' registers
proc balance_top_clocks {} {
  global core_root
  set ::clock_tree_built 1
  read_mode_sdc func
  estimate_parasitics_for_balance
  set target [partition_register_arrival]
  puts [format "Partition registers at %.1f ps" $target]
  balance_core_delay $target
  balance_tree $target $core_root 0
  balance_near_registers $target $core_root
  balance_tree $target $core_root 1
  balance_ring_test_clock $target
}

# Delay stages at the head of the ring's test clock until the ring's registers, clocked from the
# core clock in the test modes, reach the target on average
proc balance_ring_test_clock {target} {
  global ring_test_head ring_mux_out
  set stage 25.0
  # test_mode alone selects the core clock at the ring mux, as in capture mode; the rest of the
  # func constraints stay, since the capture constraints would outlast this step in the session.
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics_for_balance
  set ring {}
  set core {}
  dict for {pin arrival} [register_arrivals] {
    if {[llength [clock_path_nets $pin $ring_mux_out]]} { lappend ring $arrival } else { lappend core $arrival }
  }
  if {![llength $ring]} { stage_error "no ring register on the core clock in capture mode" }
  set mean [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}]
  set count [expr {int(floor(($target - $mean) / $stage + 0.5))}]
  set added 0
  for {set k 0} {$k < min($count, 16)} {incr k} {
    insert_clock_buffer [$ring_test_head findITerm A] BUFx4_ASAP7_75t_L ring_test_delay_$k
    incr added
  }
  set before $mean
  set ring {}
  dict for {pin arrival} [register_arrivals] {
    if {[llength [clock_path_nets $pin $ring_mux_out]]} { lappend ring $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}]
  puts [format "Ring registers in capture mode: %d, mean %.1f ps, %d delay stages, now mean %.1f ps (%.1f to %.1f ps) against %.1f ps; core registers %.1f to %.1f ps" \
    [llength $ring] $before $added $mean [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring] $target \
    [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core]]
  if {$mean > $target + $stage} {
    puts [format "WARNING: the ring's test clock arrives %.1f ps after the target with no delay stage" [expr {$mean - $target}]]
  }
  set_case_analysis 0 [get_ports test_mode]
}
