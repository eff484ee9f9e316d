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
The routed partition is in `runs/vrf_quadrant_route.png` (run R28), R29's
floorplan with its 11.664 um channels in `runs/vrf_top_r29_floorplan.png`, and
R29's detailed route of the top on R28's partition, before its ECO, in
`runs/vrf_top_r29_route.png`: the climbs over the partitions on M7, and the
top's strip routed above them.

The design is described in `doc/`: the specification (floorplan, clocking,
pipeline and the derivation of sizes and budgets), the interface (every port and
ring register, and the outcome wherever requests meet), the design review table
and the test plan.

## RTL freeze

The RTL is frozen at commit c142566. Later RTL changes need a reason from a
report, a review or a failing test. The top's RTL changed after the freeze for
faults seen at its ports, each with a test that fails before the change
(commits f76a16e and 341f801: the ring's and the counters' resets, `ring_out`
at a ring reset, counters read after a ring reset or power-up, the handshake
synchronizers behind `vrf_synchronizer`; commit 77380e8: `op_ready` after a
dropped op, a consumed return waiting in the input register, collector
fairness at one entry). The partition's RTL has not changed. The outline is fixed with it: the partition's
core gives 53% utilization when placement starts (cells with their scan twins,
taps and SRAMs of the frozen netlist over the core; specification, section
Floorplan), and the locked limits hold both dies' areas. The measured cell areas
are in the table below and in the runs table.

| level | cells at synthesis | standard-cell area | core | utilization | run |
|---|---|---|---|---|---|
| `vrf_quadrant` | 18,009 | 3,456.2 um2 routed (24,003 cells), with 76.0 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um (die 190.08 x 156.33 um) | 52.9% when placement starts, 55.2% routed | R28 |
| `vrf_top` | 32,842 (30,222 without buffers and ties) | 7,491.7 um2 routed (50,039 cells of its own, without partitions and SRAMs) on R7 | 795.74 x 227.93 um (die 797.90 x 230.09 um), channels of 11.664 um between the partitions | 72.1% with the partitions and SRAMs at the floorplan | R29, R7 |

## Targets and measured figures

Each figure names its run; the runs table (`runs/runs.rst`) gives the commit of
every run, and the clock-tree and routing record (`runs/routing.rst`) the
details. The figures on this page come from commit e1686b3 and its parents
unless a row says otherwise. The bench and mutant figures come from
`signoff run --only` on the RTL of commit e1686b3 with the bench of commit
a6dda9b, and the one-entry figures from `tb/run_bench.sh -D
VRF_COLLECTOR_ENTRIES=1` at commit a6dda9b.
The partition's figures come from its whole `signoff run` in both workloads on
run R28 (the partition as `make` builds it at commit 099e701, from an empty
build folder, signed off with the bench of commit e1686b3; recorded in
`runs/signoff.csv`). The top's sign-off figures come from its whole runs on R7,
the last top with a final layout, and the flat and whole-design figures from
our own scripts on R27's detailed route (the top on R25's partition, before its
ECO) where the row names R27, else on R19's route or the final netlists of R4
and R7. R27's ECO did not finish: its build folder was lost with the machine it
ran on. R29 lays the top out again with the repairs of the RTL, constraints and
flow on R28's partition; its detailed-route figures come from the stages of
commit d1f210b (section What is closed and what is open).

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| issue rate at one collector entry | one op every two cycles (50%) | 46.10% in the workload, 44.4% in the reset runs' bursts (miss, listed; 40.03% before commit 77380e8) | `tb/run_bench.sh -D VRF_COLLECTOR_ENTRIES=1` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4, and 4 at one entry; a return that waits in the input register while drains read back to back no longer costs 16 (commit 77380e8) | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 24,003 routed | R28 |
| top's own cells | planned 16,000 | 32,842 at synthesis, 30,222 without buffers and ties (sign-off's size check passes) | R29 |
| partition utilization | 53% when placement starts | 52.9% at the floorplan stage, 53.9% on the placed database (floorplan check, RTL frozen), 55.2% routed | R28 |
| channels between partitions | at most 12 um | 11.664 um (27 steps of the 0.432 um pin grid; 12.096 um before commit 099e701) | R29 |
| partition setup at SS, routed | met | +13.5 ps in every mode (sign-off; R25: +15.0 ps) | R28 |
| partition hold at SS and FF, routed | met | +6.7 ps at FF in every mode (sign-off) | R28 |
| top setup and hold, routed | met | R29's route before its ECO, on its own extraction in func: setup -117.8 ps (the far `texture_mask` bits), hold -46.8 ps (R27 on R25's partition: -36.5 and -44.0 ps); last sign-off (R7): setup -185.9 ps, hold -16.0 ps in func and -51.1 ps in capture and shift | R29, R7 |
| flat setup at SS | met | -182.62 ps in func and capture on R27's route before its ECO (`u_command0/row_n[8]` into a partition 0 SRAM address: the top's BUFx3 drives 244 um of M2 into the partition's pin at 954.7 ps of slew, which the partition's view did not limit until commit 9649b68); R19: -166.05 ps; R4 with R7: -256.4 ps | R27 |
| flat hold at SS and FF | met | on R27's route before its ECO and its scan-input repair: -35.10 ps at FF in func (`u_command2/write_n[1]` into a partition 2 SRAM), -95.34 ps at SS in capture and shift (the scan hop from `u_ring_core.snapshot[3]` into the ring's `snapshot_copy[5]`, which that repair mends in shift), -59.84 ps at FF there; R19: -43.50 ps and -67.49 ps | R27 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%), chains 12 to 15 ending on `u_ring_core` counters of the core domain (scan stage of R26, which R27 keeps) | R27 |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | on R27's route before its ECO: phase 0 over 120.6 / 105.8 / 97.1 ps at SS / TT / FF (`texture_buffer.input_data[34]` early at 772.9 ps at SS), offsets 889.2 to 1,145.3 ps, 6 misses; R19 had none. The check judges the hand-over from phase 3 to the next phase 0 as well since commit 2a530ad; R27's figures came from the three offsets before it | R27 |
| SLVT share of cells | at most 35% | partition 1.16% (R28); top 10.41%, whole design 4.76% on R27's route before its ECO | R28, R27 |
| hold buffers | under 10% of cell area | partition 6.64% (R28; R25 7.09%); top 9.96% (7,691 cells, 733.2 of 7,360.7 um2), whole design 8.09% on R27's route before its ECO, whose first round adds 287 hold cells (R4 with R7: 11.97%, a miss) | R25, R27 |
| clock-pin slew at TT | at most 60 ps | partition 40.8 ps (sign-off, R28); top 63.0 ps on 4 of 7,501 pins (miss, R7) | R28, R7 |
| partition port register skew | at most 50 ps | 25.1, 21.0, 19.7 ps at SS, TT, FF (sign-off) | R28 |
| partition clock tree | flops within 60 ps, mean insertion at most 600 ps, every corner | 55.6, 48.5, 45.0 ps spread and 441.0, 327.7, 265.0 ps insertion at SS, TT, FF (`clock_tree.py --levels vrf_quadrant`); R23: 103.5, 92.8, 86.2 ps (miss) | R28, R23 |
| partition slew at SS | at most 320 ps | 0 pins over, worst 319.3 ps (sign-off) | R28 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.355% in func (27.87 mW), 0.119% in shift (10.40 mW, the 4,800-cycle shift run) (sign-off, R28); top 0.868% in func (1.085% at 1.25x), 0.778% in shift (R7, the 1,000-cycle shift run, in which sign-off runs the partitions from their RTL: listed as a tool row) | R28, R7 |
| shift workload toggle | every flop at 50% | partition's final netlist in the 4,800-cycle run: 64.29% on average from sign-off's all-zero start, 58.83% from a random one, 53.01% at the lowest flop (1,000-cycle run: 74.54%, 48.98% and 45.45%); the top's not measured, since there is no final top (`shift_toggle_rate.py`) | R28 |
| partition DRC, LVS and routing | clean | pass, 0 markers | R28 |
| four-state reset check | no unknown control output | `scan_out[12:15]` unknown (miss): chains 12 to 15 end on ring registers | R4, R7 |
| scan shift simulation, final netlists | every bit | 103,870 bits, 0 mismatches | R4, R7 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, CI |
| mutants caught, all and control | 85% and 70% | top 90% and 95% (27 of 30, 19 of 20; the four survivors change only operand slots and rows that the interface leaves undefined), partition 100% and 75% | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, review and test plan documents; the RTL
of both levels at full size, frozen at commit c142566 and repaired in the top
since (section RTL freeze), and the outline fixed with it (both die areas are
locked goals); the reference model and the self-checking testbench (12 runs,
all passing at both levels at ALU latencies 7 to 10 and at two and three
collector entries, and on the partition's final netlist, with 100% line and
branch coverage in CI); SDCs of both levels in func, capture and shift; our own
floorplan, pin, grid, scan, placement, clock-tree, global-route,
detailed-route, ECO, fill, GDS and timing-view stages; `make handoff` and its
two checks (built so far only on R7's top); our own checks, each seen to fail
on a bad input in CI; `make signoff`.

The partition is signed off as `make` builds it: `signoff run` gives SIGNOFF
PASS for `vrf_quadrant` in func and in shift (27 checks each, modes func,
capture and shift in each) on run R28, both runs recorded in
`runs/signoff.csv`, and our clock-tree check, layout metrics and shift toggle
check pass on the same layout. R28 is `make route-quadrant` at commit 099e701
from an empty build folder, signed off with the bench of commit e1686b3 (whose
shift run is the 4,800-cycle one). Sign-off reads setup +13.5 ps at SS and hold
+6.7 ps at FF; our layout metrics read hold buffers 6.64%, SLVT 1.16%,
utilization 55.2%.

Open:
- The partition's timing views come from `write_timing_model`, which leaves the
  5% derates out of the setup and hold checks at the ports and gives one
  clock-to-output delay for setup and hold alike: the hand-off model check found
  the top's own models optimistic by 45 to 66 ps at the ports for the same
  reasons (on R7's top). Sign-off of the top reads the partitions through such
  views, so flat timing, which reads both netlists, is the check of the
  boundaries; on the current partition it has run on R19's route, before
  the top's ECO (below).
- The top on R28's partition (run R29): laid out again from synthesis with
  the repairs of the top's RTL, constraints and flow. Its RTL is that of
  commit e1686b3 and its stages those of commit 00f9538 up to the global
  route and of commit d1f210b from the detailed route on: channels of
  11.664 um, each synchronizer's two flops kept whole, out of the chains and
  side by side (at most 0.20 um from the first stage's place after placement,
  R29), and the ECO's test-mode hold repair at the ring's registers with a
  pass test that reads capture and shift as well as func. R29's floorplan, scan, placement and
  tree stage ran (placement at -93.6 ps at SS with ideal clocks; the tree
  stage ends at setup -146.8 ps on `texture_mask` inputs into the texture
  buffer's input registers and hold -0.3 ps on its own estimate, with 5,888
  hold buffers). Its global route ends with no overflow at -133.7 ps on 19
  `texture_mask` endpoints, and its detailed route with no violation, at
  setup -117.8 ps (`new_mask[31]`, TNS -2.61 ns) and hold -46.8 ps in func on
  its own extraction, and -126.3 ps of hold in shift before the scan-input
  repair. Of the 450 ps that the far `texture_mask` bits have after their
  550 ps input delay, the derates between the reference register's late
  arrival and the input register's early one take about 127 ps. R29's first
  ECO round, with the scripts of commit ec1a292, repairs setup to -21.8 ps
  and hold to +6.0 ps on the route's extraction before routing its changes.
  Its first run, with commit d1f210b's hold repair, had left 13 input
  endpoints short (hold -84.6 ps), since at SS an input's hold takes some
  90 ps of derates and one HB4 gives about 68 ps; commit ec1a292 stacks hold
  cells and places them up the hold path where the endpoint's pin lacks
  setup (routing record, section R29's ECO). Routed, the round reads setup
  -128.7 ps and hold -5.8 ps in func after its threshold swaps (capture
  -131.9 and -39.4 ps, shift hold -126.2 ps). Setup is worse than its input's,
  and the swaps' log shows the new hold cells over-mending by up to 145 ps:
  in the repair's session a cell at a pin loses the wire that led to the pin,
  so stacking cells on that reading adds the wire's delay again. That reading
  is not mended yet, the route of every net that the stage then began was
  stopped, and the top still has no final stage. The top has no final stage or sign-off, so the top's
  other rows above come from R27's route or R7. R27, the top on R25's partition, routed with no violation and
  42 climbing nets off M7 (setup -36.5 ps and hold -44.0 ps in func before its
  ECO); its ECO did not finish, since its build folder was lost with the
  machine. The last signed-off figures of a top are R7's, on R4's partition:
  setup -185.9 ps at SS on 330 texture inputs, made by R7's ECO; hold -16.0 ps
  at FF in func and -51.1 ps in capture and shift; 10 pins over the slew limit
  at SS; 4 clock pins at 63.0 ps at TT.
- The issue rate at one collector entry is 46.10% in the sustained workload
  against the requirement's one op every two cycles (listed in
  `signoff/pending`). Issue in every other slot serves one pair of banks, and
  the 4-entry op queues make the pairs change about every six ops, each change
  costing a slot (specification, section Collector fairness). CI's one-entry
  bench passes only when the rate bars are its only failures.
- Sign-off simulates a partition at the top from its RTL, whose `scan_out` is
  tied low, so in the top's shift workload the top's own scan flops shift
  constants, and the top's shift IR rests on less than 50% toggle for them
  (a `tool:` row in `signoff/pending`); our shift toggle check, which runs the
  partitions' final netlists, stands in once a final top exists.
- Weak tests, listed (test plan, section Limits): the bench's checks
  that the ring's transfer load changes only at ring edges and that both
  handshake crossings pass through `vrf_synchronizer` are bound in by
  `tb/run_bench.sh` only (sign-off's bench may not reach inside the design),
  so sign-off, its netlist runs and its mutants do not run them; the bench
  cannot tell the 8 ring cycles after a ring reset from much less; at one
  entry a consumed return can cost up to 7 slots by reasoning (1 to 3
  measured in the buffer run's sweep), against 4 in the interface. The
  power-up reads of `reset_ring` catch a ring that copies the first
  exchange's snapshot with 82 of seeds 1 to 100 (32 of 1 to 40; seed 53 is
  the run's), and in the other starts the copied snapshot is already zero, so
  no check at the ports sees it there. The buffer run's sweep of a consumed
  return behind drains catches the old fault at arrival offsets 7 to 25 (7 to
  21 at one entry) and nothing outside them, where it changes no slot count
  past the interface's 4. These power-up, sweep and below-threshold fairness
  checks are new in commit a6dda9b and have run at RTL only, not on a
  netlist.
- The partition's timing views had no slew limit on their pins, so neither
  the top's repairs nor its sign-off saw the wires into a partition: on R27's
  route `u_command0`'s registers stand near x = 400 um and a BUFx3 drives
  244 um of M2 to partition 0's `command_row[8]` at 954.7 ps of slew, and flat
  setup reads -182.6 ps there. Since commit 9649b68 each input pin of the
  views carries the kit's 320 ps limit; on R27's route the top then reads 55
  pins over the limit against 17 (38 of them partition inputs: command rows
  of partitions 0 and 3, scan inputs of partitions 1 to 3, `result_valid`).
  R28's views carry the limit, and R29 reads them.
- The ECO's route of the changed nets alone stopped with DRT-1231 in every
  round from R14 to R19. The cause is found: SDFHx1's D, SE and SI pins carry
  an M2 shape, the detailed route stores wires that end on it away from the
  pin's access point (15,309 of 22,644 such pins on R19's route), and a later
  route's repair worker that takes in such an end but not the access point
  stops. Commit b3ef404 takes out those nets' wires with the changed nets'
  and keeps the rest (trial E11 on R20's database: no stop, no violation,
  setup +12.3 ps against +12.1 ps for a route of every net); a stop still
  sends every net to be routed again. At the partition it routes in 25 to 28
  minutes against 35 for every net, since the router's first pass still
  visits the whole level; on R21's second round the route of every net left
  11 ps more setup (E14), on R20's the two read alike (routing record,
  sections The pin-access stops of the ECO's route, and R21).
- The climbing nets: on R24's route 106 of the 1,056 climbed on M3 or M5 in
  the channels or the die's edge strips instead of M7 (`texture_data[0]`:
  176 um of M3, 193.6 ps of wire at SS, setup -126.5 ps), and R27 leaves 42.
  Obstructions on the edge strips (G5) sent more nets up the channels, the
  resistance-aware route (G6) stopped a repair with EST-0104, and routing the
  other nets around the climbs (G9) stopped the global router (signal 11,
  then GRT-0183), so commit 4d574ca holds the off-course nets through the
  repairs instead. The global router, reading the given-back guides again in
  a later session, estimates those nets without wire (a weakness of the
  ECO's estimates; routing record, section R26, G9 and R27).
- The texture inputs have a narrow window: at FF each needs about 60 ps of
  hold delay, since the reference and capture clocks are derated apart with no
  common-path credit, and at SS the straight climb over a partition leaves
  little setup. The tree stage takes the placement repairs' buffers out of the
  climbing nets and gives their port buffers a BUFx12f (G4: 13 failing texture
  endpoints at a partition's edge against 64); R17's global route ends with
  texture input registers short of setup (worst -12.2 ps, -0.32 ns in all)
  and their hold left to the ECO. On R19's route 17 texture input registers
  miss setup (bits 0 to 8 by 61.7 to 96.6 ps) and 67 miss hold.
- Chains 12 to 15 of the top end on ring registers in R7 (R6's stitching):
  four-state and crossings fail there. R26's scan stage (R27 keeps it) ends
  them on `u_ring_core` counters of the core domain, chains of 1,558 to 1,559
  flops; neither check has run on a final layout with it.
- The shift budgets of the partitions' slices and scan inputs count from the
  partitions' registers, since the top has no register on `scan_clk1` to
  `scan_clk3` (specification, section Partition budgets). Sign-off's port-budget
  check counts those clocks from their source (signoff/pending row
  `vrf_top:sdc`; tried again with signoff 1.6d on R19's route and as an early
  run on R29's route: 35 of 37 items pass each time, and the two shift-budget
  items fail for this reason); flat timing,
  which finds the partitions' registers, is the check of these budgets.
- Flat timing on R27's route before its ECO (with R25's final netlist):
  setup -182.62 ps at SS in func and capture (above), hold -35.10 ps at FF in
  func (`u_command2/write_n[1]` into an SRAM of partition 2) and -95.34 ps at
  SS in capture and shift: the scan hop from `u_ring_core.snapshot[3]` into
  the ring's `snapshot_copy[5]`, whose clock comes 176 ps (late against early) after the core
  register's there (R19: -67.49 ps; R7: -51.1 ps). The route was read before
  the top's scan-input repair, which then found 87 scan inputs short of hold
  in shift (worst -125.6 ps) and left none. The shift clock arrivals miss on the same route:
  phase 0 spreads over 120.6 ps at SS (a texture input register early at
  772.9 ps against partition 0's read registers at 893.6 ps) and the offsets
  run from 889.2 to 1,145.3 ps (6 misses; R19 had none). Our clock-tree check
  passes there (the partition's spread and insertion are judged, the top's
  reported). All three judge final layouts and run again on the final top.
- Hold buffers: the top alone holds 9.96% of its cell area in hold cells on
  R27's route before the ECO (7,691 cells, 733.2 um2), the whole design
  8.09%. Half of the top's (3,568 cells, 361.1 um2) sit on scan-input hops
  between its own registers, 1,048 at the texture SRAMs' write data and 902
  on `result_data` into the partitions (`hold_census.py` on R27's route), so
  the top's chain order is where the share can come down, as ordering the
  partition's chains by clock gate did there (C6). With the ECO's hold cells the share of a final top is likely to pass 10% unless the chain order changes, so the row stays listed.
- Mutant survivors: the top's draw kills 27 of 30 (19 of 20 in control logic),
  and every survivor is answered in the test plan, section Mutants.
- The top's cell count is about twice its plan: the enable of the texture
  input register (commit c142566) costs a 2:1 select on each of its 1,100
  flops. A clock gate enabled from the same registers, copied for every 200 um
  of the strip, would give those cells back.

The top is not signed off. Every miss stands in `signoff/pending` with its
figure. R29's figures come from commit 00f9538's stages up to the global
route and commit d1f210b's detailed route on R28's partition (`make` with the
partition's files and the top's earlier stages marked as up to date, since only
the top's stage scripts changed after commit 099e701 and each change is guarded
to the top; the changes of the stage scripts between commits 00f9538 and
d1f210b leave the earlier stages' results as they were, routing record,
section R28 and R29). R28's come from `make route-quadrant` at commit 099e701 from an
empty build folder. R27's figures come from R26's build folder up to the tree
stage (commit 3855ab6's stages, on R25's partition) with the global-route stage
and detailed route of commit 4d574ca; R25's from commit bcda942's stages up to
the tree stage with the global route of commit be183f0 and the later stages of
commit f0ce5c7. R19's figures come from R17's database with the detailed route
of commit 9f2dd6a on R18's views. The top's last final-layout figures come from
commit 186792d's stages up to detailed routing with the ECO and final stages of
commit c1f2912 (run R7, on R4's partition of commit 954a3e3's stages). `make
signoff` from a clean checkout has not been run to its end.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the bench at ALU latencies 7, 9 and 10 and at one collector entry
(where the listed issue-rate miss may be its only failure,
`scripts/bench_misses.py`),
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
shift clock arrivals, the partition's shift toggle rate, the clock tree figures,
the layout metrics and the IR maps.
It fails where any of them fails. It takes several hours.

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), KLayout,
Verilator, Icarus Verilog and Python 3 with NumPy. `make synth`,
`make route-quadrant` and `make route-top` rebuild the databases under `build/`.
