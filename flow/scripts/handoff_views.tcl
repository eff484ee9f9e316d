# Hand-off timing view or constraints of the routed top, one mode and one corner a session

source flow/scripts/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set suffix [dict get {slow ss fast ff typical tt} $corner]
set name vrf_top_${mode}_$suffix
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

read_db $build_dir/final.odb
read_corner_view $corner

# Constraints
# The model is written without a driving cell on the clock ports, since write_timing_model would
# count it into every arc. The shift budgets take the partition latency of this corner.
if {$view eq "model"} {
  set ::env(VRF_TIMING_VIEW) 1
  set raw_sdc $work_dir/$name.view.sdc
} else {
  set raw_sdc $work_dir/$name.sdc
}
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

# Parasitics go in before the SDC so that the mean clock arrival picks its reference register on
# the routed wires, and again after it, because a load set after the SPEF is timed wrongly until
# the SPEF is read once more.
read_spef $build_dir/final.spef
read_mode_sdc $mode
read_spef $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min

# Constraints as the tool holds them, and the clock arrival at every reference pin they name
write_sdc -no_timestamp $raw_sdc
set input [open $raw_sdc]
set text [read $input]
close $input

set derived [open [file rootname $raw_sdc].derived w]
puts $derived "corner $corner"
set seen [dict create]
sta::worst_slack_cmd max
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $seen "$clock $pin"]} continue
  dict set seen "$clock $pin" 1
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key key_clock key_corner key_edge
      if {$key_clock ne $clock} continue
      if {$key_edge ne "rise"} {
        stage_error "$pin is reached by the falling edge of $clock"
      }
      dict set arrivals $side [sta::time_sta_ui $seconds]
    }
  }
  if {[dict size $arrivals] != 2} {
    stage_error "no early and late arrival of $clock at $pin"
  }
  puts $derived [format "reference %s %s %.4f %.4f" $clock $pin [dict get $arrivals min] [dict get $arrivals max]]
}
foreach bterm [lsort -dictionary -index 0 [lmap bterm [[ord::get_db_block] getBTerms] { list [$bterm getName] [$bterm getIoType] [$bterm getSigType] }]] {
  lassign $bterm port direction type
  if {$type in {POWER GROUND}} continue
  puts $derived "port $port [string tolower $direction]"
}
close $derived
puts "Wrote $raw_sdc with [dict size $seen] reference pins"

# Clock tree paths
# This OpenROAD's write_timing_model takes a partition's clock pin for a sink without the
# partition's own tree, so the latest sink of clk read 510 ps at SS against 950 ps at the
# partitions' latest registers in run R7. The arcs are written again from the registers, the SRAM
# clock pins and each partition's pin plus the tree that its view gives, midway between early and
# late as the model counts delays without derates.
proc view_tree_paths {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\);"
    if {![regexp $pattern $text -> rise fall]} {
      stage_error "no $side clock tree path in $lib_file"
    }
    dict set found $side [dict create rise $rise fall $fall]
  }
  return $found
}

proc sink_latencies {pin edge} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1] {
    dict for {corner seconds} $corners {
      dict set found $clock [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

proc add_sink {clock edge early late} {
  global tree
  if {[dict exists $tree $clock $edge]} {
    lassign [dict get $tree $clock $edge] low high
    set early [expr {min($low, $early)}]
    set late [expr {max($high, $late)}]
  }
  dict set tree $clock $edge [list $early $late]
}

proc clock_tree_paths {} {
  global tree quadrant_corner_libs corner
  set tree [dict create]
  set blocks [::clock_arrival::macros]
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $blocks} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
    foreach edge {rise fall} {
      dict for {clock value} [sink_latencies $pin $edge] {
        add_sink $clock $edge $value $value
      }
    }
  }
  set partition_tree [view_tree_paths [dict get $quadrant_corner_libs $corner]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set pin [sta::get_pin_error pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach edge {rise fall} {
        dict for {clock value} [sink_latencies $pin $edge] {
          if {[$master getName] eq "vrf_quadrant"} {
            add_sink $clock $edge [expr {$value + [dict get $partition_tree min $edge]}] \
              [expr {$value + [dict get $partition_tree max $edge]}]
          } else {
            add_sink $clock $edge $value $value
          }
        }
      }
    }
  }
  return $tree
}

proc replace_tree_paths {text tree} {
  dict for {clock edges} $tree {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set start [string first "pin(\"$port\") \{" $text]
    set end [string first "    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
      stage_error "no clock pin $port in the model"
    }
    set block [string range $text $start [expr {$end - 1}]]
    foreach side {min max} index {0 1} {
      foreach edge {rise fall} {
        set value [format %.5f [lindex [dict get $edges $edge] $index]]
        set pattern "(timing_type : ${side}_clock_tree_path;.*?cell_$edge\\(scalar\\) .\\s*values\\(\")\[^\"\]+(\"\\))"
        if {![regsub $pattern $block "\\1$value\\2" block]} {
          stage_error "no $side clock tree path of $clock in the model"
        }
      }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
    puts [format "Clock tree paths of %s: %.1f to %.1f ps (rise)" $clock {*}[dict get $edges rise]]
  }
  return $text
}

# Timing model
if {$view eq "model"} {
  set model $work_dir/$name.lib
  write_timing_model -library_name $name -cell_name vrf_top $model
  set input [open $model]
  set text [replace_tree_paths [read $input] [clock_tree_paths]]
  close $input
  set output [open $handoff_dir/$name.lib w]
  puts $output "/* vrf_top timing model, $mode mode at [string toupper $suffix], written by flow/scripts/handoff_views.tcl (write_timing_model; clock tree paths through the partitions' views) */"
  puts -nonewline $output $text
  close $output
  file delete $model
}
