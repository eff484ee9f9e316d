# The top's clock trunks: clk and the four scan clocks from the west edge to the centre of the
# top strip, then two levels of equal branches to a leaf above each partition's clock pin

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_step 100.0
set trunk_pitch [expr {4 * $row_height}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  global site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {round(($x - [microns [$core xMin]]) / $site_width) * $site_width + [microns [$core xMin]]}]
  set y [expr {round(($y - [microns [$core yMin]]) / $row_height) * $row_height + [microns [$core yMin]]}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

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

# A buffer that drives only the given loads
proc branch {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_at $buffer $x $y
  return $out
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
set tree_nets [concat [tree_below $core_root] [tree_below $ring_mux_out]]
puts "Tree nets: [llength $tree_nets], root [$core_root getName], ring [$ring_mux_out getName]"

# Insertion delay of the partition from its own routed run
source $quadrant_dir/clock_latency.tcl

# Mean arrival at the top's registers against the arrival at the partitions' registers, at SS
proc core_balance {} {
  global quadrant_latency
  estimate_parasitics -placement
  set top [mean_clock_arrival clk slow]
  set pin_arrivals {}
  for {set q 0} {$q < 4} {incr q} {
    set vertex [lindex [[sta::get_pin_error pin u_quadrant$q/clk] vertices] 0]
    lappend pin_arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
  }
  set partition [expr {([tcl::mathop::+ {*}$pin_arrivals]) / 4 + [dict get $quadrant_latency slow]}]
  puts [format "Top registers at %.1f ps, partition registers at %.1f ps (pins %s)" $top $partition $pin_arrivals]
  return [expr {$partition - $top}]
}

# Delay buffers in front of the core tree until the top's registers sit within half a stage of the partitions'
proc balance_core_tree {} {
  global core_mux_out delay_master centre_x core_mux_y row_height core_delay_count
  set ::clock_tree_built 1
  read_mode_sdc func
  set deficit [core_balance]
  set stage 0.0
  while {$deficit > 0 && $core_delay_count < 40} {
    set y [expr {$core_mux_y + (1 + $core_delay_count % 4) * $row_height}]
    split_net $core_mux_out $delay_master core_delay_$core_delay_count [expr {$centre_x + 2.0 * ($core_delay_count / 4)}] $y
    incr core_delay_count
    set before $deficit
    set deficit [core_balance]
    set stage [expr {$before - $deficit}]
    if {$deficit < $stage / 2} break
  }
  puts [format "Core tree: %d delay buffers, %.1f ps left" $core_delay_count $deficit]
}
