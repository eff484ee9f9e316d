# Clock insertion delay at the registers and slew on the clock tree, one level, mode and corner

# Clock-path transition limits
# OpenSTA has no command that reads a clock's slew limit back, so the limits are recorded on
# their way from set_max_transition into OpenSTA while the SDC is read.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_unrecorded
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_slew_limits [list [sta::get_name $clock] $rise_fall [sta::time_sta_ui $slew]]
  }
  ::sta::set_slew_limit_clk_unrecorded $clock $rise_fall $path_type $min_max $slew
}

source [file join [file dirname [info script]] sta_session.tcl]

# Clocks, edge times in ps
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  result clock [get_name $clock] [format_ps [sta::time_sta_ui [$clock time rise]]] \
    [format_ps [sta::time_sta_ui [$clock time fall]]]
}

# Register clock pins
set sink_pins [dict create]
foreach sink [register_clock_sinks] {
  lassign $sink pin group kind clock edge early late
  result sink $pin $group $kind $clock $edge [format_ps $early] [format_ps $late]
  dict set sink_pins $pin 1
}
puts "Register clock pins measured: [dict size $sink_pins]"

# Clock network
# Walk from the clock sources over every enabled arc whose far pin carries a clock. A wire
# that enters a partition marks the partition's clock entry, where the top's tree ends.
set network {}
set seen [dict create]
set entries {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend network $source
    dict set seen $source 1
  }
}
for {set index 0} {$index < [llength $network]} {incr index} {
  set pin [lindex $network $index]
  set from_group [pin_group [get_full_name $pin]]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set to [$edge to_pin]
      if {[dict exists $seen $to]
          || [$edge role] ni {wire combinational "Reg Clk to Q" "Latch En to Q"}
          || [$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"
          || ![sta::is_clock $to]} {
        continue
      }
      dict set seen $to 1
      lappend network $to
      set to_group [pin_group [get_full_name $to]]
      if {$to_group ne $from_group && $to_group in $partitions} {
        lappend entries $to
      }
    }
    $edges finish
  }
}
puts "Clock network pins: [llength $network]"

# Partition clock entries
foreach pin $entries {
  set name [get_full_name $pin]
  dict for {key times} [clock_arrivals [lindex [$pin vertices] 0] rise] {
    lassign $key clock edge
    result entry $name [pin_group $name] $clock $edge [format_ps [dict get $times min]] [format_ps [dict get $times max]]
  }
}

# Slew limits
foreach limit $clock_slew_limits {
  result limit {*}[lrange $limit 0 1] [format_ps [lindex $limit 2]]
}
if {![llength $clock_slew_limits]} {
  puts "No clock-path transition limit is set in $sdc"
}

proc slew_limit {clock rise_fall} {
  set limit ""
  foreach entry $::clock_slew_limits {
    lassign $entry name sides value
    if {$name eq $clock && ($sides eq "rise_fall" || $sides eq $rise_fall)} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  return $limit
}

# Slew on the network, worst for each clock and group, and every pin over its clock's limit
set worst [dict create]
set over 0
foreach pin $network {
  set name [get_full_name $pin]
  set group [pin_group $name]
  set kind [expr {[dict exists $sink_pins $name] ? "sink" : ([$pin is_top_level_port] ? "source" : "tree")}]
  set slews [dict create rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    set key [list $clock $group]
    dict for {rise_fall slew} $slews {
      if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slew $name $kind]
      }
      set limit [slew_limit $clock $rise_fall]
      if {$limit ne "" && $slew > $limit} {
        result over $name $group $kind $clock $rise_fall [format_ps $slew] [format_ps $limit]
        incr over
      }
    }
  }
}
dict for {key values} $worst {
  lassign $values slew name kind
  result slew {*}$key [format_ps $slew] $name $kind
}
result network [llength $network]
puts "Clock pins over a clock-path limit: $over"

result end
