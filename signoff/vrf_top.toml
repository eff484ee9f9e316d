# The block: sequencer, texture buffer, control ring and four hardened partitions
include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.$variant.toml", "signoff/vrf_top.bumps.toml"]
name = "vrf_top-$variant"
design = "designs/vrf_top.json"

# The four scan clocks share one 4 ns period at fixed 1 ns offsets
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
variant = "func"

[files]
synth = "build/vrf_top/synth.v"
odb = "build/vrf_top/final.odb"
gds = "build/vrf_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/vrf_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "vrf_quadrant"
lef = "build/vrf_quadrant/abstract.lef"
gds = "build/vrf_quadrant/final.gds"
lib = { slow = "build/vrf_quadrant/abstract_ss.lib", typical = "build/vrf_quadrant/abstract_tt.lib", fast = "build/vrf_quadrant/abstract_ff.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout, after synthesis"

# The bump map is committed so that the configuration reads without a build
[[rebuilt]]
committed = "signoff/vrf_top.bumps.toml"
built = "build/vrf_top/bumps.toml"

# Ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.request", "u_ring_core.acknowledge"]
reason = "the two levels of the four-phase handshake, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.transfer_threshold", "u_control_ring.transfer_enable", "u_ring_core.snapshot"]
reason = "held through the handshake and loaded on the other side only after its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion and two-stage synchronous release in each domain, and a two-flop synchronizer of each reset pin for the registers that take their reset on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them while the clocks run"
