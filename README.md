# Moosebird-VRF

Moosebird-VRF is the vector register file of one GPU SIMD: 16 thread groups of
32 registers of 32 lanes by 32 bits (64 KB) in four banks, issuing one
three-source instruction per cycle (3,072 operand bits) at 1.0 GHz on the ASAP7
kit. It is a top level (`vrf_top`: sequencer, scoreboard, 64-entry texture return
buffer, control ring, clock trunks and muxes) with four identical hardened 8-lane
partitions (`vrf_quadrant`: four banks of two SRAMs, collectors, write path with
merge). All 36 SRAMs are fakeram7_64x256.

![vrf_top routed](runs/vrf_top_route.png)

The picture is the routed top (run R7 of the runs table): the four partitions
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
report, a review or a failing test. The outline is fixed with it: the partition's
core gives 53% utilization when placement starts (cells with their scan twins,
taps and SRAMs of the frozen netlist over the core; specification, section
Floorplan), and the locked limits hold both dies' areas. The measured cell areas
are in the table below and in the runs table.

| level | cells at synthesis | standard-cell area | core | utilization | run |
|---|---|---|---|---|---|
| `vrf_quadrant` | 18,009 | 3,692.2 um2 routed (26,263 cells), with 76.1 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um (die 190.08 x 156.33 um) | 52.9% when placement starts, 56.0% routed | R4 |
| `vrf_top` | 32,108 | 7,491.7 um2 routed (50,039 cells of its own, without partitions and SRAMs) | 797.04 x 227.93 um (die 799.20 x 230.09 um) | 73.1% with the partitions and SRAMs | S6, R7 |

## Targets and measured figures

Each figure names its run; the runs table (`runs/runs.rst`) gives the commit of
every run, and the clock-tree and routing record (`runs/routing.rst`) the
details. The bench and mutant figures come from `signoff run --only` on the
RTL of commit c142566 with the bench of commit 4fab080, the partition's from
its whole `signoff run` in both workloads on run R4, the top's from its whole
runs on R7, and the flat figures from our own scripts on the final netlists of
R4 and R7.

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4 | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 26,263 routed | R4 |
| top's own cells | planned 16,000, at most 32,000 | 32,108 at synthesis; sign-off's count, buffers and ties aside, passes | S6, R7 |
| partition utilization | 53% at RTL freeze | 56.0% routed | R4 |
| partition setup at SS, routed | met | +41.2 ps in every mode | R4 |
| partition hold at SS and FF, routed | met | -9.9 ps at FF on 2 endpoints | R4 |
| top setup and hold, routed | met | sign-off: setup -185.9 ps (texture inputs), hold -16.0 ps in func and -51.1 ps in capture and shift | R7 |
| flat setup at SS | met | -256.4 ps (top command register to a partition SRAM address) | R4, R7 |
| flat hold at SS and FF | met | -10.0 ps func, -51.1 ps capture and shift | R4, R7 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%) | R7 |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | spread up to 146.2 ps (phase 0 at SS), offsets 848.0 to 1,140.7 ps at SS: 15 misses | R4, R7 |
| SLVT share of cells | at most 35% | partition 0.84%, top 9.65%, whole design 3.68% | R4, R7 |
| hold buffers | under 10% of cell area | partition 13.03%, top 9.88%, whole design 11.97% (miss) | R4, R7 |
| clock-pin slew at TT | at most 60 ps | partition met; top 63.0 ps on 4 of 7,501 pins (miss) | R4, R7 |
| partition port register skew | at most 50 ps | 84.9 ps on 16 registers (miss) | R4 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.457% in func (0.571% at 1.25x), 0.161% in shift; top 0.868% in func (1.085% at 1.25x), 0.778% in shift | R4, R7 |
| partition DRC and LVS | clean | pass | R4 |
| four-state reset check | no unknown control output | `scan_out[12:15]` unknown (miss): chains 12 to 15 end on ring registers | R4, R7 |
| scan shift simulation, final netlists | every bit | 103,870 bits, 0 mismatches | R4, R7 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, CI |
| mutants caught, all and control | 85% and 70% | top 90% and 95%, partition 100% and 75% | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, review and test plan documents; the RTL
of both levels at full size, frozen at commit c142566; the reference model and
the self-checking testbench (12 runs, all passing at both levels and on the
partition's synthesized and final netlists, with 100% line and branch coverage
in CI); SDCs of both levels in func, capture and shift; our own floorplan, pin,
grid, scan, placement, clock-tree, global-route, detailed-route, ECO, fill, GDS
and timing-view stages; both levels routed to GDS with their ECO stages (runs
R4 and R7); whole `signoff run`s of both levels in both workloads (partition,
R4: 22 checks pass, setup met; top, R7: 22 checks pass, among them equivalence,
rtl, structure, placement, grid, power, IR, LVS, DRC, macros, parasitics,
corners, exceptions, constrained, bench, gate-level runs, coverage and mutants,
and routing found nothing but its own stale pending row); our own checks, each seen to fail on a bad input in CI; `make
signoff`.

Open:
- Top sign-off (func and shift) on R7, the ECO of R6's route: setup -185.9 ps
  at SS (texture data into the texture input register, 330 endpoints). The
  ECO's hold repair put HB4 cells between texture ports and their port
  buffers, and its slew repair a BUFx2 on the long wire, because it had no
  parasitic estimate for the nets that it changed (EST-0027): it read -27.7 ps
  where routing gave -185.9. Hold -16.0 ps at FF in func (`result_valid` into
  partition 1) and -51.1 ps in capture and shift, now on the ring
  synchronizer's D pins: in the test modes the ring takes the core clock about
  100 ps late, and the scan-input hold stage covers scan inputs only (those
  now pass). 10 pins break the slew limit at SS (worst 406.9 ps, R6: 45 and
  495.4); 4 clock pins of one metadata group are at 63.0 ps at TT.
- Chains 12 to 15 end on ring registers (R6's stitching, which R7 keeps). The
  four-state run sees `scan_out[12:15]` unknown after reset, and the crossings
  check finds ring-domain data on `scan_out` in func. The scan stage of commit
  c1f2912 ends every top chain on a core-domain reset register; no layout has
  been built with it yet.
- The shift budgets of the partitions' slices and scan inputs count from the
  partitions' registers, since the top has no register on `scan_clk1` to
  `scan_clk3` (specification, section Partition budgets). Sign-off's port-budget
  check counts those clocks from their source, so it fails them (signoff/pending
  row `vrf_top:sdc`); flat timing, which finds the partitions' registers, is the
  check of these budgets.
- Flat timing: setup -256.4 ps from the top's command register of quadrant 0
  into its SRAM addresses. The partition's hold buffers stand between its port
  and its port buffer (287 of its 582 inputs), so the top's driver sees the
  wire inside the partition that the partition's view does not show. Keeping
  the port nets out of the hold repair made the partition's repair worse (run
  G2); the buffers want moving to the pin instead. Hold -10.0 ps at FF in func
  and -51.1 ps in capture and shift (the ring synchronizer above).
- Partition misses (run R4): hold -9.9 ps at FF on two SRAM write enables,
  port register skew 84.9 ps on 16 registers, one pin at 338.1 ps slew,
  `scan_out[0]` and `[1]` without port buffers (the placement stage of commit
  5dbb82a adds them; not laid out yet), 4 M4 spacing markers, and
  hold buffers at 13.03% of cell area. The partition's registers sit 30 to 60
  ps after the top's in flat timing, because its tree spreads over 106.6 ps.
- Mutant survivors: the top's draw kills 27 of 30 (19 of 20 in control logic),
  and every survivor is answered in the test plan, section Mutants.
- With one collector entry a threshold steal can take the slot that fairness
  kept free, so a refused bank waits up to six slots there instead of four.
- The top's cell count is about twice its plan: the enable of the texture
  input register (commit c142566) costs a 2:1 select on each of its 1,100
  flops. A clock gate enabled from the same registers, copied for every 200 um
  of the strip, would give those cells back.

Nothing is signed off: no `signoff run` has given SIGNOFF PASS at either level.
Every miss stands in `signoff/pending` with its figure. The figures of this
README come from the partition of commit 954a3e3's stages (reproduced by commit
186792d's), the top of commit 186792d's stages up to detailed routing with the
ECO and final stages of commit c1f2912 (run R7), and the bench of commit
4fab080. Later commits change the scan, placement and ECO stages that no run
has used yet.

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
