# Threshold swaps on a routed database
# The kit's R, L and SL flavours of a cell have the same outline and pin shapes (their abstracts
# differ only in the threshold implant layers), so a swap changes no wire and the extracted
# parasitics stay valid: a routed database can be mended this way without a route, whose own
# moves (a few picoseconds on paths that no change touched) are what the ECO's rounds chase.
# Slacks as the timer reports them, in ps. Each swap is printed.

# The flavour of a cell one step faster or slower, or "" where there is none
proc vt_step {master direction} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# Worst setup or hold slack at any pin of a timer instance
proc instance_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Setup or hold slack at an endpoint, a pin or a port
proc endpoint_slack {endpoint kind} {
  if {[catch {get_property $endpoint slack_$kind} slack] || ![string is double -strict $slack]} { return -1e9 }
  return $slack
}

# Standard cells of a path (timer instances), in order from its start, not on a clock net
proc path_cells {path_end} {
  set cells {}
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    if {[$inst getName] in $names} continue
    lappend names [$inst getName]
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

# Flavours swapped on every path with less slack than the margin, worst paths first: one step
# faster for setup, one step slower for hold. A swap stays where the other slack at each of the
# cell's pins keeps floor, or no less than it had. Returns the number of cells swapped.
proc swap_vt {kind margin floor {passes 10}} {
  lassign [dict get {setup {max faster min hold} hold {min slower max setup}} $kind] delay direction guard other
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # The timer's path objects go stale with the first swap, so endpoints and cells are read first
    set items [lmap path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      list [get_property $path_end endpoint] [path_cells $path_end]
    }]
    if {![llength $items]} break
    set changed 0
    foreach item $items {
      lassign $item endpoint cells
      if {[endpoint_slack $endpoint $delay] >= $margin} continue
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        set flavour [vt_step $master $direction]
        if {$flavour eq ""} continue
        set before [instance_slack $cell $guard]
        $inst swapMaster [[ord::get_db] findMaster $flavour]
        set after [instance_slack $cell $guard]
        if {$after < $floor && $after < $before} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        puts [format "%s: %s %s to %s (%s at its pins %.1f ps)" [string totitle $kind] [$inst getName] $master $flavour $other $after]
        incr swapped
        incr changed
      }
    }
    if {!$changed} break
  }
  return $swapped
}
