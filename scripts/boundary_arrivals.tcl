# Earliest and latest data arrival at each partition input pin of the flat design, one mode and
# corner, against the mean clock arrival at that partition's registers (the reference of the
# partition's port budgets). Result lines: pin PARTITION PORT_GROUP EARLIEST LATEST, in ps.

source [file join [file dirname [info script]] sta_session.tcl]

# Mean arrival at each partition's flop clock pins, midway between early and late
set sums [dict create]
foreach sink [register_clock_sinks] {
  lassign $sink pin group kind clock edge early late
  if {$kind ne "flop" || $clock eq "none"} continue
  dict lappend sums $group [expr {($early + $late) / 2.0}]
}
proc partition_mean {partition} {
  global sums
  if {![dict exists $sums $partition]} { session_error "no clocked flop in $partition" }
  set times [dict get $sums $partition]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

foreach partition $partitions {
  set mean [partition_mean $partition]
  result mean $partition [format %.2f $mean]
  foreach pin [get_pins $partition/* -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *clk* $name]} continue
    # A partition pin is hierarchical and has no arrival of its own: the first cells inside (the
    # port buffer beside the pin) give it.
    set early ""
    set late ""
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} continue
      foreach side {min_rise min_fall} {
        set value [get_property $load arrival_$side]
        if {$value ne "" && $value < 1e20 && ($early eq "" || $value < $early)} { set early $value }
      }
      foreach side {max_rise max_fall} {
        set value [get_property $load arrival_$side]
        if {$value ne "" && $value > -1e20 && ($late eq "" || $value > $late)} { set late $value }
      }
    }
    if {$early eq "" || $late eq ""} continue
    result pin $partition [regsub {\[\d+\]$} $name ""] [format %.2f [expr {$early - $mean}]] [format %.2f [expr {$late - $mean}]]
  }
}
result end
