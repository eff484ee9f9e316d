# Floorplan: outline from the measured cell area, macros placed by data flow

source flow/scripts/common.tcl
read_views
read_verilog $netlist
link_design $level
set block [ord::get_db_block]

# Cell area with scan twins
set cell_area 0.0
set macro_area 0.0
set sram_insts {}
set partition_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend sram_insts $inst
    } else {
      lappend partition_insts $inst
    }
    continue
  }
  regexp {^([A-Z]+x\d+)_} [$master getName] -> base
  if {[dict exists $scan_twin $base]} {
    set twin [[ord::get_db] findMaster [string map [list $base [dict get $scan_twin $base]] [$master getName]]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps and endcaps take about 0.3% of the core here, so the outline allows for them.
set tap_fraction 0.003

if {$level eq "vrf_quadrant"} {

  # Quadrant outline
  # The upper SRAM of each bank stands two rows (0.54 um) above the lower: stacked edge to edge, the wire
  # to the upper SRAM's lowest read data pin came within M4 spacing of the lower SRAM's top
  # edge, and detailed routing kept 4 such markers through 24 passes (run R4). The gap comes
  # out of the north band, so the outline stays as fixed.
  set core_height [expr {ceil(($quadrant_south_band + 2 * $sram_height + $quadrant_north_band) / $row_height) * $row_height}]
  set core_area [expr {($cell_area + $macro_area) / ($utilization_target - $tap_fraction)}]
  # The width is a multiple of 0.432 um (8 sites, 9 M5 tracks), so the quadrant's pins
  # fall on the top's tracks wherever the top places it on that grid.
  set grid 0.432
  set core_width [expr {ceil($core_area / $core_height / $grid) * $grid}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Banks as columns, pins facing across the channels
  set back_gap 0.216
  set channel [expr {($core_width - 4 * $sram_width - $back_gap) / 2}]
  set x0 $core_margin
  set bank_x [list $x0 \
    [expr {$x0 + $sram_width + $channel}] \
    [expr {$x0 + 2 * $sram_width + $channel + $back_gap}] \
    [expr {$x0 + $core_width - $sram_width}]]
  if {[llength $sram_insts] != 8} {
    stage_error "expected 8 $sram_master in the quadrant, found [llength $sram_insts]"
  }
  foreach inst $sram_insts {
    if {![regexp $bank_pattern [$inst getName] -> bank half] || $bank > 3 || $half > 1} {
      stage_error "cannot tell bank and half of [$inst getName]"
    }
    set x [lindex $bank_x $bank]
    set y [expr {$core_margin + $quadrant_south_band + $half * ($sram_height + $sram_stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $bank_orient $bank]
  }
  puts [format "Quadrant core %.2f x %.2f um, bank channels %.2f um" $core_width $core_height $channel]

} else {

  # Top outline from the quadrant's abstract
  # Quadrant origins sit on a 0.432 um grid in x and 0.192 um in y, so that their
  # pins fall on the top's own M4 to M6 tracks.
  set quadrant_master [[lindex $partition_insts 0] getMaster]
  set quadrant_width [microns [$quadrant_master getWidth]]
  set quadrant_height [microns [$quadrant_master getHeight]]
  set quadrant_x0 [expr {ceil($core_margin / 0.432) * 0.432}]
  set quadrant_y [expr {ceil(($core_margin + $top_south_margin) / 0.192) * 0.192}]
  set core_width [expr {4 * $quadrant_width + 3 * $top_channel + 2 * ($quadrant_x0 - $core_margin)}]
  set core_height [expr {$quadrant_y - $core_margin + $quadrant_height + $top_strip}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Quadrants in a row along the south edge
  if {[llength $partition_insts] != 4 || [llength $sram_insts] != 4} {
    stage_error "expected 4 quadrants and 4 texture SRAMs, found [llength $partition_insts] and [llength $sram_insts]"
  }
  foreach inst $partition_insts {
    if {![regexp {u_quadrant(\d)} [$inst getName] -> q]} {
      stage_error "cannot tell the quadrant of [$inst getName]"
    }
    set x [expr {$quadrant_x0 + $q * ($quadrant_width + $top_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $quadrant_y] -orientation R0 -exact
  }

  # Texture SRAM q above quadrant q, against the north edge
  # place_macro moves a macro by up to half a track to put its pins on track, so we leave 0.1 um.
  set strip_top [expr {$core_margin + $core_height - 0.1}]
  foreach inst $sram_insts {
    if {![regexp {(\d)\D*$} [$inst getName] -> q]} {
      stage_error "cannot tell the quadrant of [$inst getName]"
    }
    set x [expr {$quadrant_x0 + $q * ($quadrant_width + $top_channel) + ($quadrant_width - $sram_width) / 2}]
    set y [expr {$strip_top - $sram_height}]
    place_macro -macro_name [$inst getName] -location [list [expr {round($x / $site_width) * $site_width}] $y] -orientation R0
  }
  puts [format "Top core %.2f x %.2f um, quadrants %.2f x %.2f um" $core_width $core_height $quadrant_width $quadrant_height]
}

# Keep-outs around every macro
set halo [dbu $macro_halo]
foreach inst [concat $sram_insts $partition_insts] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Macro legality
set core [$block getCoreArea]
foreach inst [concat $sram_insts $partition_insts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_error "[$inst getName] lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    stage_error "[$inst getName] is off the manufacturing grid"
  }
  foreach other [concat $sram_insts $partition_insts] {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      stage_error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Utilization
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isEndCap] || [[$inst getMaster] getName] eq $tap_master} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2 with scan twins, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

write_db $build_dir/floorplan.odb
