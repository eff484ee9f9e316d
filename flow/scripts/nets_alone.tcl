# Nets routed alone, in a session of their own, for the global-route stage (grt.tcl)
# At the partition these are its clock nets: grt.tcl gives one the guides of this route back
# where the route of all nets takes it off course (restore_guides). At the top they are its
# climbing nets (climbing_nets in common.tcl) with the channels shut, and those that the route of
# all nets takes up a channel are held through the repairs and get these guides at the end
# (hold_climbs_off_course, give_back_guides). Writes build/LEVEL/guides_alone.tcl,
# which sets ::guides_alone (net name -> {pins length guides}). The procedures serve both sessions.

proc net_pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# Guide boxes' lengths summed, on the layers given or on all
proc guide_length {net {layers {}}} {
  set total 0
  foreach guide [$net getGuides] {
    if {[llength $layers] && [[$guide getLayer] getName] ni $layers} continue
    set box [$guide getBox]
    incr total [expr {max([$box dx], [$box dy])}]
  }
  return $total
}

# The same for guides as guides_alone stores them
proc stored_guide_length {guides {layers {}}} {
  set total 0
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    if {[llength $layers] && $layer ni $layers} continue
    incr total [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $total
}

proc set_net_guides {net guides} {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# The guides of the nets given from a route of those nets alone, every other net held out:
# net name -> {pins length guides}
proc guides_alone {nets what} {
  set block [ord::get_db_block]
  if {![llength $nets]} { stage_error "no $what to route alone" }
  set routed [dict create]
  foreach net $nets { dict set routed [$net getName] 1 }
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
    lappend others $net
  }
  foreach net $others { $net setSpecial }
  global_route
  foreach net $others { $net clearSpecial }
  set alone [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {![llength $guides] && [$net getTermCount] > 1} { stage_error "[$net getName] has no guides after the route of the $what alone" }
    dict set alone [$net getName] [list [net_pin_names $net] [guide_length $net] $guides]
  }
  puts "Routed alone: [llength $nets] $what ([llength $others] other nets held out)"
  return $alone
}

# Each clock net whose pins are those of the route alone, and whose guides now run over margin_um
# longer, gets the guides of that route back (the partition, at the end of the global-route stage)
proc restore_guides {alone margin_um} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name entry} $alone {
    lassign $entry pins length guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pin_names $net] ne $pins} continue
    set now [guide_length $net]
    if {$now <= $length + [dbu $margin_um]} continue
    set_net_guides $net $guides
    puts [format "Clock net %s: the guides of its own route (%.1f um) for those of the route of all nets (%.1f um)" $name [microns $length] [microns $now]]
    incr restored
  }
  puts "Clock nets given the guides of their own route: $restored"
}

# The top's climbing nets that the route of all nets takes up a channel: guides on M3 and M5, the
# vertical layers below M7, over margin_um longer than in the route alone (lengths of the guide
# boxes summed). They are held (dont-touch) through the stage's repairs, which would otherwise
# buffer them on their slow channel route, and get the guides of the route alone at the end of
# the stage (give_back_guides). Restored at the end without the hold (trial G9 on R24's tree-stage
# database), the guides went back on 19 nets, while the stage's repairs had changed the pins of 70
# of the climbing nets, which kept their own route (R26's repair put a buffer at the top of
# texture_data[1018]'s 162 um climb up the east edge strip on M3, for one). Routed around the
# nets alone in the stage's first route (G9 on R26's), the incremental routes that followed
# stopped with signal 11 in the router's addDirtyNet when in the same session, and with GRT-0183
# (heap underflow during 3D maze routing, on a clock net) when the database came from a session
# of its own.
proc hold_climbs_off_course {alone margin_um} {
  set block [ord::get_db_block]
  set held {}
  dict for {name entry} $alone {
    lassign $entry pins length guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pin_names $net] ne $pins} { stage_error "$name is not the net that was routed alone" }
    set own [stored_guide_length $guides {M3 M5}]
    set now [guide_length $net {M3 M5}]
    if {$now <= $own + [dbu $margin_um]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "Climbing nets off M7 in the route of all nets, held through the repairs: [llength $held]"
  return $held
}

# The held nets get the guides of the route alone, and are free again
# A weakness: the global router, reading the database back in a later session (grt_estimate.tcl,
# the ECO's estimates), finds that these guides leave pins uncovered, routes the nets again in
# its incremental route and estimates them without wire: on R27's stage texture_data[1018]'s net,
# 164 um of M7 and 89 um of M6 in its guides, read 0 fF of wire, and the estimate read hold
# -96.7 ps at its register (-26.1 ps for the stage's own estimate on the held route). The
# detailed route follows the guides as given; the cause in the router was not found.
proc give_back_guides {alone held} {
  set given 0
  foreach net $held {
    $net setDoNotTouch 0
    lassign [dict get $alone [$net getName]] pins length guides
    # The hold cells at failing pins go in through the database and pass over the hold
    if {[net_pin_names $net] ne $pins} { puts "[$net getName]: its pins changed, and it keeps its route"; continue }
    set_net_guides $net $guides
    incr given
  }
  puts "Climbing nets given the guides of their route alone: $given"
}

# Region adjustments that take all of M2 to M6 in the channels between the top's partitions and
# in the strips between the outer partitions and the die's edges, over the partitions' height
proc shut_channels_for_climbing_nets {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_quadrant"} { lappend boxes [$inst getBBox] }
  }
  if {![llength $boxes]} { stage_error "no partition to shut the channels beside" }
  set boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $boxes]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x [$die xMin]
  set gaps {}
  foreach box $boxes {
    if {[$box xMin] > $x} { lappend gaps [list $x [$box xMin]] }
    set x [$box xMax]
  }
  if {[$die xMax] > $x} { lappend gaps [list $x [$die xMax]] }
  foreach gap $gaps {
    lassign $gap left right
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment [list [microns $left] [microns $y0] [microns $right] [microns $y1]] \
        -layer $layer -adjustment 1.0
    }
    puts [format "Shut for the climbing nets: x %.3f to %.3f um, y %.3f to %.3f um, M2 to M6" \
      [microns $left] [microns $right] [microns $y0] [microns $y1]]
  }
  return [lmap gap $gaps { list [lindex $gap 0] $y0 [lindex $gap 1] $y1 }]
}

# Run on its own (not sourced by grt.tcl): the route of the nets alone on the tree stage's
# database, written out for grt.tcl
if {![info exists ::nets_alone_procs_only]} {
  source flow/scripts/common.tcl
  read_db $build_dir/cts.odb
  read_corner_views
  set ::clock_tree_built 1
  read_mode_sdc func
  source $platform_dir/setRC.tcl
  source flow/scripts/grt_layers.tcl
  pin_access
  if {$level eq "vrf_top"} {
    # The channels between the partitions and the strips at the die's east and west edges are
    # shut on M2 to M6 beside the partitions, so that the climb takes M7 over a partition. With
    # M6 as the lowest layer instead, the router laid 73 of the 1,056 nets on M5 over partition
    # 0, which the partition's abstract blocks (a trial on R24's tree-stage database).
    # A climbing net with a pin in a channel (in R24, 56 texture_mask nets whose input logic the
    # placer put in a channel) climbs there, and keeps the route of all nets.
    set gaps [shut_channels_for_climbing_nets]
    set nets {}
    set kept 0
    foreach net [climbing_nets] {
      set inside 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        foreach gap $gaps {
          lassign $gap x0 y0 x1 y1
          if {$x >= $x0 - [dbu 1.0] && $x <= $x1 + [dbu 1.0] && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
      }
      if {$inside} { incr kept } else { lappend nets $net }
    }
    puts "Climbing nets with a pin in a channel or edge strip, left to the route of all nets: $kept"
    set alone [guides_alone $nets "climbing nets"]
  } else {
    set alone [guides_alone [lmap net [[ord::get_db_block] getNets] {
      expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}
    }] "clock nets"]
  }
  set channel [open $build_dir/guides_alone.tcl w]
  puts $channel "# Written by flow/scripts/nets_alone.tcl: the guides of a route of these nets alone"
  puts $channel [list set ::guides_alone $alone]
  close $channel
}
