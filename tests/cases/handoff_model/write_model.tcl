# Timing model of the test block at SS, written flat from its two netlists as the flow writes the top's

set cases [file dirname [info script]]
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_verilog $cases/vrf_top.v
read_verilog $cases/vrf_quadrant.v
link_design vrf_top
read_sdc $cases/context.sdc
write_timing_model -library_name vrf_top_func_ss -cell_name vrf_top $::env(MODEL)
