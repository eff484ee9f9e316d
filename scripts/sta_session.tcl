# Design, parasitics and constraints of one mode and corner in an sta session

proc session_error {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {STA_LEVEL STA_MODE STA_CORNER STA_LIBERTY STA_QUADRANT_NETLIST STA_SDC STA_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    session_error "$name is not set"
  }
}
set level $::env(STA_LEVEL)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set estimate [expr {[info exists ::env(STA_ESTIMATE)] && $::env(STA_ESTIMATE)}]
puts "Session: $level, $mode mode, $corner corner"

# Results go to a file of tab-separated lines that the driver reads
set result_channel [open $::env(STA_RESULT) w]
proc result {args} {
  puts $::result_channel [join $args "\t"]
  if {$args eq "end"} {
    close $::result_channel
  }
}

# Run a command with the report output kept, so that its warnings can be read
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    session_error "$command: $message"
  }
  return $text
}

# Liberty of the corner
foreach library $::env(STA_LIBERTY) {
  if {![file readable $library]} {
    session_error "no Liberty file $library"
  }
  puts "Reading $library"
  read_liberty $library
}

# Netlists
# A later module of the same name replaces an earlier one without a word, so the partition
# goes last in case the top's netlist carries an empty stub of it. Physical-only cells have
# no Liberty and become black boxes. Any other black box, or a port that the instance names
# and its module lacks, would silently drop arcs out of the timing.
set partition_module vrf_quadrant
set netlists [list $::env(STA_QUADRANT_NETLIST)]
if {$level eq "flat"} {
  if {![info exists ::env(STA_TOP_NETLIST)] || $::env(STA_TOP_NETLIST) eq ""} {
    session_error "STA_TOP_NETLIST is not set"
  }
  set netlists [linsert $netlists 0 $::env(STA_TOP_NETLIST)]
  set design vrf_top
} else {
  set design $partition_module
}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    session_error "no netlist $netlist"
  }
  puts "Reading $netlist"
  captured [list read_verilog $netlist]
}
set link_log [captured [list link_design $design]]
if {![sta::network_is_linked]} {
  session_error "$design did not link"
}
foreach line [split $link_log "\n"] {
  if {![string match "*not found*" $line]} {
    continue
  }
  if {![regexp {module (\S+) not found} $line -> module] || ![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $module]} {
    session_error "the netlists do not link cleanly: $line"
  }
}

# Partition instances of the flat design
set partitions {}
if {$level eq "flat"} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $partition_module} {
      lappend partitions [get_full_name $instance]
    }
  }
  set partitions [lsort -dictionary $partitions]
}
foreach partition $partitions {
  set cells [llength [get_cells -quiet $partition/*]]
  if {!$cells} {
    session_error "$partition is empty"
  }
  puts "Partition $partition: $cells cells at its top level"
}
result partitions {*}$partitions

proc pin_group {name} {
  foreach partition $::partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return [expr {$::level eq "flat" ? "top" : $::partition_module}]
}

# Parasitics
# Each copy of the partition takes the partition's SPEF under its own instance path, and
# OpenSTA joins each port net with the top's part of it.
if {$estimate} {
  puts "No parasitics read: placement-stage estimate, pin loads only"
  result parasitics none
} else {
  set spefs {}
  if {$level eq "flat"} {
    lappend spefs {} $::env(STA_TOP_SPEF)
    foreach partition $partitions {
      lappend spefs $partition $::env(STA_QUADRANT_SPEF)
    }
  } else {
    lappend spefs {} $::env(STA_QUADRANT_SPEF)
  }
  foreach {path spef} $spefs {
    if {$spef eq "" || ![file readable $spef]} {
      session_error "no parasitics file '$spef'"
    }
    if {$path eq ""} {
      puts "Reading $spef"
      set spef_log [captured [list read_spef $spef]]
    } else {
      puts "Reading $spef for $path"
      set spef_log [captured [list read_spef -path $path $spef]]
    }
    if {[regexp -nocase {not found} $spef_log]} {
      session_error "$spef does not match the netlist"
    }
  }
  set annotation [captured report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    session_error "could not read the parasitic annotation report"
  }
  if {$unannotated || $partial} {
    captured {report_parasitic_annotation -report_unannotated}
    session_error "$unannotated drivers without parasitics and $partial partly annotated"
  }
  result parasitics spef
}

# Constraints
# After the clock tree the SDC counts port budgets from the mean clock arrival, which
# it measures only when clock_tree_built is set.
if {!$estimate} {
  set ::clock_tree_built 1
}
set sdc $::env(STA_SDC)
if {![file readable $sdc]} {
  session_error "no constraints $sdc"
}
puts "Reading $sdc"
set sdc_log [captured [list read_sdc $sdc]]
if {[regexp -nocase {not found|matched? no|no match} $sdc_log]} {
  session_error "$sdc names objects that do not exist"
}
if {![llength [all_clocks]]} {
  session_error "$sdc defines no clock"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Register clock pins
# Each sink is {pin group kind clock edge early late}: the clock that reaches the pin, the
# clock edge it comes from, and its earliest and latest arrival in ps, edge time included.
# Clock gates and registers that drive a clock are no sinks of the tree.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active gate
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc clock_arrivals {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
      if {[dict exists $found $key $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key $side]]
      }
      dict set found $key $side $time
    }
    $paths finish
  }
  return $found
}

proc register_clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq "gate"} {
      continue
    }
    set name [get_full_name $pin]
    set library [get_full_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] library]]
    set kind [expr {[string match asap7sc7p5t_* $library] ? "flop" : "macro"}]
    if {$edge eq ""} {
      lappend sinks [list $name [pin_group $name] $kind none none 0 0]
      continue
    }
    set arrivals [clock_arrivals $vertex $edge]
    if {![dict size $arrivals]} {
      lappend sinks [list $name [pin_group $name] $kind none none 0 0]
    }
    dict for {key times} $arrivals {
      if {![dict exists $times min] || ![dict exists $times max]} {
        session_error "$name has only one side of the arrival of [lindex $key 0]"
      }
      lappend sinks [list $name [pin_group $name] $kind {*}$key [dict get $times min] [dict get $times max]]
    }
  }
  return $sinks
}

proc format_ps {value} {
  return [format %.2f $value]
}
