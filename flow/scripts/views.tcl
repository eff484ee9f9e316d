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

set latency [mean_clock_arrival clk]
set file [open $build_dir/clock_latency_$suffix.tcl w]
puts $file [format "dict set quadrant_latency %s %.2f" $corner $latency]
close $file
puts [format "Mean clock latency at %s: %.1f ps" $corner $latency]
