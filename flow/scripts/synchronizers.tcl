# Synchronizer wrappers: each pair of stages kept whole, side by side and held

# The top's wrappers, vrf_synchronizer's four and then vrf_reset_sync's three. The partition has
# none, and every proc here then leaves its database as it is.
set synchronizers [expr {$level eq "vrf_top" ? {
  u_ring_core.u_request_sync u_control_ring.u_acknowledge_sync u_ring_state_sync u_counter_reset_sync
  u_core_reset_sync u_port_reset_sync u_ring_reset_sync
} : {}}]

# Sites between the cells of a pair. The stages from the tree on legalize with one site of padding
# each side of every cell, and the padding check fails two cells that stand closer than two sites.
set synchronizer_gap 2

# The two stages of every wrapper, as a dict of wrapper to {first link second}: the first stage, the
# cell between the stages ("" where there is none) and the second stage. The kit's flops have QN
# alone, so synthesis leaves an inverter of the wrapper's own between the stages, and that counts as
# part of the pair. Fails the stage where a wrapper is missing, has other than two flops, or its
# first stage drives anything but the second; a wrapper that is not listed fails it too.
proc synchronizer_pairs {} {
  global synchronizers
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*_sync)/[^/]+$} [$inst getName] -> wrapper]} continue
    if {$wrapper ni $synchronizers} {
      stage_error "$wrapper looks like a synchronizer wrapper, but is not in the list of synchronizers"
    }
    dict lappend members $wrapper $inst
  }
  set pairs [dict create]
  foreach wrapper $synchronizers {
    if {![dict exists $members $wrapper]} { stage_error "no synchronizer $wrapper" }
    set flops [lmap inst [dict get $members $wrapper] {
      expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[llength $flops] != 2} { stage_error "$wrapper has [llength $flops] flops, not two" }
    set pair {}
    foreach first $flops second [lreverse $flops] {
      set link [stage_link $wrapper $first $second]
      if {$link ne "none"} { set pair [list $first $link $second] }
    }
    if {$pair eq {}} { stage_error "neither stage of $wrapper drives the other alone" }
    dict set pairs $wrapper $pair
  }
  return $pairs
}

# How the first flop's output reaches the second flop's D pin: "" where the output net drives that
# pin alone, the cell where it drives one inverter or buffer of the wrapper that drives that pin
# alone, and "none" otherwise
proc stage_link {wrapper first second} {
  set net [[output_iterm $first] getNet]
  set loads [net_loads $net]
  if {[llength $loads] != 1} { return none }
  set load [lindex $loads 0]
  if {$load eq [$second findITerm D]} { return "" }
  if {$load eq "bterm"} { return none }
  set link [$load getInst]
  if {[string first $wrapper/ [$link getName]] != 0 || ![regexp {^(INV|BUF)} [[$link getMaster] getName]]} { return none }
  set loads [net_loads [[output_iterm $link] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] eq [$second findITerm D]} { return $link }
  return none
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  stage_error "[$inst getName] has no output"
}

# The input iterms and ports on a net ("bterm" for each port); empty for no net
proc net_loads {net} {
  if {$net eq "NULL"} { return {} }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  foreach bterm [$net getBTerms] { lappend loads bterm }
  return $loads
}

# The nets from the first stage to the second
proc pair_nets {pair} {
  lassign $pair first link second
  set nets [list [[output_iterm $first] getNet]]
  if {$link ne ""} { lappend nets [[output_iterm $link] getNet] }
  return $nets
}

# The cells of the pair
proc pair_cells {pair} {
  return [lsearch -all -inline -not $pair ""]
}

# Instance names of every flop of the wrappers, as a dict
proc synchronizer_flop_names {} {
  set names [dict create]
  dict for {wrapper pair} [synchronizer_pairs] {
    lassign $pair first link second
    dict set names [$first getName] $wrapper
    dict set names [$second getName] $wrapper
  }
  return $names
}

# Nothing may buffer, resize or stitch the net between the stages: the net, and the inverter on it,
# are dont_touch from the scan stage on. The flops are held from placement on (hold_synchronizer_flops).
proc hold_synchronizer_links {} {
  dict for {wrapper pair} [synchronizer_pairs] {
    foreach net [pair_nets $pair] { $net setDoNotTouch 1 }
    set link [lindex $pair 1]
    if {$link ne ""} { $link setDoNotTouch 1 }
  }
}

# The flops dont_touch, or free again: the tree builder connects each sink's clock pin to its own
# net, and on a dont_touch flop that stops it (ODB-0370), so the tree stage frees them for its tree.
# A hold miss at a held flop's pin stops the resizer's hold repair (RSZ-3009, a buffer with no loads
# left to drive), so no first stage may have a hold check in a stage's repair: each takes its data
# from the other clock or a reset port, which func times without one, and the scan-input repair
# takes the test modes' misses out of its repair.
proc hold_synchronizer_flops {held} {
  dict for {wrapper pair} [synchronizer_pairs] {
    lassign $pair first link second
    $first setDoNotTouch $held
    $second setDoNotTouch $held
  }
}

# A buffer beside each held flop's inputs other than its clock and the link between the stages,
# wherever the net has other loads or a driver more than synchronizer_reach away. The resizer
# mends a long net by a buffer ahead of its far loads, and stops where one of them is dont_touch
# (RSZ-3006): in a trial placement the net of ring_rst_n ran 240 um from its buffer at the west
# edge to u_ring_state_sync's first stage and one other load. Behind its own buffer the held pin
# ends a short net that no repair needs to touch, and the net ahead of the buffer is free.
set synchronizer_reach 10.0
proc buffer_synchronizer_inputs {} {
  global synchronizer_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set reach [dbu $synchronizer_reach]
  set count 0
  dict for {wrapper pair} [synchronizer_pairs] {
    lassign $pair first link second
    foreach flop [list $first $second] {
      foreach iterm [$flop getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {$flop eq $second && [[$iterm getMTerm] getName] eq "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver $other }
        }
        set box [$flop getBBox]
        set far 1
        if {$driver ne "" && [llength [net_loads $net]] == 1} {
          set from [[$driver getInst] getBBox]
          set far [expr {abs([$from xMin] - [$box xMin]) + abs([$from yMin] - [$box yMin]) > $reach}]
        }
        if {!$far} continue
        set buffer [odb::dbInst_create $block $master synchronizer_input_$count]
        set out [odb::dbNet_create $block synchronizer_input_net_$count]
        $flop setDoNotTouch 0
        $iterm disconnect
        $iterm connect $out
        $flop setDoNotTouch 1
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "Synchronizer inputs given a buffer of their own: $count"
}

# Each pair side by side in one row, in data order and synchronizer_gap sites apart, as near to its
# first stage as a free run of sites allows, and fixed (FIRM), so that no later legalization moves or
# parts the stages. A run is free where it lies inside a row and keeps synchronizer_gap sites from
# the row's ends and from every cell that is not merely PLACED (taps, macros and their halo, pairs
# placed before). Other cells on the run are left to the legalizer.
proc place_synchronizers {} {
  global site_width row_height macro_halo
  set block [ord::get_db_block]
  set pairs [synchronizer_pairs]
  if {![dict size $pairs]} return
  set site [dbu $site_width]
  set height [dbu $row_height]
  set halo [dbu $macro_halo]
  set gap [expr {$::synchronizer_gap * $site}]

  # Rows by their y, and the spans of each that cells other than PLACED ones take
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set y [expr {$bottom + int(floor(double([$box yMin] - $margin - $bottom) / $height)) * $height}]
    for {} {$y < [$box yMax] + $margin} {incr y $height} {
      dict lappend blocked $y [list [expr {[$box xMin] - $margin - $gap}] [expr {[$box xMax] + $margin + $gap}]]
    }
  }

  dict for {wrapper pair} $pairs {
    set cells [pair_cells $pair]
    set width [expr {([llength $cells] - 1) * $gap}]
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    lassign [[lindex $pair 0] getLocation] x0 y0
    set spot {}
    set best 0
    foreach entry [lsort -integer -index 1 [lmap row_y [dict keys $rows] { list $row_y [expr {abs($row_y - $y0)}] }]] {
      lassign $entry row_y dy
      if {$spot ne {} && $dy >= $best} break
      set spans [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
      foreach row [dict get $rows $row_y] {
        lassign $row row_x0 row_x1 orient
        set start [expr {$row_x0 + round(double($x0 - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
          set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
          set cost [expr {$dy + abs($x - $x0)}]
          if {$spot ne {} && $cost >= $best} continue
          if {$x < $row_x0 + $gap || $x + $width > $row_x1 - $gap} continue
          set clear 1
          foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
          }
          if {!$clear} continue
          set spot [list $x $row_y $orient]
          set best $cost
        }
      }
    }
    if {$spot eq {}} { stage_error "no free run of sites for $wrapper" }
    lassign $spot x y orient
    foreach cell $cells {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [expr {[[$cell getMaster] getWidth] + $gap}]
    }
    dict lappend blocked $y [list [expr {[lindex $spot 0] - $gap}] $x]
    puts [format "Synchronizer %s: %s at (%.3f, %.3f) um, %.2f um from its first stage's placement" $wrapper \
      [join [lmap cell $cells { [$cell getMaster] getName }] " + "] [microns [lindex $spot 0]] [microns $y] [microns $best]]
  }
}

# Both stages of each pair on one clock net, so that no skew between them eats into the first stage's
# resolution time. Where the tree put them on different nets, the second stage joins the first's.
proc join_synchronizer_clocks {} {
  dict for {wrapper pair} [synchronizer_pairs] {
    lassign $pair first link second
    set clock [[$first findITerm CLK] getNet]
    set pin [$second findITerm CLK]
    if {[$pin getNet] eq $clock} continue
    puts "Synchronizer $wrapper: second stage moved from clock net [[$pin getNet] getName] to [$clock getName]"
    $pin disconnect
    $pin connect $clock
  }
}

# The stage's checks: the pairs as synchronizer_pairs reads them, no stage a scan flop, the nets
# between the stages and their inverter dont_touch, and from placement on (placed set) the cells
# fixed side by side in one row and the flops dont_touch. Prints one line a pair.
proc check_synchronizers {stage {placed 1}} {
  global synchronizer_gap site_width
  set gap [dbu [expr {$synchronizer_gap * $site_width}]]
  dict for {wrapper pair} [synchronizer_pairs] {
    lassign $pair first link second
    foreach flop [list $first $second] {
      if {[string match SDF* [[$flop getMaster] getName]]} { stage_error "$stage: [$flop getName] is a scan flop" }
      if {$placed && ![$flop isDoNotTouch]} { stage_error "$stage: [$flop getName] is not dont_touch" }
    }
    foreach net [pair_nets $pair] {
      if {![$net isDoNotTouch]} { stage_error "$stage: the net [$net getName] of $wrapper is not dont_touch" }
    }
    if {$link ne "" && ![$link isDoNotTouch]} { stage_error "$stage: [$link getName] is not dont_touch" }
    set where ""
    if {$placed} {
      set boxes [lsort -integer -index 0 [lmap cell [pair_cells $pair] {
        if {[$cell getPlacementStatus] ne "FIRM"} { stage_error "$stage: [$cell getName] is not fixed (FIRM)" }
        set box [$cell getBBox]
        list [$box xMin] [$box xMax] [$box yMin]
      }]]
      foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set space [expr {[lindex $right 0] - [lindex $left 1]}]
        if {[lindex $left 2] != [lindex $right 2] || $space < 0 || $space > $gap} {
          stage_error "$stage: the cells of $wrapper are apart"
        }
      }
      set where [format " at (%.3f, %.3f) um" [microns [lindex $boxes 0 0]] [microns [lindex $boxes 0 2]]]
    }
    puts "$stage: synchronizer $wrapper whole$where, [[$first getMaster] getName] into [[$second getMaster] getName]"
  }
}

# The ring's registers: every flop whose clock pin the ring clock mux's output reaches through
# clock buffers and gates, as a dict of instance name to instance. In func they run on ring_clk.
proc ring_registers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match u_ring_clock_mux/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  if {![llength $nets]} { stage_error "no cells of the ring clock mux (u_ring_clock_mux)" }
  set ring [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match u_ring_clock_mux/* [$inst getName]]} continue
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set ring [$inst getName] $inst }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  if {![dict size $ring]} { stage_error "no register behind the ring clock mux" }
  return $ring
}
