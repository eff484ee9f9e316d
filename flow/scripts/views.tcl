# The partition's timing view at one corner, with its mean clock latency for the top's tree
# Written one corner a session: with several corners loaded, every view took the slow clock-to-output.

source flow/scripts/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow ss fast ff typical tt} $corner]
read_db $build_dir/final.odb
read_corner_view $corner

# The clock port has no driving cell here (VRF_TIMING_VIEW), because the view would count it into every arc.
set ::env(VRF_TIMING_VIEW) 1
set ::clock_tree_built 1
read_mode_sdc_on_parasitics func $build_dir/final.spef {}

# Scan paths belong in the view, since the top times them in shift
unset_case_analysis [get_ports scan_enable]
write_timing_model -library_name vrf_quadrant_$suffix -cell_name vrf_quadrant $build_dir/abstract_$suffix.lib

# The kit's libraries carry a default_max_transition of 320 ps at every corner, the slew limit that
# sign-off checks; the model as written has no limit, so the top never checked the wire into a
# partition's pin. On run R27's route the top's BUFx3 place16894 drove 244 um of M2 into partition
# 0's command_row[8] at 954.7 ps of slew at SS; the partition's port buffer took 223 ps there, and
# flat setup read -182.6 ps, while the model's scalar setup constraint reads the same at any slew.
# The timer takes a library's default limit for output pins alone, so each input pin gets its own.
set channel [open $build_dir/abstract_$suffix.lib]
set model [read $channel]
close $channel
if {![regsub {^(library \([^)]*\) \{\n)} $model "\\1  default_max_transition : 320;\n" model]} {
  stage_error "no library group at the head of $build_dir/abstract_$suffix.lib"
}
set inputs [regsub -all {(\n *direction : input;\n)} $model "\\1      max_transition : 320;\n" model]
if {!$inputs} { stage_error "no input pin in $build_dir/abstract_$suffix.lib" }
set channel [open $build_dir/abstract_$suffix.lib w]
puts -nonewline $channel $model
close $channel
puts "Slew limit of 320 ps on $inputs input pins and by default on the outputs"

set latency [mean_clock_arrival clk]
set file [open $build_dir/clock_latency_$suffix.tcl w]
puts $file [format "dict set quadrant_latency %s %.2f" $corner $latency]
close $file
puts [format "Mean clock latency at %s: %.1f ps" $corner $latency]
