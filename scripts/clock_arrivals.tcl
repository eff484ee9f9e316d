# Clock arrival at every flop of the flat design, one mode and corner

source [file join [file dirname [info script]] sta_session.tcl]

set flops 0
foreach sink [register_clock_sinks] {
  lassign $sink pin group kind clock edge early late
  if {$kind ne "flop"} {
    continue
  }
  result sink $pin $group $clock $edge [format_ps $early] [format_ps $late]
  incr flops
}
puts "Flop clock pins measured: $flops"

result end
