# Clock nets below their layers after an incremental global route, listed (eco.tcl)
#
# The tree's nets above the leaves route on M4 to M6 (set_routing_layers -clock), and a full global
# route keeps them there, but where those layers have no room the router lays a net lower. In run
# R24's first ECO round, on the routed top, the incremental route after the repair laid
# clknet_5_2_0_core_delay_0_net_regs (a BUFx12f 120 um from its seven loads, whose pins the clock
# steps and the legalization had changed) on M2 and M3: 108.9 um of guides there against 4.6 um of
# pin access on M1. On the global route's estimate its wire then took 101.6 ps at FF with 306 ps of
# slew, and hold at the texture input registers behind it read -99.3 ps. Routed again alone, in
# that session or in one of its own, it came out the same. So the ECO keeps the tree's nets as they
# are routed where it can (eco.tcl), and this step lists those that still go below M4. It does not
# fail the stage: the SRAM clock steps must change the bank read clocks' nets above their SRAM
# buffers, and in run R25's first round two of them went to M2 and M3 (59.3 and 36.5 um, nets of
# about 60 um inside a bank); the estimate check after the repair and the judgement of the routed
# result on its extraction weigh what such a net costs, as they caught R24's.
#
# A net counts when its guides on M2 and M3 exceed its pin access twice over (each pin's stack) by
# 25 um; the detailed route's guides of R24's top hold up to 19.4 um there on a net that drives no
# register. Leaf nets, which reach register, SRAM or partition clock pins, route on the signal
# layers and are not counted.

proc clock_nets_below_layers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
    }
    if {$leaf} continue
    set access 0
    set low 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      switch [[$guide getLayer] getName] {
        M1 { incr access $length }
        M2 - M3 { incr low $length }
      }
    }
    if {$low > 2 * $access + [dbu 25.0]} { lappend found [list $net [microns $low] [microns $access]] }
  }
  return $found
}

proc check_clock_layers {label} {
  set found [clock_nets_below_layers]
  foreach entry $found {
    lassign $entry net low access
    puts [format "Clock net %s after %s: %.1f um of guides on M2 and M3 (pin access %.1f um)" [$net getName] $label $low $access]
  }
  puts "Clock nets below M4 after $label: [llength $found]"
}
