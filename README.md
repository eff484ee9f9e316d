# Moosebird-VRF

Moosebird-VRF is the vector register file of one GPU SIMD: 16 thread groups of
32 registers of 32 lanes by 32 bits (64 KB) in four banks, issuing one
three-source instruction per cycle (3,072 operand bits) at 1.0 GHz on the ASAP7
kit. It is a top level (`vrf_top`: sequencer, scoreboard, 64-entry texture return
buffer, control ring, clock trunks and muxes) with four identical hardened 8-lane
partitions (`vrf_quadrant`: four banks of two SRAMs, collectors, write path with
merge). All 36 SRAMs are fakeram7_64x256.

![vrf_quadrant routed](runs/vrf_quadrant_route.png)

The picture is the routed partition (run R2 of the runs table): banks 0 and 1
face each other across the west channel, banks 2 and 3 across the east one, and
the collectors and operand registers fill the south band above their lanes.

The design is described in `doc/`: the specification (floorplan, clocking,
pipeline and the derivation of sizes and budgets), the interface (every port and
ring register, and the outcome wherever requests meet), the design review table
and the test plan.

## RTL freeze

The RTL is frozen at commit c142566. Later RTL changes need a reason from a
report, a review or a failing test. The measured cell areas and the partition
core that gives 53% utilization are in the table below and in the runs table.

| level | cells at synthesis | standard-cell area | core | utilization | run |
|---|---|---|---|---|---|
| `vrf_quadrant` | 18,009 | 3,551.8 um2 routed, with 76.1 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um built; 196.99 x 154.17 um gives 53% | 55.5% built | R2 |
| `vrf_top` | 32,204 | about 6,650 um2 placed, 7,420 um2 after the tree (top's own cells, without partitions and SRAMs) | 797.04 x 227.93 um | -- | S5, R3 |

## Targets and measured figures

Each figure names its run; the runs table (`runs/runs.rst`) gives the commit of
every run, and the clock-tree and routing record (`runs/routing.rst`) the
details. The bench figures come from `signoff run --only lock,design,bench` and the
partition's figures from its whole `signoff run`, both on the RTL of commit
c142566 (the partition's RTL is unchanged since commit 195059e).

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4 | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 24,940 routed | R2 |
| top's own cells | planned 16,000, at most 32,000 | 32,204 at synthesis (miss) | S5 |
| partition utilization | 53% at RTL freeze | 55.5% routed | R2 |
| partition setup at SS, routed | met | -62.1 ps, 171 endpoints | R2 |
| partition hold at SS and FF, routed | met | met in func and capture; -46.2 ps in shift | R2 |
| top setup and hold, routed | met | not routed; -706.1 ps at global route before repair | R3 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%) | P7, R3 |
| SLVT share of cells | at most 35% | partition 0.42% routed | R2 |
| hold buffers | under 10% of cell area | partition 11.61% (miss) | R2 |
| clock-pin slew at TT | at most 60 ps | partition 114.0 ps on 12 of 4,362 pins (miss) | R2 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.459% in func (0.574% at 1.25x), 0.146% in shift | R2 |
| partition DRC and LVS | clean | pass (DRC on 64 of 320 windows) | R2 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, CI |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | not measured: the top is not routed | |

## What is closed and what is open

Closed: the specification, interface, review and test plan documents; the RTL
of both levels at full size, frozen at commit c142566; the reference model and
the self-checking testbench (12 runs, all passing at both levels, with 100% line
and branch coverage in CI); SDCs of both levels in func, capture and shift; our
own floorplan, pin, grid, scan, placement, clock-tree, global-route,
detailed-route, ECO, fill, GDS and timing-view stages; the partition routed to
GDS and run through `signoff` in its functional workload (run R2); our own
checks, each seen to fail on a bad input in CI; `make signoff`.

Open:
- The top is placed and globally routed but has no detailed route, GDS or
  sign-off run: its repair at global route did not finish (run R3). Flat timing,
  the shift clock arrivals, the scan shift simulation and the four-state check
  on the final netlists wait for it, as do the top's IR maps.
- The partition's ECO stage crashes in detailed routing, so the partition of
  record has no ECO; it misses setup by 62.1 ps (the `command_write_texture`
  fan-out to all SRAM write-data selects), shift hold by 46.2 ps, the clock-pin
  slew at TT on 12 pins, port register skew on 4 registers, the slew limit on 44
  pins, and keeps 4 M4 spacing markers (run R2).
- Hold buffers take 11.61% of the partition's cell area, over the 10% bar.
- The gate-level `test=reset_both` run with random start values fails a
  sequencer assertion with the partition's netlists, and passes on the RTL.
- The partition outline at 53% is 196.99 x 154.17 um, wider than the built
  187.92 um, which also eases the SRAM channels (run G1).
- Mutant survivors: the draw on the RTL of commit c142566 kills 26 of 30 top
  mutants (14 of 20 in control logic) and 30 of 30 partition mutants (15 of 20),
  above the bars. The survivors of this new top draw have not been analysed yet;
  those of the earlier draw are in the test plan, three of them (drain order and
  slot counting) waiting for a cycle-exact model of the drain choices.
- With one collector entry a threshold steal can take the slot that fairness
  kept free, so a refused bank waits up to six slots there instead of four.
- The top is about twice its planned cell count and 204 cells over its bar
  (32,204 against 32,000): the enable of the texture input register (commit
  c142566) costs a 2:1 select on each of its 1,100 flops. A clock gate enabled
  from the same registers, copied for every 200 um of the strip so that its
  tree stays short, would give those cells back.

Nothing is signed off: no `signoff run` has given SIGNOFF PASS at either level.
Every miss stands in `signoff/pending` with its figure.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the bench at ALU latencies 7, 9 and 10 and at one collector entry,
synthesis and placement of `vrf_quadrant` (failing on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply),
synthesis of `vrf_top`, `signoff run --early` on the placed partition and on the
top's netlist, the floorplan and scan target check, and each of our own checks
on an input that must make it fail. The last line counts the steps that passed
and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS (the ECO stage
included), runs `signoff run` on both levels in both workloads, and then our own
checks: the scan chain description (written to `build/handoff/scan_chains.csv`),
the scan shift simulation, the four-state reset simulation, flat timing, the
shift clock arrivals, the clock tree figures, the layout metrics and the IR maps.
It fails where any of them fails. It takes several hours.

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), KLayout,
Verilator, Icarus Verilog and Python 3 with NumPy. `make synth`,
`make route-quadrant` and `make route-top` rebuild the databases under `build/`.
