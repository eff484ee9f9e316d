# Clock trees, then setup and hold repair against the propagated clocks

source flow/scripts/common.tcl
source flow/scripts/synchronizers.tcl
read_db $build_dir/place.odb
read_corner_views
set block [ord::get_db_block]
read_mode_sdc func

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_max_fanout 24 [current_design]

# The synchronizers' flops are free while the trees connect their clock pins
hold_synchronizer_flops 0

# The top's trunks and leaf muxes come first, so the tree builder only sees the leaf nets
set tree_nets {}
if {$level eq "vrf_top"} {
  source flow/scripts/clock_trunk.tcl
}

# Clock gates whose enable comes from an input pin
# The result register's gate took result_valid straight from its port buffer, and its 256
# registers hung behind it on a tree of three levels with two delay stages: the gate was clocked
# at 257.5 ps at SS against 445 to 492 ps at its registers (run E10), so the pin had to settle
# 120.7 ps before the partition's clock pin, and the top, whose one result_valid pin feeds all
# four partitions over about 300 um, missed that by 111.9 ps (run R13). Such a gate is cloned, one
# clone to each group of registers as large as the tree builder's clusters, placed among them and
# driving them directly, so that each clone is clocked a leaf's delay ahead of its registers.
# The clones share the enable and the test enable; equivalence proves clock gates as enables.
# Only the gates of the ports named are split. With the command gates split as well (the
# operand and texture registers' loads, whose 350 ps budget they meet whole), the tree took 80
# gates as sinks, its insertion rose from 497 to 545 ps, the SRAM clocks came up to 37 ps late on
# the global route and 1,714 pins missed hold there (run R14's second global route). In the
# first trial a clone was clocked at 434.8 ps against 257.5 ps, but the tree builder still put
# two buffer levels under each clone, and the enable's 74.5 ps slew made the RVT gate's setup
# 74.7 ps: the result gate's enable missed by 20.4 ps at the 720 ps budget. Each clone is
# therefore an SLVT ICGx4 (setup about 40 ps at SS on a sharp enable), and drives its registers
# directly (flatten_gate_trees after the tree builder), so that the balancing puts any delay
# ahead of the gate.
proc input_enable_port {iterm} {
  set net [$iterm getNet]
  for {set k 0} {$k < 3 && $net ne "NULL"} {incr k} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc split_port_enabled_clock_gates {ports group_size master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ::split_gates {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set port [input_enable_port [$inst findITerm ENA]]
    if {$port in $ports} { lappend gates [list $inst $port] }
  }
  set added 0
  foreach entry $gates {
    lassign $entry gate port
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    set count [expr {int(ceil([llength $sinks] / double($group_size)))}]
    if {$count < 2} continue
    # Groups along x: the result register's lanes stand side by side in the south band.
    set ordered [lsort -real -index 1 [lmap sink $sinks { list $sink [lindex [iterm_center $sink] 0] }]]
    set per [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set g 0} {$g < $count} {incr g} {
      set group [lmap entry [lrange $ordered [expr {$g * $per}] [expr {($g + 1) * $per - 1}]] { lindex $entry 0 }]
      if {![llength $group]} continue
      if {$g == 0} {
        set clone $gate
        $gate swapMaster $master
      } else {
        set name [$gate getName]_split$g
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set out [odb::dbNet_create $block ${name}_gclk]
        $out setSigType CLOCK
        [$clone findITerm GCLK] connect $out
        foreach sink $group {
          $sink disconnect
          $sink connect $out
        }
        incr added
      }
      place_at $clone {*}[iterm_centroid $group]
      lappend ::split_gates [$clone getName]
    }
    puts [format "split_port_enabled_clock_gates: %s (enable from %s) in %d, %d registers" \
      [$gate getName] $port $count [llength $sinks]]
  }
  puts "split_port_enabled_clock_gates: $added clones"
}
if {$level eq "vrf_quadrant"} {
  source flow/scripts/clock_balance.tcl
  split_port_enabled_clock_gates result_valid 16 ICGx4_ASAP7_75t_SL
  if {![llength $::split_gates]} { stage_error "no clock gate takes its enable from result_valid" }
}

# The tree builder's buffers under each split gate come out, and the gate drives its registers
proc flatten_gate_trees {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $::split_gates {
    incr removed [strip_buffers_below [[[$block findInst $name] findITerm GCLK] getNet]]
  }
  puts "flatten_gate_trees: $removed buffers removed under [llength $::split_gates] split gates"
}

# Register trees
# LVT buffers on M5 keep the leaves under the 60 ps clock-pin slew at TT.
repair_clock_inverters
set cts_args [list -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 -repair_clock_nets -dont_use_dummy_load]
if {[llength $tree_nets]} {
  lappend cts_args -clk_nets [join [lmap net $tree_nets { $net getName }] " "]
}
clock_tree_synthesis {*}$cts_args
if {$level eq "vrf_quadrant"} {
  flatten_gate_trees
}

# Far sinks of small trees
# A tree of a few registers spread over the block gets only its H-tree buffers: in the partition
# the ungated registers hung 65 um from their leaf buffer, with 114 ps of clock-pin slew at TT
# against the 60 ps limit. Each group of registers that far away gets a buffer of its own beside
# it. Clock buffers, gates and SRAMs are left alone, since the tree's upper levels span the block
# by design. Every buffer of the tree counts as a driver, the tree builder's wire buffers too: the
# ten ungated registers hung up to 49 ps of wire (at FF) behind a wire buffer that the tree's own
# repair had put on their long net, which at FF put them 74 ps after registers that SS balancing
# had made equal (run C4 of the runs table).
proc split_far_clock_sinks {far_um group_um master} {
  set block [ord::get_db_block]
  set far [dbu $far_um]
  set span [dbu $group_um]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set origin [[$driver getInst] getLocation]
    set remote {}
    foreach sink $sinks {
      if {![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} continue
      set at [[$sink getInst] getLocation]
      if {abs([lindex $at 0] - [lindex $origin 0]) + abs([lindex $at 1] - [lindex $origin 1]) > $far} {
        lappend remote $sink
      }
    }
    while {[llength $remote]} {
      set seed [[[lindex $remote 0] getInst] getLocation]
      set group {}
      set rest {}
      foreach sink $remote {
        set at [[$sink getInst] getLocation]
        if {abs([lindex $at 0] - [lindex $seed 0]) <= $span && abs([lindex $at 1] - [lindex $seed 1]) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set remote $rest
      set x 0
      set y 0
      foreach sink $group {
        set at [[$sink getInst] getLocation]
        incr x [lindex $at 0]
        incr y [lindex $at 1]
      }
      set name farbuf_${added}_[$net getName]
      set name [string map {/ _ . _ \\ "" \[ _ \] _} $name]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      foreach sink $group {
        $sink disconnect
        $sink connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "split_far_clock_sinks: $added buffers for sink groups over $far_um um from their clock buffer"
}
split_far_clock_sinks 40 15 BUFx8_ASAP7_75t_L

# Every register's branch is balanced once every buffer of the level's own is in: the top's to
# the partitions' registers, the partition's to its latest registers. In run R4 the partition's
# far-group buffers came after the tree builder's balancing, and its registers spread over
# 106.6 ps at SS (port registers up to 84.9 ps from the mean against 50).
if {$level eq "vrf_top"} {
  balance_top_clocks
} else {
  source flow/scripts/clock_balance.tcl
  balance_partition_clocks
}

# SRAM clock pins
# Each SRAM hangs alone on the clock gate of its wrapper, so its clock pin had 357 ps of slew at
# SS and an edge up to 175 ps ahead of the registers, and the command paths into the SRAMs lost
# the whole difference. A BUFx12f at each pin mends the slew, and BUFx4 stages behind it bring
# the edge to 30 ps after the registers' mean arrival at SS.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set label [string map {/ _ . _ \\ "" \[ _ \] _} [$inst getName]]
  insert_clock_buffer [$inst findITerm clk] BUFx12f_ASAP7_75t_L ${label}_clock
}
global_connect
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement
balance_sram_clocks

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
join_synchronizer_clocks
hold_synchronizer_flops 1
write_db $build_dir/cts_tree.odb

# Budgets against the propagated clocks
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair with scan_enable free
# Shift hops between neighbouring flops need hold buffers, and func holds scan_enable at 0,
# which would hide them, so the case analysis is lifted here and the hops timed at the core clock.
unset_case_analysis [get_ports scan_enable]
report_worst_slack -max
report_worst_slack -min
# At the top the clock muxes' select net holds one value in every mode, and repair passes over a
# net held by case analysis: unbuffered, it ran 700 um from the west edge to the five muxes with
# 1.87 ns of slew at SS (run R5). The test ports are freed for this step alone.
set test_ports [expr {$level eq "vrf_top" ? [get_ports {test_mode scan_clock_select}] : {}}]
if {[llength $test_ports]} { unset_case_analysis $test_ports }
repair_design
if {[llength $test_ports]} { set_case_analysis 0 $test_ports }
repair_timing -setup -repair_tns 100 -setup_margin 5
# At the top the paths from the input ports run a few hundred um to their registers, and hold
# repair put its buffer at the head of that wire: in run C7 a BUFx2 after a texture_data port
# buffer drove 27 fF of wire to the texture input register (169.0 ps, slew 225.4 ps at SS, setup
# -97.3 ps on the global route's estimate). Their hold cells go at the endpoint instead
# (hold_at_pins.tcl), where the net that a cell drives is a few um.
if {$level eq "vrf_top"} {
  source flow/scripts/hold_at_pins.tcl
  mend_hold_at_pins 12.0 hold_port 1
}
repair_hold 12
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# The top's climbing nets without the buffers of the placement-stage repairs
# Those repairs estimate every wire at the platform's average signal RC (32 ohm/um), where M7 has
# 12.5, so they buffered the climbing nets halfway, and the only place for a buffer halfway is a
# channel between partitions: in run R13 the route of texture_data[600] ran 70 um along the south
# margin on M2, 170 um up the channel on M3 and 73 um along the strip on M4 (240 ps of wire at
# SS), and 62 texture inputs missed setup by up to 60.6 ps at the global route. Holding the nets
# through those stages stopped the resizer's setup repair (ODB-0372 on a pin swap), so the
# buffers come out at the end of this stage, and the global route's repairs, on its M7 wire,
# decide again. Removed in the global route's own session, the first repair there stopped with
# EST-0104; that session had also taken a core-chain stage out through the database, which alone
# gave the same stop in the next trial, so which of the two caused it was not settled.
proc unbuffer_climbing_nets {} {
  set nets [climbing_nets]
  set removed 0
  foreach net $nets {
    incr removed [strip_buffers_below $net]
  }
  # Their port buffers then drive the whole climb. The BUFx4 of the placement stage left the nets
  # over the slew limit on the global route's wire, and that stage's repair put 290 buffers back
  # on them in 50 minutes and had not finished (a trial on run R13's tree stage). A BUFx12f, as
  # the repair of run R13 chose for the ports it sized, drives 170 um of M7 at a sharp edge.
  set sized 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
        incr sized
      }
    }
  }
  puts "unbuffer_climbing_nets: $removed buffers removed, $sized port buffers made BUFx12f"
}

if {$level eq "vrf_top"} {
  unbuffer_climbing_nets
}

check_synchronizers cts
write_db $build_dir/cts.odb
