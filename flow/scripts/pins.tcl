# Pins in lane order from the team's pin-order file

source flow/scripts/common.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.4

# Ports by bus name, bits in ascending order
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  if {![regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend buses $base [list $bit $bterm]
}
dict for {base bits} $buses {
  set ordered {}
  foreach entry [lsort -integer -index 0 $bits] { lappend ordered [lindex $entry 1] }
  dict set buses $base $ordered
}

# Lane slices: the core in the quadrant, each quadrant's core span at the top
set lane_spans {}
if {$level eq "vrf_quadrant"} {
  set x0 [microns [$core xMin]]
  set x1 [microns [$core xMax]]
  for {set l 0} {$l < 8} {incr l} {
    lappend lane_spans [list [expr {$x0 + $l * ($x1 - $x0) / 8}] [expr {$x0 + ($l + 1) * ($x1 - $x0) / 8}]]
  }
} else {
  set quadrants {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_quadrant"} {
      lappend quadrants [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
  }
  foreach span [lsort -real -index 0 $quadrants] {
    set x0 [expr {[lindex $span 0] + $core_margin}]
    set x1 [expr {[lindex $span 1] - $core_margin}]
    for {set l 0} {$l < 8} {incr l} {
      lappend lane_spans [list [expr {$x0 + $l * ($x1 - $x0) / 8}] [expr {$x0 + ($l + 1) * ($x1 - $x0) / 8}]]
    }
  }
}
set lane_count [llength $lane_spans]

proc track_grid {layer_name horizontal} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$horizontal} {
    set origins [$grid getGridPatternY 0]
  } else {
    set origins [$grid getGridPatternX 0]
  }
  return [list [microns [lindex $origins 0]] [microns [lindex $origins 2]]]
}

# Placement list: name, edge, layer, position along the edge
set placements {}
set placed [dict create]
set file [open $pin_order_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set ports [lassign $line edge layer position]
  set horizontal [expr {$edge in {west east}}]
  lassign [track_grid $layer $horizontal] track_offset track_pitch
  set bterms {}
  foreach port $ports {
    set matches [lsort [dict keys $buses $port]]
    if {$matches eq ""} {
      stage_error "$pin_order_file:$line_number: $port matches no port"
    }
    foreach base $matches { lappend bterms $base }
  }
  if {$position eq "lanes"} {
    set per_lane {}
    foreach base $bterms {
      set width [llength [dict get $buses $base]]
      if {$width % $lane_count} {
        stage_error "$pin_order_file:$line_number: $base has $width bits for $lane_count lanes"
      }
      lappend per_lane [expr {$width / $lane_count}]
    }
    set slots [tcl::mathop::+ {*}$per_lane]
    set deepest [tcl::mathfunc::max {*}$per_lane]
    for {set l 0} {$l < $lane_count} {incr l} {
      lassign [lindex $lane_spans $l] x0 x1
      set slot 0
      for {set i 0} {$i < $deepest} {incr i} {
        foreach base $bterms width $per_lane {
          if {$i >= $width} { continue }
          set bterm [lindex [dict get $buses $base] [expr {$l * $width + $i}]]
          set x [expr {$x0 + ($slot + 0.5) * ($x1 - $x0) / $slots}]
          lappend placements [list $bterm $edge $layer [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]]
          incr slot
        }
      }
    }
  } else {
    set names {}
    foreach base $bterms { lappend names {*}[dict get $buses $base] }
    if {$horizontal} {
      set span [list [microns [$die yMin]] [microns [$die yMax]]]
    } else {
      set span [list [microns [$die xMin]] [microns [$die xMax]]]
    }
    set centre [expr {[lindex $span 0] + $position * ([lindex $span 1] - [lindex $span 0])}]
    set first [expr {round(($centre - $track_offset) / $track_pitch) - 2 * ([llength $names] - 1)}]
    foreach bterm $names {
      lappend placements [list $bterm $edge $layer [expr {$track_offset + $first * $track_pitch}]]
      incr first 4
    }
  }
}
close $file

# Place and look for clashes on one layer of one edge
foreach entry $placements {
  lassign $entry bterm edge layer along
  set name [$bterm getName]
  if {[dict exists $placed $name]} {
    stage_error "$name is listed twice in $pin_order_file"
  }
  set key "$edge $layer [format %.3f $along]"
  if {[dict exists $placed $key]} {
    stage_error "$name and [dict get $placed $key] share a track on the $edge edge ($layer)"
  }
  dict set placed $name 1
  dict set placed $key $name
  set width [[$tech findLayer $layer] getWidth]
  set width [microns $width]
  switch $edge {
    south { set location [list $along [expr {[microns [$die yMin]] + $pin_length / 2}]] ; set size [list $width $pin_length] }
    north { set location [list $along [expr {[microns [$die yMax]] - $pin_length / 2}]] ; set size [list $width $pin_length] }
    west  { set location [list [expr {[microns [$die xMin]] + $pin_length / 2}] $along] ; set size [list $pin_length $width] }
    east  { set location [list [expr {[microns [$die xMax]] - $pin_length / 2}] $along] ; set size [list $pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Every signal port must be in the file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $placed [$bterm getName]]} {
    stage_error "[$bterm getName] is missing from $pin_order_file"
  }
}
puts "Placed [llength $placements] pins from $pin_order_file"

write_db $build_dir/pins.odb
