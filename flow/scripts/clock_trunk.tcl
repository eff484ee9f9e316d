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

# SS arrival of each of the top's registers on the core clock, as the mean is counted
proc top_register_arrivals {} {
  estimate_parasitics_for_balance
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

# The clock net ahead of a net's driver (a buffer or a clock gate), or NULL
proc upstream_net {net} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq ""} { return NULL }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL"} { return NULL }
  return [$input getNet]
}

# The clock nets from a register's clock pin up to the core tree's root, leaf first
proc clock_path_nets {pin_name root} {
  set iterm [sta::sta_to_db_pin [sta::get_pin_error pin $pin_name]]
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $nets] < 60} {
    lappend nets $net
    if {$net eq $root} { return $nets }
    set net [upstream_net $net]
  }
  return {}
}

# A quantile of a list of numbers
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# Delay buffers ahead of the core tree until the latest of the top's registers (the last 1%, the
# few far ones at the die's edge, aside) reach the partitions' registers
proc balance_core_delay {target} {
  global core_mux_out delay_master centre_x core_mux_y row_height core_delay_count
  set late [quantile [dict values [top_register_arrivals]] 0.99]
  while {$late < $target && $core_delay_count < 40} {
    set y [expr {$core_mux_y + (1 + $core_delay_count % 4) * $row_height}]
    split_net $core_mux_out $delay_master core_delay_$core_delay_count [expr {$centre_x + 2.0 * ($core_delay_count / 4)}] $y
    incr core_delay_count
    set before $late
    set late [quantile [dict values [top_register_arrivals]] 0.99]
    if {$target - $late < ($late - $before) / 2} break
  }
  puts [format "Core tree: %d delay buffers, 99%% of the top's registers by %.1f ps against %.1f ps" $core_delay_count $late $target]
}

# The tree builder balances each net that it is given on its own, so the registers behind the
# clock gates and those on the ungated tree spread over 200 ps (run R5). From the root down, each
# clock net whose registers all arrive at least half a stage before the target gets delay buffers
# at its head, as many as fit, so the delay goes in where it serves the most registers.
proc balance_top_tree {target root pass} {
  global delay_master
  set stage 25.0
  set added_total 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [top_register_arrivals]
    set latest [dict create]
    set depth [dict create]
    dict for {pin arrival} $arrivals {
      set nets [clock_path_nets $pin $root]
      set level [llength $nets]
      foreach net $nets {
        set name [$net getName]
        incr level -1
        dict set depth $name $level
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
          dict set latest $name $arrival
        }
      }
    }
    set order [lsort -integer -index 1 [lmap name [dict keys $depth] { list $name [dict get $depth $name] }]]
    set shift [dict create]
    set added 0
    foreach entry $order {
      set name [lindex $entry 0]
      if {$name eq [$root getName]} continue
      set net [[ord::get_db_block] findNet $name]
      # Delay already added above this net in this round
      set above 0.0
      set driver_net $net
      for {set k 0} {$k < 60} {incr k} {
        set driver_net [upstream_net $driver_net]
        if {$driver_net eq "NULL"} break
        if {[dict exists $shift [$driver_net getName]]} {
          set above [expr {$above + [dict get $shift [$driver_net getName]]}]
        }
      }
      set room [expr {$target - [dict get $latest $name] - $above}]
      set count [expr {int(floor($room / $stage + 0.5))}]
      if {$count < 1} continue
      set count [expr {min($count, 8)}]
      # The stages go ahead of the net's driver, where each drives one buffer input: at the head
      # of the net a BUFx4 took over the driver's whole load and gave up to 80 ps a stage.
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} continue
      set driver_input [[$driver getInst] findITerm A]
      if {$driver_input eq "NULL"} { set driver_input [[$driver getInst] findITerm CLK] }
      if {$driver_input eq "NULL"} continue
      set label [string map {/ _ . _ \\ "" \[ _ \] _} $name]
      for {set k 0} {$k < $count} {incr k} {
        insert_clock_buffer $driver_input BUFx4_ASAP7_75t_L tree_delay_${pass}${round}_${k}_$label
        incr added
      }
      # The registers below now sit count stages later; the nets keep their names
      dict set shift $name [expr {$count * $stage}]
    }
    incr added_total $added
    set values [dict values [top_register_arrivals]]
    puts [format "Tree balance round %d: %d delay buffers; top registers %.1f to %.1f ps, 1%% to 99%% %.1f to %.1f ps, target %.1f ps" \
      $round $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [quantile $values 0.01] [quantile $values 0.99] $target]
    if {!$added} break
  }
  return $added_total
}

# Registers that share their leaf net with the buffer of a far group (split_far_clock_sinks) come
# one stage ahead of that group, and the net as a whole can't be delayed. Such registers move
# behind a buffer of their own, with delay stages ahead of it to the target.
proc balance_near_registers {target root} {
  global trunk_master
  set stage 25.0
  set arrivals [top_register_arrivals]
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin_name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [dict exists $arrivals $pin_name]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {!$others || ![llength $registers]} continue
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers { dict get $arrivals [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }]]
    set count [expr {int(floor(($target - $latest) / $stage + 0.5))}]
    if {$count < 1} continue
    set x 0.0
    set y 0.0
    foreach iterm $registers {
      lassign [iterm_center $iterm] register_x register_y
      set x [expr {$x + $register_x}]
      set y [expr {$y + $register_y}]
    }
    set label [string map {/ _ . _ \\ "" \[ _ \] _} [$net getName]]
    set group_net [branch $net $registers [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] near_$label \
      [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
    set head [[[ord::get_db_block] findInst near_$label] findITerm A]
    for {set k 1} {$k < min($count, 8)} {incr k} {
      insert_clock_buffer $head BUFx4_ASAP7_75t_L near_delay_${k}_$label
    }
    incr added [expr {min($count, 8)}]
  }
  set values [dict values [top_register_arrivals]]
  puts [format "Near registers: %d buffers; top registers %.1f to %.1f ps, 1%% to 99%% %.1f to %.1f ps, target %.1f ps" \
    $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [quantile $values 0.01] [quantile $values 0.99] $target]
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
  balance_top_tree $target $core_root 0
  balance_near_registers $target $core_root
  balance_top_tree $target $core_root 1
}
