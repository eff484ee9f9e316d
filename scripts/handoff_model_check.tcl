# Port slacks of vrf_top in one mode and corner: flat on the final netlists and parasitics, or
# with the hand-off timing model in a wrapper of its own

set level $::env(STA_LEVEL)
if {$level eq "flat"} {
  source [file join [file dirname [info script]] sta_session.tcl]
} else {
  proc session_error {message} {
    puts "ERROR: $message"
    exit 1
  }
  foreach name {STA_LIBERTY STA_MODEL STA_WRAPPER STA_SDC STA_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      session_error "$name is not set"
    }
  }
  set result_channel [open $::env(STA_RESULT) w]
  proc result {args} {
    puts $::result_channel [join $args "\t"]
    if {$args eq "end"} {
      close $::result_channel
    }
  }

  # The kit's cells stay loaded for the port drivers and the SRAM's derate in the constraints.
  foreach library [concat $::env(STA_LIBERTY) [list $::env(STA_MODEL)]] {
    if {![file readable $library]} {
      session_error "no Liberty file $library"
    }
    read_liberty $library
  }
  read_verilog $::env(STA_WRAPPER)
  link_design vrf_top_context
  if {![sta::network_is_linked]} {
    session_error "the wrapper did not link"
  }
  if {[llength [get_cells -quiet u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne "vrf_top"} {
    session_error "the wrapper holds no instance of the timing model"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(STA_SDC)} message]
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if {$failed || [regexp -nocase {not found|matched? no|no match} $sdc_log]} {
    session_error "$::env(STA_SDC) does not read cleanly: $message"
  }
  set_propagated_clock [all_clocks]
}

proc format_ps {value} {
  return [format %.2f $value]
}

proc clock_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return none
  }
  return [get_full_name $object]
}

# Worst slack of every input over all its paths, and of every output for each capturing clock.
# An input that the model relates to several clocks is also searched from for each clock, which
# takes a pass over every endpoint and so is kept to those few. Clock ports are left out: their
# arcs are the clock tree paths below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set detail_ports {}
if {[info exists ::env(STA_DETAIL_PORTS)] && $::env(STA_DETAIL_PORTS) ne ""} {
  set channel [open $::env(STA_DETAIL_PORTS)]
  set detail_ports [split [string trim [read $channel]] "\n"]
  close $channel
}
set started [clock seconds]
sta::worst_slack_cmd max
foreach side {max min} check {setup hold} {
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    result slack $name $check any [format_ps $slack] -
  }
  foreach name $detail_ports {
    foreach end [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      result slack $name $check [clock_name [get_property $end endpoint_clock]] [format_ps [get_property $end slack]] \
        [get_full_name [get_property $end endpoint]]
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    result slack [get_full_name [get_property $end endpoint]] $check [clock_name [get_property $end endpoint_clock]] \
      [format_ps [get_property $end slack]] [get_full_name [get_property $end startpoint]]
  }
}
puts "Port slacks in [expr {[clock seconds] - $started}] s, [llength $detail_ports] inputs searched clock by clock"

# Clock tree paths
# The flat figures are the earliest and latest register arrival, each midway between early and
# late, which takes the derates out as the model leaves them out.
if {$level eq "flat"} {
  set spans [dict create]
  foreach sink [register_clock_sinks] {
    lassign $sink pin group kind clock edge early late
    if {$clock eq "none" || $edge ne "rise"} continue
    set middle [expr {($early + $late) / 2.0}]
    if {[dict exists $spans $clock]} {
      lassign [dict get $spans $clock] low high
      dict set spans $clock [list [expr {min($low, $middle)}] [expr {max($high, $middle)}]]
    } else {
      dict set spans $clock [list $middle $middle]
    }
  }
  dict for {clock span} $spans {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    result tree $clock [format_ps [expr {[lindex $span 0] - $edge_time}]] [format_ps [expr {[lindex $span 1] - $edge_time}]]
  }
}
result end
