# Moosebird-VRF partition (one 8-lane quadrant), from the specification.
kind = "block"
kit = "asap7"
cells = 42000                    # twice the planned 21,000

[limits]
ir_drop_pct = 0.8                # 1.0% share of the 3% budget, at 1.25x workload power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"                     # the port carries the partition's scan phase in shift
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Outline fixed at RTL freeze: cells, taps and SRAMs of the frozen netlist at 53% of the
# core when placement starts (core 187.92 x 154.17 um, die 190.08 x 156.33 um).
[[goal]]
figure = "die_area_um2"
min = 29570
max = 29865
