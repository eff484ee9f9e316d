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
#
# The ECO asks for more (max_cells above 1). At SS an input port's hold takes the derates of the
# whole tree between the reference register and the capturing one, and the repair's sizing can
# speed a path further. In R29's first round it left 13 endpoints short: input_data[481] at
# -83.7 ps, where an HB4 at the pin gives -15.5 ps and keeps 61.2 ps of setup, and input_data[102]
# at -19.3 ps, where the register's enable path leaves 42.6 ps of setup at its D pin but the data
# input of its enable mux has 126.1 ps. So an endpoint that the largest cell leaves short gets
# another in front of the pin, up to max_cells, and one still short gets cells at the input pin of
# its worst hold path with the most setup to spare, the setup of every path through that pin
# keeping 5 ps. Cells that mend part of the miss stay, and the endpoint is listed as left.
#
# With count_wire set (the ECO, on extracted parasitics) each cell is judged with the wire that it
# takes over. The timer drops the pin that a new cell takes from the extracted net, and the cell's
# input, which the extraction does not hold, gets no wire delay: it reads as if at the driver, and
# the driver, which has lost the pin's part of the net, reads faster. Routed, R29's first round
# (commit ec1a292, without this) found its stacked cells with up to 145 ps more hold than they were
# put in for, and setup 10.9 ps worse than its input's; a BUFx2 at partition 1's result_valid read
# hold -30.0 ps, where the pin had -9.9 ps without it. So the arrival at the pin on its worst hold
# path is read before the first cell goes in, and again at that cell's input (or at the pin, once
# a cell is taken out again); the difference is what the reading lost, which the route gives back.
# Hold at the endpoint is judged that much better, and setup at the pin that much worse. On the
# partition's final database a BUFx2 at an SRAM's wd_in[158] read its input 8.6 ps earlier than
# the pin had been (5.8 ps of wire and 2.8 ps of driver). The tree and global-route stages, on
# estimated parasitics, keep the plain reading.
proc mend_hold_at_pins {margin prefix {from_ports 0} {keep_partial 0} {max_cells 1} {count_wire 0}} {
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
  set ::hold_cell_serial 0
  set ::hold_count_wire $count_wire
  set ::hold_unread_wires 0
  dict for {name pin} $ends {
    set ::hold_wire_credit 0.0
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend left $name; continue }
    # A dont_touch cell (a synchronizer stage) keeps its pins
    if {[[$iterm getInst] isDoNotTouch]} { lappend left $name; continue }
    if {$keep_partial && [get_property $pin slack_max] < 30.0} { lappend left $name; continue }
    set cells [hold_cells_at $iterm $name $name $margin $prefix $keep_partial $max_cells]
    if {$max_cells > 1 && [get_property [get_pins $name] slack_min] + $::hold_wire_credit < $margin} {
      set upstream [roomiest_hold_pin $name]
      if {$upstream ne ""} {
        incr cells [hold_cells_at [sta::sta_to_db_pin [get_pins $upstream]] $upstream $name $margin $prefix 1 $max_cells]
      }
    }
    incr mended $cells
    if {!$cells || (!$keep_partial && [get_property [get_pins $name] slack_min] + $::hold_wire_credit < $margin)} { lappend left $name }
  }
  puts "Hold mended at [dict size $ends] endpoints under $margin ps: $mended cells, [llength $left] left"
  if {$count_wire} { puts "Hold reading: no hold path found at $::hold_unread_wires pins, where nothing lost was counted" }
  foreach name [lrange $left 0 19] { puts "  left: $name" }
  return $mended
}

# Arrival at a pin on the worst hold path to the endpoint through it, in ps
proc hold_arrival_at {pin_name endpoint} {
  if {$pin_name eq $endpoint} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name] -to [get_pins $endpoint]] 0]
  }
  if {$path ne ""} {
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $pin_name} { return [get_property $point arrival] }
    }
  }
  incr ::hold_unread_wires
  return ""
}

# The delay that the reading lost between a pin before a cell went in and the pin after it (the
# new cell's input, or the pin again once the cell is taken out): none where either is not found
proc hold_reading_lost {before pin_name endpoint} {
  set after [hold_arrival_at $pin_name $endpoint]
  if {$before eq "" || $after eq ""} { return 0.0 }
  return [expr {max(0.0, $before - $after)}]
}

# Cells in front of one pin (named at), judged by hold at the endpoint and by setup through the
# pin; returns how many stay. With wire counting on, ::hold_wire_credit gains the wire delay that
# the reading lost at this pin (mend_hold_at_pins).
proc hold_cells_at {iterm at endpoint margin prefix keep_partial max_cells} {
  global hold_buffers
  set stacked 0
  set credit_before $::hold_wire_credit
  set lost 0.0
  if {$::hold_count_wire} { set arrival_before [hold_arrival_at $at $endpoint] }
  set first ""
  while {$stacked < $max_cells} {
    while {[[ord::get_db_block] findInst ${prefix}_$::hold_cell_serial] ne "NULL"} { incr ::hold_cell_serial }
    set buffer [insert_pin_buffer $iterm BUFx2_ASAP7_75t_R ${prefix}_$::hold_cell_serial SIGNAL [expr {2.5 * ($stacked + 1)}]]
    incr ::hold_cell_serial
    if {$first eq ""} {
      set first [$buffer getName]
      if {$::hold_count_wire} { set lost [hold_reading_lost $arrival_before $first/A $endpoint] }
    }
    set kept 0
    set usable ""
    foreach master [concat BUFx2_ASAP7_75t_R $hold_buffers] {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set hold [expr {[get_property [get_pins $endpoint] slack_min] + $credit_before + $lost}]
      set setup [expr {[get_property [get_pins $at] slack_max] - $credit_before - $lost}]
      if {$setup < 5.0} break
      set usable $master
      if {$hold >= $margin} { set kept 1; break }
    }
    set short [expr {!$kept && $usable eq [lindex $hold_buffers end] && $stacked + 1 < $max_cells}]
    if {!$kept && ($keep_partial || $short || $stacked) && $usable ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $usable]
      set kept 1
    }
    if {!$kept} {
      set out [[$buffer findITerm Y] getNet]
      set net [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      # The pin may not get its place in the extracted net back
      if {$::hold_count_wire && !$stacked} { set lost [hold_reading_lost $arrival_before $at $endpoint] }
      break
    }
    incr stacked
    puts [format "Hold at %s%s: %s, hold %.1f ps, setup %.1f ps%s" $endpoint [expr {$at eq $endpoint ? "" : " (at $at)"}] \
      [[$buffer getMaster] getName] [expr {[get_property [get_pins $endpoint] slack_min] + $credit_before + $lost}] \
      [expr {[get_property [get_pins $at] slack_max] - $credit_before - $lost}] \
      [expr {$::hold_count_wire ? [format ", counting %.1f ps that the reading lost" $lost] : ""}]]
    if {!$short} break
  }
  set ::hold_wire_credit [expr {$credit_before + $lost}]
  return $stacked
}

# The cell input pin on an endpoint's worst hold path, short of the endpoint and off the port nets,
# with the most setup slack; {} when none has 20 ps
proc roomiest_hold_pin {endpoint} {
  set best ""
  set best_setup 20.0
  foreach point [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$name eq $endpoint || [get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch] || [[[$iterm getInst] getMaster] isBlock]} continue
    # The port buffer stays the first cell behind its port
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
    set setup [get_property $pin slack_max]
    if {$setup > $best_setup} {
      set best $name
      set best_setup $setup
    }
  }
  return $best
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
