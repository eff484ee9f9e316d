# Settings and kit views shared by the place-and-route stages

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/sdc"}]
set quadrant_dir [expr {[info exists ::env(QUADRANT_DIR)] ? $::env(QUADRANT_DIR) : "build/vrf_quadrant"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir

# Kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
# The kit's NLDM views, one release of each group (the FF corner also ships a later SIMPLE release)
proc kit_libs {corner vt_name} {
  global platform_dir
  set libs {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt_name $corner]
  }
  return $libs
}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach vt {R L SL} vt_name {RVT LVT SLVT} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend slow_libs {*}[kit_libs SS $vt_name]
  lappend fast_libs {*}[kit_libs FF $vt_name]
  lappend typical_libs {*}[kit_libs TT $vt_name]
}
set sram_master fakeram7_64x256
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set utilization_target 0.53
set utilization_window {0.45 0.60}
set rtl_frozen 1
set core_margin 1.08
set macro_halo 2.0
set sram_width 33.25
set sram_height 46.8
set sram_stack_gap 0.54
# SRAM clock after the registers' mean at SS (balance_sram_clocks), in ps
set sram_clock_offset [expr {$level eq "vrf_top" ? 30.0 : 0.0}]
set quadrant_south_band 48.06
set quadrant_north_band 12.42
set top_south_margin 4.05
set top_channel 11.664
set top_strip 67.5
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Planned macro orientation: bank 0 and bank 2 mirrored so that their pins face bank 1 and bank 3
set bank_orient {0 MY 1 R0 2 MY 3 R0}
set bank_pattern {bank.*?(\d+).*?(\d+)}

# Routing layers
if {$level eq "vrf_quadrant"} {
  set signal_layers M2-M6
  set top_signal_layer M6
  set supply_pin_layer M6
} else {
  set signal_layers M2-M7
  set top_signal_layer M7
  set supply_pin_layer M9
}
set clock_layers M4-M6

# Scan
set chains_per_quadrant 4
set chain_count 16
set chain_spread 0.02
set synchronizer_pattern {_(meta|sync)(\W|$)}

# Stage files
set pin_order_file flow/pins/$level.pins
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set quadrant_lef $quadrant_dir/abstract.lef
set quadrant_lib $quadrant_dir/abstract_ss.lib
set quadrant_corner_libs [dict create slow $quadrant_dir/abstract_ss.lib fast $quadrant_dir/abstract_ff.lib typical $quadrant_dir/abstract_tt.lib]
set quadrant_chains $quadrant_dir/scan_chains.json

proc read_views {} {
  global tech_lef cell_lefs sram_lef slow_libs sram_lib level quadrant_lef quadrant_lib
  if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    if {$level eq "vrf_top"} { read_lef $quadrant_lef }
  }
  foreach lib $slow_libs { read_liberty $lib }
  read_liberty $sram_lib
  if {$level eq "vrf_top"} { read_liberty $quadrant_lib }
}

# Slow and fast corners in one session, for the stages that repair hold
# The SRAM has one typical view, which stands in at both corners.
proc read_corner_views {} {
  global tech_lef cell_lefs sram_lef slow_libs fast_libs sram_lib level quadrant_lef quadrant_corner_libs
  if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    if {$level eq "vrf_top"} { read_lef $quadrant_lef }
  }
  define_corners slow fast
  foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
    foreach lib $libs { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $sram_lib
    if {$level eq "vrf_top"} { read_liberty -corner $corner [dict get $quadrant_corner_libs $corner] }
  }
}

# One corner alone, for the timing views and reports
proc read_corner_view {corner} {
  global slow_libs fast_libs typical_libs sram_lib level quadrant_corner_libs
  foreach lib [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner] { read_liberty $lib }
  read_liberty $sram_lib
  if {$level eq "vrf_top"} { read_liberty [dict get $quadrant_corner_libs $corner] }
}

# Constraints of one mode; a constraint that names no object fails the stage
proc read_mode_sdc {mode} {
  global sdc_dir level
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
}

# Constraints of one mode on extracted parasitics, in sign-off's order: the parasitics first, so
# that at_mean_arrival picks its reference register on the routed clock arrivals, then the
# constraints, then the parasitics again, since a load set in the constraints reaches a net's
# reduced model only once they are read again. Read before the parasitics, the constraints took
# their reference on a tree without wire: R14's final stage counted the command inputs from a
# register whose late arrival was 457.7 ps at SS, where sign-off's reference stood at 478.1 ps,
# and read +10.3 ps of setup where sign-off read -10.1 ps. Corners are those loaded: {slow fast}
# for read_corner_views, or {} for one corner alone.
proc read_mode_sdc_on_parasitics {mode spef {corners {slow fast}}} {
  foreach pass {before after} {
    if {[llength $corners]} {
      foreach corner $corners { read_spef -corner $corner $spef }
    } else {
      read_spef $spef
    }
    if {$pass eq "before"} { read_mode_sdc $mode }
  }
}

# Hold repair with the kit's RVT hold buffers, which the platform's don't-use list bars with
# every other fractional-drive cell. One HB4xp67 gives the delay of several BUFx2, and BUFx2
# alone took over 10% of the partition's cell area for hold.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
#
# The nets of the signal ports are held while it runs, so that the first cell behind an input pin
# (its port buffer) and the last ahead of an output pin stay at the pin. The resizer buffers the
# first driver on a failing path, which for an input is the port itself: in run R4 hold buffers
# stood between 287 of the partition's 582 inputs and their port buffers, and the top's driver
# then saw wire inside the partition that the partition's view does not show (flat setup -256.4
# ps). Held, the buffers go behind the port buffer.
proc port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    lappend nets $net
  }
  return $nets
}

# Cells named after a pattern that drive a pin on the worst setup path of an endpoint with under
# slack_max ps of setup; returns {cells endpoints}: a dict of name to instance, and how many
# endpoints were read
proc cells_on_setup_paths {slack_max pattern} {
  set cells [dict create]
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    incr endpoints
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [regexp $pattern [$inst getName]]} { dict set cells [$inst getName] $inst }
    }
  }
  return [list $cells $endpoints]
}

# A buffer taken out through the database: its loads go over to its input's net, and the buffer
# and its output net go
proc bypass_buffer_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Every buffer below a net comes out, its loads moving up onto the net, until the net drives no
# buffer; returns how many went. Used before the resizer's estimates are set up in a session, since
# a net destroyed through the database leaves them inconsistent (EST-0104 at the next repair).
proc strip_buffers_below {net} {
  set removed 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {![llength $buffers]} break
    foreach buffer $buffers {
      bypass_buffer_cell $buffer
      incr removed
    }
  }
  return $removed
}

# One buffer taken out by the resizer, so that its estimates know of it: a net destroyed through
# the database left them inconsistent, and the next repair stopped with EST-0104 (a trial on run
# R13's tree stage, where the global route took a core-chain stage out).
# remove_buffers with an empty list strips every buffer, so the cell is looked up first.
proc remove_buffer_cell {inst} {
  set name [$inst getName]
  set cells [get_cells $name]
  if {[llength $cells] != 1} { stage_error "no single cell $name to remove" }
  remove_buffers $cells
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { stage_error "the resizer kept $name" }
}

# The top's climbing nets: from the port buffer of each input pin on M7 (texture_data and
# texture_mask on the south edge) up over a partition to the top strip, about 170 um
proc climbing_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set on_m7 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} { set on_m7 1 }
      }
    }
    if {!$on_m7} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] { lappend loads $iterm }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      stage_error "[$bterm getName] has no single port buffer"
    }
    lappend nets [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $nets
}

proc repair_hold {margin {setup_margin 0.0}} {
  global hold_buffers
  set held [port_nets]
  foreach net $held { $net setDoNotTouch 1 }
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 20
  set_dont_use $hold_buffers
  foreach net $held { $net setDoNotTouch 0 }
  puts "repair_hold: [llength $held] port nets held"
}

# A buffer at one pin, on a new net of the signal type given. At an input pin the buffer drives the
# pin from its net and sits offset_um west of it; behind an output pin the pin drives the buffer
# alone, the buffer drives the net, and it sits offset_um east of the pin's cell. Clock buffers,
# the ECO's delay stages behind clock drivers and its hold cells at failing pins are made here.
# Returns the buffer.
proc insert_pin_buffer {pin master name sig_type offset_um} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set behind [$pin isOutputSignal]
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType $sig_type
  $pin disconnect
  $pin connect $link
  if {$behind} {
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    lassign [[$pin getInst] getLocation] x y
    $buffer setLocation [expr {$x + [dbu $offset_um]}] $y
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation [expr {[$box xMin] - [dbu $offset_um]}] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Legalization of the cells that a repair added, resized or moved, with the cells given held in
# place (LOCKED) and set free again after; the ECO and its test-mode hold helper each choose theirs
proc legalize_holding {held} {
  foreach inst $held { $inst setPlacementStatus LOCKED }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Clock buffers at a pin, and the SRAM clock pins brought to the registers' mean at SS
proc insert_clock_buffer {pin master name} {
  insert_pin_buffer $pin $master $name CLOCK 2.0
}

# Rising-edge arrival at SS, midway between early and late, as the mean is counted
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}

# Placement estimates in the tree stage, the global route's in the global-route stage; after
# routing the extracted parasitics stay as read
proc estimate_parasitics_for_balance {} {
  if {[info exists ::parasitics_extracted]} return
  if {[info exists ::balance_on_global_route]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The SRAMs are clocked sram_clock_offset after the registers' mean at SS. At the top that is
# 30 ps, because the texture SRAMs' inputs count from the mean at the late derate while the SRAM
# captures at the early one, which costs about 85 ps on a 430 ps tree; their read data has over
# 600 ps to spare. In the partition every later picosecond costs hold delay on the 512 write
# data pins, which come from the write path's registers through one merge stage: at 30 ps
# (run R4) 1,800 of its 4,725 hold buffers served them.
proc balance_sram_clocks {{short 12.0}} {
  global sram_master sram_clock_offset level
  set mean [expr {[mean_clock_arrival clk slow] + $sram_clock_offset}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set label [string map {/ _ . _ \\ "" \[ _ \] _} [$inst getName]]
    set pin_name [$inst getName]/clk
    set first [slow_arrival $pin_name]
    set arrival $first
    set stages 0
    # A stage goes in only where the pin stands over the given shortfall before the target.
    while {$arrival < $mean - $short && $stages < 10} {
      set name ${label}_clock_delay_$stages
      while {[[ord::get_db_block] findInst $name] ne "NULL"} { append name _eco }
      set stage [insert_clock_buffer [$inst findITerm clk] BUFx4_ASAP7_75t_L $name]
      incr stages
      set before $arrival
      estimate_parasitics_for_balance
      set arrival [slow_arrival $pin_name]
    }
    # At the top a BUFx4 on an SRAM clock pin takes over 70 ps, and one stage for a pin 22.7 ps
    # short left it 50 ps late (run R11). There the last stage takes the master that ends nearest
    # the target.
    if {$level eq "vrf_top" && $stages > 0 && $arrival - $mean > $mean - $before} {
      set best [list [expr {abs($arrival - $mean)}] BUFx4_ASAP7_75t_L]
      foreach master {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        $stage swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics_for_balance
        set error [expr {abs([slow_arrival $pin_name] - $mean)}]
        if {$error < [lindex $best 0]} { set best [list $error $master] }
      }
      $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      estimate_parasitics_for_balance
      set arrival [slow_arrival $pin_name]
    }
    # A pin that the routed estimates put late loses its stage at the pin while it stands over
    # half of that stage's delay late. With the partition's command clock gates split as well, the
    # registers moved 18 ps later from the tree's estimate to the global route's and the SRAM
    # clocks up to 42 ps, to 37 ps after the registers' mean (run R14's first global route), and
    # 1,319 write-data pins missed hold. The resizer removes the stage (remove_buffer_cell).
    set removed 0
    while {$arrival > $mean + $short} {
      set driver ""
      foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match "*_clock_delay_*" [$driver getName]]} break
      set name [$driver getName]
      set stage_delay [expr {[slow_arrival $name/Y] - [slow_arrival $name/A]}]
      if {$arrival - $mean < $stage_delay / 2} break
      remove_buffer_cell $driver
      incr removed
      estimate_parasitics_for_balance
      set arrival [slow_arrival $pin_name]
    }
    if {$removed} { set stages -$removed }
    puts [format "SRAM %s: clock at %.1f ps, %d delay stages, now %.1f ps against a target of %.1f ps" [$inst getName] $first $stages $arrival $mean]
  }
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Serpentine through 10 um columns, west to east or back
proc snake {cells forward} {
  set columns [dict create]
  foreach cell $cells {
    dict lappend columns [expr {int([lindex $cell 1] / 10.0)}] $cell
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$forward} { set keys [lreverse $keys] }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} { set column [lreverse $column] }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

# Split a list into parts whose sizes differ by at most one
proc split_even {items parts} {
  set result {}
  set start 0
  for {set k 0} {$k < $parts} {incr k} {
    set size [expr {[llength $items] / $parts + ($k < [llength $items] % $parts)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}
