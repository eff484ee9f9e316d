# Moosebird-VRF top level, from the specification.
kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 of its own

[limits]
ir_drop_pct = 1.6                # 2.0% share of the 3% budget, at 1.25x workload power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0               # ring and reset crossings into the core domain

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "operand_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "result_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "texture_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "op_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_enable"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_issue_rate_pct"
min = 99.5

[[goal]]
figure = "bench_operand_latency_cycles"
max = 12

# Outline fixed at RTL freeze: four partitions of the fixed outline in a row with 12 um
# channels, the texture SRAMs and the top's strip above (die 799.20 x 230.09 um, 3.47:1).
[[goal]]
figure = "die_area_um2"
min = 182000
max = 185000
