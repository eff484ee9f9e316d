# Abstract and pin list of the routed top for hand-off

source flow/scripts/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/work
read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# The tool's abstract covers each occupied layer with one rectangle, the implant, M8 and M9
# layers included. A cover on M9 would hide the supply pins there, so only M1 to M7 keep their
# cover, and the M8 and M9 straps are given as supply pin shapes of their own net.
set tool_lef $handoff_dir/work/vrf_top.tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
set input [open $tool_lef]
set text [read $input]
close $input

# Obstructions
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  stage_error "no obstruction section in $tool_lef"
}
set kept {}
set layer ""
foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer in $obstruction_layers} { lappend kept $line }
  } elseif {[regexp {^\s*RECT } $line]} {
    if {$layer in $obstruction_layers} { lappend kept $line }
  } elseif {[string trim $line] ne ""} {
    stage_error "unknown obstruction line in $tool_lef: $line"
  }
}
set covered [lmap line $kept { if {[regexp {LAYER (\S+)} $line -> name]} { set name } else continue }]
if {$covered ne $obstruction_layers} {
  stage_error "the tool's abstract covers $covered, not $obstruction_layers"
}
set text "[string range $text 0 $start]  OBS\n[join $kept \n]\n  END\n[string range $text [expr {$end + 7}] end]"

# Supply straps, each net's shapes added to its own pin
proc strap_lines {net_name} {
  global block supply_layers
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stage_error "no supply net $net_name"
  }
  set lines {}
  foreach layer_name $supply_layers {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [format "        RECT  %g %g %g %g ;" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    if {![llength $boxes]} {
      stage_error "$net_name has no straps on $layer_name"
    }
    lappend lines "      LAYER $layer_name ;" {*}[lsort -unique $boxes]
  }
  return $lines
}

foreach net_name {VDD VSS} {
  set pin_start [string first "\n  PIN $net_name\n" $text]
  set pin_end [string first "\n  END $net_name\n" $text $pin_start]
  if {$pin_start < 0 || $pin_end < 0} {
    stage_error "no supply pin $net_name in $tool_lef"
  }
  set pin_text [string range $text $pin_start $pin_end]
  set port_start [string first "    PORT\n" $pin_text]
  set port_end [string last "\n    END" $pin_text]
  if {$port_start < 0 || $port_end < $port_start || [regexp -all {    PORT\n} $pin_text] != 1} {
    stage_error "supply pin $net_name is not one port in $tool_lef"
  }
  set port "    PORT\n[join [strap_lines $net_name] \n]"
  set pin_text "[string range $pin_text 0 [expr {$port_start - 1}]]$port[string range $pin_text $port_end end]"
  set text "[string range $text 0 $pin_start][string range $pin_text 1 end][string range $text [expr {$pin_end + 1}] end]"
}

set output [open $handoff_dir/vrf_top.lef w]
puts $output "# vrf_top abstract of the routed top, written by flow/scripts/handoff_abstract.tcl (write_abstract_lef; cover on M1 to M7, supply straps on M8 and M9)"
puts -nonewline $output $text
close $output

# Pin list
# Side from the edge that the pin touches, position along that edge at the pin's centre
proc pin_side {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    stage_error "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set side [pin_side $box]
  if {$side eq "inside"} {
    stage_error "[$bterm getName] does not touch the die edge"
  }
  if {$side in {west east}} {
    set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lappend rows [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set output [open $handoff_dir/vrf_top_pins.csv w]
puts $output "# vrf_top pin order from the routed top, written by flow/scripts/handoff_abstract.tcl; positions in um along the edge, west and east from south, north and south from west"
puts $output "side,order,pin,direction,layer,position,x_low,y_low,x_high,y_high"
foreach side {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position pin direction layer x_low y_low x_high y_high
    puts $output [format "%s,%d,%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f" $side $order $pin $direction $layer $position $x_low $y_low $x_high $y_high]
    incr order
  }
}
close $output
puts "Wrote $handoff_dir/vrf_top.lef and $handoff_dir/vrf_top_pins.csv with [llength $rows] signal pins"
