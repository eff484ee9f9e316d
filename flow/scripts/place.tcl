# Placement: timing driven at SS in func mode, then legalised

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
read_db $build_dir/scan.odb
read_views
set block [ord::get_db_block]

# Constraints of one mode
# A constraint that names no object fails the stage, so STA's warnings are captured here.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc $sdc_dir/${level}_$mode.sdc
if {![file exists $sdc]} {
  stage_error "no constraints for $mode ($sdc)"
}
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
if {[regexp -nocase {not found|matched? no|no match} $sdc_log]} {
  stage_error "$sdc names objects that do not exist"
}

# Parasitics and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# A fanout limit makes repair_design build trees for scan_enable and the clock gate
# enables. On slew alone it strung 22 buffers in series across the quadrant.
set_max_fanout 24 [current_design]

# Every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
  stage_error "unconstrained endpoints in $mode"
}

# OpenSTA here keeps no separate constraints per mode, so capture and shift are
# checked in sessions of their own and only func drives the placement.
if {$mode ne "func"} {
  puts "Constraints of $mode checked"
  exit 0
}

# One tie cell beside each load, since synthesis leaves a single one for the whole block
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} { lappend tie_masters $master }
}
foreach master $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 0 $library/$master/$port
}

# Port buffers in the top's south margin
if {$level eq "vrf_top"} {
  buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
}

# Texture input registers straight above their ports
# A texture input's budget leaves its port path about 300 ps at SS once the derates between the
# reference register and the capturing one are taken. The placer put each input register near the
# middle of what it drives (64 mask entries, or the left edge of a texture SRAM), up to 330 um
# along the strip from its pin: on run R29 texture_mask[31] ran 402 ps from its port to the D pin
# (a climb over partition 3, three BUFx16f along the strip and the enable gate) and missed setup
# by 133.5 ps, and input_data bits at the die's ends by 47 to 118 ps. Every register that a
# texture_mask or texture_data pin reaches through buffers and at most one gate (the enable gate)
# stands with that gate in the rows just above the partitions, at its pin's x, before global
# placement, which places the rest around them; the wire from there on has the whole cycle.
proc texture_register_of {net} {
  # The register's instance and its enable gate ("" where the port drives the D pin), or {}
  set gate ""
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return {} }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[[[lindex $loads 0] getMTerm] getName] ne "D"} { return {} }
      return [list $inst $gate]
    }
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {$gate eq ""} {
      set gate $inst
      set net [[$inst findITerm Y] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

if {$level eq "vrf_top"} {
  set partition_top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_quadrant* [$inst getName]]} continue
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
  }
  set texture_registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^texture_(mask|data)\[} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set found [texture_register_of $net]
    if {![llength $found]} {
      stage_error "no texture input register found behind [$bterm getName]"
    }
    set box [$bterm getBBox]
    lappend texture_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] {*}$found]
  }
  # Rows from the partitions' top edge and halo up; each register and its gate take the place in
  # the row that lies nearest their pin's x, to the right of what that row already holds.
  set site [dbu $site_width]
  set row [dbu $row_height]
  set core_x [[$block getCoreArea] xMin]
  set base [expr {(($partition_top + [dbu $macro_halo] + $row - 1) / $row) * $row}]
  set row_count 6
  set free [lrepeat $row_count -1000000000]
  set worst_shift 0
  foreach item [lsort -integer -index 0 $texture_registers] {
    lassign $item pin_x register gate
    set cells [expr {$gate eq "" ? [list $register] : [list $gate $register]}]
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set wanted [expr {$pin_x - $width / 2}]
    set best -1
    for {set index 0} {$index < $row_count} {incr index} {
      set x [expr {max($wanted, [lindex $free $index])}]
      set x [expr {$core_x + (($x - $core_x + $site - 1) / $site) * $site}]
      if {$best < 0 || abs($x - $wanted) < abs($best_x - $wanted)} {
        set best $index
        set best_x $x
      }
    }
    set y [expr {$base + $best * $row}]
    set x $best_x
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    lset free $best $x
    set worst_shift [expr {max($worst_shift, abs($best_x - $wanted))}]
  }
  set placed_texture_cells {}
  foreach item $texture_registers {
    foreach cell [lrange $item 1 end] { if {$cell ne ""} { lappend placed_texture_cells $cell } }
  }
  puts [format "Texture input registers above their pins: %d, with %d enable gates, in %d rows from y = %.3f um, at most %.2f um from their pin's x" \
    [llength $texture_registers] [expr {[llength $placed_texture_cells] - [llength $texture_registers]}] $row_count \
    [microns $base] [microns $worst_shift]]
}

# Global placement
# RePlAce diverged now and then on this netlist (GPL-0305), so a failed run is
# tried once more at a lower density. Routability-driven placement spreads the read
# registers at the channel mouths, where a timing-only placement left 2,448 global-route
# overflows between the SRAM columns.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
if {[catch {global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1} message]} {
  puts "Global placement failed ($message), trying again at density 0.45"
  global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1
}
if {$level eq "vrf_top"} {
  foreach cell $placed_texture_cells { $cell setPlacementStatus PLACED }
}

# Registers out of the south margin
# The margin below the partitions is for the port buffers. The placer put 20 texture mask input
# registers there (run C8), 170 um below the clock tree, where they came up to 104 ps after the
# partitions' registers at SS and their port paths needed up to 170 ps of hold delay at FF. They go
# up into the nearest channel between partitions instead.
if {$level eq "vrf_top"} {
  set partition_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_quadrant* [$inst getName]]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }]]
  set channels {}
  foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
    lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  # Global placement leaves cells over the partitions' edges too, which legalisation then
  # drops into the margin: every register below a partition's top edge and within its width
  # or the halo beside it goes.
  set halo [dbu $macro_halo]
  set floor [expr {[lindex $partition_boxes 0 2] + [dbu 10.0]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set inside 0
    foreach partition $partition_boxes {
      lassign $partition x0 x1 y0 y1
      if {$x > $x0 - $halo && $x < $x1 + $halo && $y < $y1} { set inside 1 }
    }
    if {!$inside} continue
    set nearest [lindex [lsort -integer -index 1 [lmap channel $channels { list $channel [expr {abs($channel - $x)}] }]] 0 0]
    $inst setLocation [expr {$nearest - [[$inst getMaster] getWidth] / 2}] [expr {max($y, $floor)}]
    incr moved
    # The register's input gate goes with it when it drives nothing else: left behind, the
    # enable mux (an AO21x1) drove the wire up to the channel, and with a hold cell at the
    # register's pin the path missed setup by 130 ps on the global route (run R9).
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || [llength [$data_net getITerms]] != 2} continue
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        [$iterm getInst] setLocation [expr {$nearest - [[$inst getMaster] getWidth]}] [expr {max($y, $floor)}]
      }
    }
  }
  puts "Registers moved out of the south margin: $moved"
}

# Synchronizer pairs side by side, fixed, and held from here on
place_synchronizers
hold_synchronizer_flops 1
buffer_synchronizer_inputs

# Buffer groups of nearby loads, return the buffers' inputs as new loads
proc buffer_groups {loads size master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set group 0
  foreach members [split_even [snake $loads 1] [expr {([llength $loads] + $size - 1) / $size}]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$group]
    set net [odb::dbNet_create $block ${prefix}_net_$group]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $load 1] / [llength $members]}]
      set y [expr {$y + [lindex $load 2] / [llength $members]}]
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr group
  }
  return $inputs
}

# Fanout tree for scan_enable
# Every mode but shift holds scan_enable by case analysis, and repair_design leaves such a
# net alone, so we give its thousands of loads a tree from the global placement.
set scan_enable [[$block findBTerm scan_enable] getNet]
set port_loads [$scan_enable getITerms]
set first_load [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match BUF* [[$first_load getMaster] getName]]} {
  set scan_enable [[$first_load findITerm Y] getNet]
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set loads [buffer_groups $loads 16 BUFx6f_ASAP7_75t_R scan_enable_leaf]
set tier 0
while {[llength $loads] > 1} {
  set loads [buffer_groups $loads 8 BUFx12f_ASAP7_75t_R scan_enable_tier[incr tier]]
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}
global_connect

# Design repair with the func holds lifted
# repair_design passes over any net whose driver is held by case analysis. That left the top's
# scan_enable port wire at 1,092 ps and the partition's inverted enable at 667 ps, though both
# switch in shift, so the holds are taken off for each repair and set again after it.
set held_ports {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} { dict set held_ports [get_full_name $port] $value }
}
puts "Held in $mode: $held_ports"

proc repair_design_unheld {args} {
  global held_ports
  dict for {port value} $held_ports { unset_case_analysis [get_ports $port] }
  repair_design {*}$args
  dict for {port value} $held_ports { set_case_analysis $value [get_ports $port] }
}

estimate_parasitics -placement
repair_design_unheld

# Setup repair at SS
report_wns
report_tns
repair_timing -setup -repair_tns 100
repair_design_unheld

# Port buffers
# A BUFx4 beside the port's pin: for an input it takes over the port net's loads, and for an
# output it drives the port alone.
proc add_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set out [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
  } else {
    $bterm disconnect
    $bterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 1.0])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Repair buffers most inputs by itself, but 27 command inputs of small fanout still met logic
# straight from the pin, which sign-off counts against each port. Each input whose net reaches
# a cell other than a buffer or inverter gets a port buffer. Clock inputs keep their own trees.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match *clk* [$bterm getName]]} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set logic 0
  foreach iterm $loads {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  add_port_buffer $bterm portbuf_$port_buffers
  incr port_buffers
}
puts "Input port buffers added: $port_buffers"

# The partition's scan_out ports share the last flop's QN net with its logic (sign-off of run R4
# found scan_out[0] and scan_out[1] meeting logic without a port buffer). An output whose net
# another cell or port reads gets a port buffer.
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr readers }
  }
  if {$driver eq "" || (!$readers && [llength [$net getBTerms]] == 1)} continue
  add_port_buffer $bterm outbuf_$output_buffers
  incr output_buffers
}
puts "Output port buffers added: $output_buffers"
global_connect
estimate_parasitics -placement
repair_design_unheld

# Legal placement
# Legalisation pushes a few dozen of the top's nets back over the slew limit. They are repaired
# once more with 10% margin, because without it the second legalisation left one at 322 ps.
detailed_placement
estimate_parasitics -placement
repair_design_unheld -slew_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
check_synchronizers place
estimate_parasitics -placement

# Timing at SS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr vt_count $vt }
}
puts "Cells by threshold: $vt_count"

write_db $build_dir/place.odb

# Picture of the placement, without the supply mesh
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
