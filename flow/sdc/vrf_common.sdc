# Margins, port environment and derates shared by both levels and all modes

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Clock port drivers
# Sign-off wants a driver on every input, clocks included. write_timing_model adds the clock
# port's driving cell to every arc of a view (about 25 ps on ASAP7), so timing views are written
# with VRF_TIMING_VIEW set and no driver here.
if {![info exists ::env(VRF_TIMING_VIEW)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports [get_full_name $source]]
    }
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
