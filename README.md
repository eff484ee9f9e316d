# Moosebird-VRF

Moosebird-VRF is the vector register file of one GPU SIMD: 16 thread groups of
32 registers of 32 lanes by 32 bits (64 KB) in four banks, issuing one
three-source instruction per cycle (3,072 operand bits) at 1.0 GHz on the ASAP7
kit. It is a top level (`vrf_top`: sequencer, scoreboard, 64-entry texture return
buffer, control ring, clock muxes) with four identical hardened 8-lane partitions
(`vrf_quadrant`: four banks of two SRAMs, collectors, write path with merge). All
36 SRAMs are fakeram7_64x256.

![vrf_quadrant placed](runs/vrf_quadrant_place.png)

The picture is the placed partition (run P1 of the runs table): banks 0 and 1
face each other across the west channel, banks 2 and 3 across the east one, and
the collectors and operand registers fill the south band above their lanes.

The design is described in `doc/`: the specification (floorplan, clocking,
pipeline and the derivation of sizes and budgets), the interface (every port and
ring register, and the outcome wherever requests meet), the design review table
and the test plan.

## Targets and measured figures

Each figure names its run. The runs table (`runs/runs.rst`) gives the commit of
every synthesis and placement run. The bench figures come from
`signoff run --only lock,design,bench,mutants` at commit c2ac7fa.

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4 | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 63,000 | 18,017 at synthesis | S2 |
| top's own cells | planned 16,000, at most 48,000 | 29,639 at synthesis | S4 |
| partition utilization | 53% at RTL freeze | 53.7% placed | P1 |
| partition setup WNS at SS, placed, func | no worse than -50 ps | -17.3 ps | P6 |
| top setup WNS at SS, placed, func | no worse than -50 ps | -15.5 ps | P7 |
| scan chains | 16, lengths within 2% | 16, 0.06% spread (placement stage) | P2 |
| setup and hold, every mode, routed | met | not yet run | |
| SLVT share of cells | at most 35% | partition 0.01%, top 8.4% at placement | P1, P5 |
| slew at placement, every mode | at most 320 ps | 282.8 ps partition, 315.9 ps top | P6, P7 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, commit 44d4c4e |
| hold buffers | under 10% of cell area | not yet run | |
| static IR drop | 0.8% partition, 1.6% top | not yet run | |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | not yet run (no clock tree) | |

## What is closed and what is open

Closed: the specification, interface and review documents; the RTL of both
levels at full size; the reference model and the self-checking testbench (12 runs,
all passing in `signoff run --only lock,design,bench` at both levels); SDCs of both
levels in func, capture and shift; synthesis of both levels through
OpenROAD-flow-scripts; our own floorplan, pin, power-grid, scan and placement
stages for both levels.

Open:
- Mutant survivors: the top's draw catches 27 of 30 and 16 of 20 in control
  logic, the partition's 30 of 30 and 15 of 20 (both above the bars). Three top
  survivors (drain order and slot counting) need a cycle-exact model of the
  drain choices and are open; the others change only undefined operands. The
  test plan lists each.
- With one collector entry (an accepted size, not the built one) the fairness
  rule holds, but past the threshold a return can take the slot that fairness
  kept free, so a refused bank waits up to six slots there instead of four.
- Clock trees, routing, GDS, full sign-off in every mode, flat timing, the scan
  shift simulation, IR maps and the other own scripts of the sign-off stage.
- The top is about twice its planned cell count (29,639 against 16,000), mostly
  in the texture buffer's per-entry ordering state and compares.
- Every check that needs the routed layout stands in `signoff/pending`.

Nothing is signed off: no `signoff run` has given SIGNOFF PASS at either level.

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

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `make synth`, `make place-quadrant` and `make place-top`
rebuild the databases under `build/`.
