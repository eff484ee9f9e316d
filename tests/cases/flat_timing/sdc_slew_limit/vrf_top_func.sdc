# The small test design in functional mode with a limit on clock-path slew

source tests/cases/flat_timing/sdc/vrf_top_func.sdc

# The top's clock mux drives eight flops and four partitions unbuffered, about 190 ps at SS and
# 85 ps at FF, so SS must fail this limit and FF must meet it.
set_max_transition -clock_path 150 [all_clocks]
