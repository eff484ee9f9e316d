# Moosebird-VRF

Moosebird-VRF is the vector register file of one GPU SIMD: 16 thread groups of
32 registers of 32 lanes by 32 bits (64 KB) in four banks, issuing one
three-source instruction per cycle (3,072 operand bits) at 1.0 GHz on the ASAP7
kit. It is a top level (`vrf_top`: sequencer, scoreboard, 64-entry texture return
buffer, control ring, clock trunks and muxes) with four identical hardened 8-lane
partitions (`vrf_quadrant`: four banks of two SRAMs, collectors, write path with
merge). All 36 SRAMs are fakeram7_64x256.

![vrf_top routed](runs/vrf_top_route.png)

The picture is the routed top (run R5 of the runs table): the four partitions
in a row along the south edge, the texture SRAMs above them, and the top's
strip to the north. The pink M7 wires climb over each partition from the
texture pins on the south edge to the texture SRAMs, as the floorplan intends.
The routed partition is in `runs/vrf_quadrant_route.png` (run R4).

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
| `vrf_quadrant` | 18,009 | 3,692.2 um2 routed (26,263 cells), with 76.1 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um built; 196.99 x 154.17 um gives 53% | 56.0% built | R4 |
| `vrf_top` | 32,204 | 7,193.9 um2 routed (47,647 cells of its own, without partitions and SRAMs) | 797.04 x 227.88 um | 73.0% with the partitions and SRAMs | S5, R5 |

## Targets and measured figures

Each figure names its run; the runs table (`runs/runs.rst`) gives the commit of
every run, and the clock-tree and routing record (`runs/routing.rst`) the
details. The bench and mutant figures come from `signoff run --only` on the
RTL of commit c142566 with the bench of commit b3b0b23, the partition's from
its whole `signoff run` in both workloads on run R4, and the flat figures from
our own scripts on the final netlists of R4 and R5 (commit 954a3e3 stages).

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4 | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 26,263 routed | R4 |
| top's own cells | planned 16,000, at most 32,000 | 32,204 at synthesis; sign-off's count, buffers and ties aside, passes | S5, R5 |
| partition utilization | 53% at RTL freeze | 56.0% routed | R4 |
| partition setup at SS, routed | met | +41.2 ps in every mode | R4 |
| partition hold at SS and FF, routed | met | -9.9 ps at FF on 2 endpoints | R4 |
| top setup and hold, routed | met | sign-off: setup -95.4 ps, hold -70.7 ps in func and -710.8 ps in shift | R5 |
| flat setup at SS | met | -190.9 ps (top command register to a partition SRAM address) | R4, R5 |
| flat hold at SS and FF | met | -37.1 ps func, -66.9 ps capture and shift | R4, R5 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%) | R5 |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | spread up to 202.7 ps (phase 0 at SS), offsets 827.7 to 1,140.1 ps: 17 misses | R4, R5 |
| SLVT share of cells | at most 35% | partition 0.84%, top 10.18%, whole design 3.75% | R4, R5 |
| hold buffers | under 10% of cell area | partition 13.03%, top 7.84%, whole design 11.33% (miss) | R4, R5 |
| clock-pin slew at TT | at most 60 ps | partition met | R4 |
| partition port register skew | at most 50 ps | 84.9 ps on 16 registers (miss) | R4 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.457% in func (0.571% at 1.25x), 0.161% in shift; top 1.059% in func (1.324% at 1.25x), 0.777% in shift | R4, R5 |
| partition DRC and LVS | clean | pass | R4 |
| four-state reset check | no unknown control output | pass | R4, R5 |
| scan shift simulation, final netlists | every bit | 103,870 bits, 0 mismatches | R4, R5 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, CI |
| mutants caught, all and control | 85% and 70% | top 90% and 85%, partition 100% and 75% | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, review and test plan documents; the RTL
of both levels at full size, frozen at commit c142566; the reference model and
the self-checking testbench (12 runs, all passing at both levels and on the
partition's synthesized and final netlists, with 100% line and branch coverage
in CI); SDCs of both levels in func, capture and shift; our own floorplan, pin,
grid, scan, placement, clock-tree, global-route, detailed-route, ECO, fill, GDS
and timing-view stages; both levels routed to GDS (runs R4 and R5); `signoff
run` on the partition in both workloads (22 checks pass, setup met); our own
checks, each seen to fail on a bad input in CI; `make signoff`.

Open:
- The top (run R5) was placed and routed on the partition views of run R2 and
  has no ECO. Our final report gives -128.0 ps setup and -57.2 ps hold; flat
  timing gives -190.9 ps setup (top command register to a partition SRAM
  address) and -66.9 ps hold. The top's registers came out about 130 ps later
  than the partitions' on routed parasitics, although the tree stage balanced
  them on its own estimate, and the local clock buffers of far registers were
  added after that balancing. The shift clock arrivals miss their bars 17 times,
  largely for the same reasons (phase 0 spreads over 202.7 ps at SS).
- The top's whole sign-off runs (func and shift) were stopped at the end of the
  session. Before that they passed equivalence, structure, placement, grid,
  power, LVS, the bench, the gate-level runs, coverage and mutants, and the
  crossings passed in a run of their own once the ring handshake and resets
  were listed. The rtl check fails because synthesis widens the sequencer's
  arrays into wider memory words, so flop names pair the wrong RTL bits
  (mapping the arrays in the canonicalization step cures it, with the top laid
  out again), and the macros check finds the partition's LEF changed since R2.
  Its timing checks give setup -95.4 ps at SS (texture data into the texture
  input register) and hold -70.7 ps at FF in func and -710.8 ps in shift
  (result data into partition 2), and 106 pins over the slew limit, worst
  1.868 ns at quadrant 3's clock mux. IR drop passes (1.059% in func against
  1.6%). Routing and DRC of the top were not reported.
- Partition misses (run R4): hold -9.9 ps at FF on two SRAM write enables,
  port register skew 84.9 ps on 16 registers, one pin at 338.1 ps slew,
  `scan_out[0]` and `[1]` without port buffers, 4 M4 spacing markers, and
  hold buffers at 13.03% of cell area.
- The partition outline at 53% is 196.99 x 154.17 um (area at RTL freeze),
  wider than the built 187.92 um.
- Mutant survivors: the top's draw kills 27 of 30 (17 of 20 in control logic);
  two survivors in the texture buffer need a cycle-exact model of the drain
  choices, the others are equivalent under the specification (test plan,
  section Mutants).
- With one collector entry a threshold steal can take the slot that fairness
  kept free, so a refused bank waits up to six slots there instead of four.
- The top's cell count is about twice its plan: the enable of the texture
  input register (commit c142566) costs a 2:1 select on each of its 1,100
  flops. A clock gate enabled from the same registers, copied for every 200 um
  of the strip, would give those cells back.

Nothing is signed off: no `signoff run` has given SIGNOFF PASS at either level.
Every miss stands in `signoff/pending` with its figure. The figures of this
README come from commit 954a3e3's stages and the bench of commit b3b0b23.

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
