# The partition's clock nets routed alone, in a session of its own, for the global-route stage
# (grt.tcl): writes build/vrf_quadrant/clock_guides_alone.tcl, which sets ::clock_guides_alone
# (net name -> {pins length guides}); grt.tcl gives a clock net these guides back where the route
# of all nets takes it over 20 um further. The procedures serve both sessions.

proc net_pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr total [expr {max([$box dx], [$box dy])}]
  }
  return $total
}

# The clock nets' guides from a route of the clock nets alone: net name -> {pins length guides}
proc clock_guides_alone {} {
  set block [ord::get_db_block]
  set clocks {}
  set signals {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} { lappend clocks $net } else { lappend signals $net }
  }
  if {![llength $clocks]} { stage_error "no clock net to route alone" }
  foreach net $signals { $net setSpecial }
  global_route
  foreach net $signals { $net clearSpecial }
  set alone [dict create]
  foreach net $clocks {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {![llength $guides] && [$net getTermCount] > 1} { stage_error "clock net [$net getName] has no guides after the route of the clock nets alone" }
    dict set alone [$net getName] [list [net_pin_names $net] [guide_length $net] $guides]
  }
  puts "Clock nets routed alone: [llength $clocks] ([llength $signals] signal nets held out)"
  return $alone
}

# Each clock net whose pins are those of the route alone, and whose guides now run over
# $margin_um longer, gets the guides of that route back
proc restore_clock_guides {alone margin_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set restored 0
  dict for {name entry} $alone {
    lassign $entry pins length guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pin_names $net] ne $pins} continue
    set now [guide_length $net]
    if {$now <= $length + [dbu $margin_um]} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    puts [format "Clock net %s: the guides of its own route (%.1f um) for those of the route of all nets (%.1f um)" $name [microns $length] [microns $now]]
    incr restored
  }
  puts "Clock nets given the guides of their own route: $restored"
}

# Run on its own (not sourced by grt.tcl): the route of the clock nets alone on the tree stage's
# database, written out for grt.tcl
if {![info exists ::clock_guides_procs_only]} {
  source flow/scripts/common.tcl
  read_db $build_dir/cts.odb
  read_corner_views
  set ::clock_tree_built 1
  read_mode_sdc func
  source $platform_dir/setRC.tcl
  source flow/scripts/grt_layers.tcl
  pin_access
  set alone [clock_guides_alone]
  set channel [open $build_dir/clock_guides_alone.tcl w]
  puts $channel "# Written by flow/scripts/clock_guides.tcl: the clock nets' guides from a route of the clock nets alone"
  puts $channel [list set ::clock_guides_alone $alone]
  close $channel
}
