# Flat setup and hold of vrf_top with its partitions, one mode and corner

source [file join [file dirname [info script]] sta_session.tcl]

set checks $::env(STA_CHECKS)
set report $::env(STA_REPORT)
set sides {setup max hold min}
set path_fields {slew cap input_pins fanout}
file delete $report

proc append_report {title} {
  set channel [open $::report a]
  puts $channel "\n=== $title\n"
  close $channel
}

# Whole design
# OpenSTA gives a huge worst slack when no path is constrained for the check.
foreach check $checks {
  set side [dict get $sides $check]
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    result $check none
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  result $check [format_ps [sta::time_sta_ui $worst]] [format_ps [sta::time_sta_ui $total]]
  append_report "Worst $check path"
  report_checks -path_delay $side -group_path_count 1 -fields $path_fields -digits 1 >> $report
}

# Paths across the partition boundary
# A path goes into a partition through one of its input pins and out through an output pin.
# Its far end is a port, a register of the top (SRAMs included) or a partition's register.
# The worst path through the pins gives one kind of far end, and the others are searched
# for on their own, because a search from or to thousands of registers takes seconds.
set top_registers {}
foreach register [all_registers] {
  if {[pin_group [get_full_name $register]] eq "top"} {
    lappend top_registers $register
  }
}

proc far_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [expr {[pin_group [get_full_name $pin]] eq "top" ? "top" : "partition"}]
}

# The next search frees these path ends, so each is read and reported at once.
proc keep_worst {found_name ends far_point} {
  upvar 1 $found_name found
  foreach end $ends {
    set kind [far_kind [get_property $end $far_point]]
    if {[dict exists $found $kind]} {
      continue
    }
    dict set found $kind [list [format_ps [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    sta::redirect_file_append_begin $::report
    sta::report_path_end $end
    sta::redirect_file_end
  }
}

foreach partition $partitions {
  set boundary [dict create \
    into [list [get_pins $partition/* -filter "direction == input"] startpoint [all_inputs]] \
    out [list [get_pins $partition/* -filter "direction == output"] endpoint [all_outputs]]]
  foreach check $checks {
    set side [dict get $sides $check]
    dict for {direction values} $boundary {
      lassign $values pins far_point ports
      append_report "Worst $check paths $direction $partition, one for each kind of far end"
      set found [dict create]
      keep_worst found [find_timing_paths -through $pins -path_delay $side -sort_by_slack] $far_point
      foreach kind {port top} objects [list $ports $top_registers] {
        if {[dict exists $found $kind] || ![llength $objects]} {
          continue
        }
        if {$direction eq "into"} {
          set selection [list -from $objects -through $pins]
        } else {
          set selection [list -through $pins -to $objects]
        }
        keep_worst found [lrange [find_timing_paths {*}$selection -path_delay $side -sort_by_slack] 0 0] $far_point
      }
      foreach kind {port top partition} {
        if {[dict exists $found $kind]} {
          result boundary $check $partition $direction $kind {*}[dict get $found $kind]
        } else {
          result boundary $check $partition $direction $kind none
        }
      }
    }
  }
}

result end
