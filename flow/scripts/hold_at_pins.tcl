# Hold cells at the failing pins themselves
# The ECO mends all its failing endpoints this way; the top's tree stage mends the paths from its
# input ports this way before its hold repair (flow/scripts/cts.tcl).
# The resizer buffers the first driver of a failing path and sizes the buffer without the wire of
# the net that it makes: in run R8's ECO trials an HB4 on a command input's port buffer drove the
# wire to an SRAM clock gate's enable, 187.3 to 198.2 ps on the global route's estimate, and took
# that enable's setup to -63.3 and -70.6 ps, although hold repair kept 40 ps of setup margin. The
# routed partition had one failing hold endpoint (an SRAM write enable, -9.7 ps). So each endpoint
# under the margin gets the smallest cell that mends it (a BUFx2, then the hold cells HB1 to HB4)
# right at its pin, where the new net is a few um and its delay is the cell's own, and the cell
# stays only if setup keeps 5 ps there (slacks as the timer reports them, in ps). The cells are
# named prefix_N; with from_ports set, only endpoints whose worst hold path starts at a port count.
# With keep_partial set, a cell that mends only part of the miss stays, and the resizer's hold
# repair or the ECO takes the rest; nothing is tried there at an endpoint with under 30 ps of
# setup. A cell that is not kept is destroyed through the database, which leaves the resizer's
# estimates inconsistent: a resizer repair after it stops with EST-0104 (R17's global route), and
# so does the resizer's own remove_buffers in its place. No resizer repair follows this at the
# top's global route or in the ECO; in the top's tree stage one does, on placement estimates, and
# has not stopped there. Returns the number of cells kept.
proc mend_hold_at_pins {margin prefix {from_ports 0} {keep_partial 0}} {
  global hold_buffers
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {$from_ports && [get_property [get_property $path_end startpoint] is_port] == 0} continue
    dict set ends [get_full_name $pin] $pin
  }
  set mended 0
  set left {}
  # The serial goes past the names of an earlier round: the ECO's second round stopped on a name
  # that its first round had given (run E10)
  set serial 0
  dict for {name pin} $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend left $name; continue }
    # A dont_touch cell (a synchronizer stage) keeps its pins
    if {[[$iterm getInst] isDoNotTouch]} { lappend left $name; continue }
    if {$keep_partial && [get_property $pin slack_max] < 30.0} { lappend left $name; continue }
    while {[[ord::get_db_block] findInst ${prefix}_$serial] ne "NULL"} { incr serial }
    set buffer [insert_pin_buffer $iterm BUFx2_ASAP7_75t_R ${prefix}_$serial SIGNAL 2.5]
    incr serial
    set kept 0
    set usable ""
    foreach master [concat BUFx2_ASAP7_75t_R $hold_buffers] {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set hold [get_property [get_pins $name] slack_min]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < 5.0} break
      set usable $master
      if {$hold >= $margin} { set kept 1; break }
    }
    if {!$kept && $keep_partial && $usable ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $usable]
      set kept 1
    }
    if {$kept} {
      puts [format "Hold at %s: %s, hold %.1f ps, setup %.1f ps" $name [[$buffer getMaster] getName] \
        [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
      incr mended
    } else {
      set out [[$buffer findITerm Y] getNet]
      set net [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      lappend left $name
    }
  }
  puts "Hold mended at [dict size $ends] endpoints under $margin ps: $mended cells, [llength $left] left"
  foreach name [lrange $left 0 19] { puts "  left: $name" }
  return $mended
}

# Hold cells on paths that miss setup, made smaller down to the hold margin
# Hold cells go in against the estimates of their own stage, and the later stages move the clocks
# and the wires. On run R10's global route an op_group input passed hold by 65.3 ps at FF behind
# two HB4 cells and missed setup by 34.4 ps at SS, where an HB4 takes 158 ps. In run R11 the
# legalizer put a texture_mask hold cell 64 um from its pin, and the HB4 that had given 18.4 ps of
# hold and 46.8 ps of setup on its insertion estimate gave 81.3 and -52.7 ps once routed; an HB3
# there gives 11.0 and +65.8 ps. Each hold cell on the worst path of a failing setup endpoint steps
# down the list of smaller cells while every hold path through it keeps the margin, and takes one
# step more, to no less than the floor, while its own setup still fails. The cell is never
# removed, so no net is destroyed under the global router's incremental updates.
proc trim_hold_cells {margin floor} {
  global hold_buffers
  set smaller [lreverse [concat BUFx2_ASAP7_75t_R $hold_buffers]]
  set cells [lindex [cells_on_setup_paths 0.0 {^hold}] 0]
  set trimmed 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    set index [lsearch $smaller $master]
    if {$index < 0} continue
    set output [get_pins $name/Y]
    set before [get_property $output slack_max]
    set setup $before
    set kept $master
    foreach candidate [lrange $smaller [expr {$index + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set hold [get_property $output slack_min]
      if {$hold >= $margin} {
        set kept $candidate
        set setup [get_property $output slack_max]
        continue
      }
      if {$setup < 0 && $hold >= $floor} { set kept $candidate }
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    if {$kept ne $master} {
      incr trimmed
      puts [format "Trimmed %s: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $name $master $kept \
        $before [get_property $output slack_max] [get_property $output slack_min]]
    }
  }
  puts "Hold cells on failing setup paths: [dict size $cells], $trimmed made smaller"
}
