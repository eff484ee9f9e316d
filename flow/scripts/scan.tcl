# Scan: DFFHQN to SDFH by odb, then chains stitched by location

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    stage_error "no port $name"
  }
  return $bterm
}

proc inst_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    stage_error "no pin $name on [$inst getName]"
  }
  return $iterm
}

# Swap every DFFHQN for its scan twin
# The synchronizers' flops stay plain and off the chains. On a chain the first stage's output would
# also drive the next flop's SI pin and the scan repairs behind it, and it must drive the second
# stage alone.
set synchronizer_flops [synchronizer_flop_names]
set scan_enable [[port scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $synchronizer_flops [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x\d+)(_ASAP7_75t_\w+)$} $master_name -> base suffix] || ![dict exists $scan_twin $base]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for SDFH"
hold_synchronizer_links
check_synchronizers scan 0

# Rough placement to order the chains
if {[catch {global_placement -density 0.5 -overflow 0.2 -pad_left 1 -pad_right 1} message]} {
  puts "Rough placement failed ($message), trying again at density 0.45"
  global_placement -density 0.45 -overflow 0.2 -pad_left 1 -pad_right 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

# Chain the cells from an input net, return the net of the last QN
proc stitch {cells input_net} {
  set net $input_net
  foreach cell $cells {
    set inst [lindex $cell 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
      $qn connect $net
    }
  }
  return $net
}

# A chain may end only on a flop whose QN net has no port and that is no synchronizer stage.
# At the top it must also be a core-domain flop with a synchronous reset, so that scan_out is
# known once the core is out of reset in functional use and carries no ring_clk data. In run R6
# chains 12 to 15 ended on ring registers, whose reset comes from ring_rst_n: four_state found
# scan_out[12:15] unknown after the core's reset, and crossings found ring_clk data on scan_out.
proc can_end {cell reset_only} {
  global synchronizer_pattern ring_flops
  set inst [lindex $cell 0]
  set net [[$inst findITerm QN] getNet]
  if {[regexp -nocase $synchronizer_pattern [$inst getName]]} { return 0 }
  if {$net ne "NULL" && [llength [$net getBTerms]]} { return 0 }
  if {$reset_only && ![string match {*$_SDFF*} [$inst getName]]} { return 0 }
  if {$reset_only && [dict exists $ring_flops [$inst getName]]} { return 0 }
  return 1
}

set ring_flops [dict create]

proc fit_tail {cells} {
  for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
    if {![can_end [lindex $cells $i] 0]} continue
    set tail [lindex $cells $i]
    return [concat [lreplace $cells $i $i] [list $tail]]
  }
  stage_error "no flop can end a chain"
}

# The port leaves the RTL's constant behind, and that driver is removed with its net
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead $input }
}

proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} { remove_dead $old }
}

proc names {cells} {
  set result {}
  foreach cell $cells { lappend result "\"[string map {\\ \\\\} [[lindex $cell 0] getName]]\"" }
  return "\[[join $result {, }]\]"
}

# A chain's flops gathered by clock net (a clock gate's output, or the ungated clock), each group in
# the order of its first flop along the serpentine and its flops in serpentine order. A shift hop
# between flops of one clock gate sees only that gate's subtree's skew; in run C4 2,055 of the
# partition's 4,362 scan inputs were under the 12 ps hold margin after the tree, and shift hops took
# 2,221 of its 3,463 hold buffers, the most between a gated bank register and an ungated one.
proc group_by_clock {cells} {
  set groups [dict create]
  foreach cell $cells {
    set net [[[lindex $cell 0] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $cell
  }
  set order {}
  dict for {key members} $groups { lappend order {*}$members }
  return $order
}

set chain_file [open $build_dir/scan_chains.json w]
puts $chain_file "\{\"level\": \"$level\", \"chains\": \["
set records {}

if {$level eq "vrf_quadrant"} {

  # Four bands from south to north, each out along its lower half and back along its upper half
  set bands [split_even [lsort -real -index 2 $flops] $chains_per_quadrant]
  for {set k 0} {$k < $chains_per_quadrant} {incr k} {
    set halves [split_even [lindex $bands $k] 2]
    set cells [fit_tail [group_by_clock [concat [snake [lindex $halves 0] 1] [snake [lindex $halves 1] 0]]]]
    set last [stitch $cells [[port "scan_in\[$k\]"] getNet]]
    drive_port [port "scan_out\[$k\]"] $last
    set length [llength $cells]
    lappend records "  \{\"chain\": $k, \"scan_in\": \"scan_in\[$k\]\", \"scan_out\": \"scan_out\[$k\]\", \"length\": $length, \"inversions\": $length, \"parity\": [expr {$length % 2}], \"cells\": [names $cells]\}"
    puts "Quadrant chain $k: $length flops"
  }

} else {

  # Quadrant chains as the quadrant's scan stage left them
  set quadrant_file [open $quadrant_chains]
  set quadrant_text [read $quadrant_file]
  close $quadrant_file
  set quadrant_lengths {}
  foreach {- length} [regexp -all -inline {"length": (\d+)} $quadrant_text] { lappend quadrant_lengths $length }
  if {[llength $quadrant_lengths] != $chains_per_quadrant} {
    stage_error "$quadrant_chains holds [llength $quadrant_lengths] chains"
  }
  set quadrants {}
  foreach inst [$block getInsts] {
    if {[regexp {u_quadrant(\d)} [$inst getName] -> q] && [[$inst getMaster] getName] eq "vrf_quadrant"} {
      dict set quadrants $q $inst
    }
  }

  # Chain ends: the core-domain reset flops nearest the west edge, where the scan_out ports are
  set ring_flops [ring_registers]
  puts "Ring-domain flops, kept from the chain ends: [dict size $ring_flops]"
  set tails {}
  set pool {}
  foreach cell [lsort -real -index 1 $flops] {
    if {[llength $tails] < $chain_count && [can_end $cell 1]} {
      lappend tails $cell
    } else {
      lappend pool $cell
    }
  }
  if {[llength $tails] < $chain_count} {
    stage_error "only [llength $tails] reset flops can end a top chain"
  }
  set flops $pool

  # Top segments west to east, the spare flops behind the shorter quadrant chains
  set segment_sizes {}
  set chain_quadrant_lengths {}
  for {set j 0} {$j < $chain_count} {incr j} {
    lappend segment_sizes [expr {[llength $flops] / $chain_count}]
    lappend chain_quadrant_lengths [lindex $quadrant_lengths [expr {$j % $chains_per_quadrant}]]
  }
  set spare [expr {[llength $flops] % $chain_count}]
  foreach j [lrange [lsort -integer -indices $chain_quadrant_lengths] 0 [expr {$spare - 1}]] {
    lset segment_sizes $j [expr {[lindex $segment_sizes $j] + 1}]
  }
  set ordered [lsort -real -index 1 $flops]
  set start 0
  for {set j 0} {$j < $chain_count} {incr j} {
    set q [expr {$j / $chains_per_quadrant}]
    set k [expr {$j % $chains_per_quadrant}]
    set size [lindex $segment_sizes $j]
    set cells [concat [snake [lrange $ordered $start [expr {$start + $size - 1}]] 0] [list [lindex $tails $j]]]
    incr start $size
    set quadrant [dict get $quadrants $q]

    # Port to the quadrant, quadrant to the top segment, segment to the port
    set scan_in [port "scan_in\[$j\]"]
    set quadrant_in [inst_pin $quadrant "scan_in\[$k\]"]
    if {[$quadrant_in getNet] ne [$scan_in getNet]} {
      $quadrant_in disconnect
      $quadrant_in connect [$scan_in getNet]
    }
    set quadrant_out [inst_pin $quadrant "scan_out\[$k\]"]
    $quadrant_out disconnect
    set link [odb::dbNet_create $block "scan_link_$j"]
    $quadrant_out connect $link
    set last [stitch $cells $link]
    drive_port [port "scan_out\[$j\]"] $last

    set quadrant_length [lindex $quadrant_lengths $k]
    set length [expr {$quadrant_length + [llength $cells]}]
    lappend records "  \{\"chain\": $j, \"scan_in\": \"scan_in\[$j\]\", \"scan_out\": \"scan_out\[$j\]\", \"length\": $length, \"inversions\": $length, \"parity\": [expr {$length % 2}], \"segments\": \[\{\"level\": \"vrf_quadrant\", \"instance\": \"[$quadrant getName]\", \"chain\": $k, \"phase\": \"scan_clk$q\", \"length\": $quadrant_length\}, \{\"level\": \"vrf_top\", \"phase\": \"scan_clk0\", \"length\": [llength $cells], \"cells\": [names $cells]\}\]\}"
    puts "Chain $j: $quadrant_length in [$quadrant getName] (scan_clk$q), then [llength $cells] in the top (scan_clk0), $length in all"
  }
}

puts $chain_file [join $records ",\n"]
puts $chain_file "\]\}"
close $chain_file

write_db $build_dir/scan.odb
