# Moosebird-VRF

**No final top carries the repairs.** `make` has not made a final `vrf_top`
from the repaired RTL of commit e1686b3 and the stages since: the last
finished top is run R7, of commit c1f2912, which sits on an older partition
and has none of the repairs, and the top is not signed off. The picture below
and every top figure on this page that names R7 are of it. The partition is
signed off as `make` builds it (run R30; run R32 builds it again, and
sign-off passes with the same figures). The
newest runs of the top, R31 on R30 and R33 on R32, both with the stages of
commit eff9d95, were stopped in their tree stages when their sessions
ended: `make route-top` from an empty build folder takes longer than
a session has had the machine (section What is closed and what is open).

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
top's strip routed above them. R33's placement, the newest layout of the top,
is in `runs/vrf_top_r33_place.png` (the stage's picture shows the partitions,
SRAMs and pins, not the standard cells). E19's final layout (below) is in
`runs/vrf_top_r29_e19_final.png`.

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
| `vrf_quadrant` | 18,009 | 3,478.5 um2 routed (24,193 cells), with 76.0 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um (die 190.08 x 156.33 um) | 52.9% when placement starts, 55.2% routed | R30 |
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
run R30 (the partition as `make route-quadrant` builds it at commit 2043153,
from an empty build folder, signed off with the bench of commit e1686b3;
recorded in `runs/signoff.csv`) unless a row names R28, its predecessor at
commit 099e701. The top's sign-off figures come from its whole runs on R7,
the last top with a final layout, and the flat and whole-design figures from
our own scripts on R27's detailed route (the top on R25's partition, before its
ECO) where the row names R27, else on R19's route or the final netlists of R4
and R7. R27's ECO did not finish: its build folder was lost with the machine it
ran on. R29 lays the top out again with the repairs of the RTL, constraints and
flow on R28's partition; its detailed-route figures come from the stages of
commit d1f210b and its ECO's from those of commit 2aedb2a. E19, a final top
taken by hand from R29's rejected first ECO round, gives the top's figures
where a row names it (section What is closed and what is open).

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| issue rate at one collector entry | one op every two cycles (50%) | 46.10% in the workload, 44.4% in the reset runs' bursts (miss, listed; 40.03% before commit 77380e8) | `tb/run_bench.sh -D VRF_COLLECTOR_ENTRIES=1` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4, and 4 at one entry; a return that waits in the input register while drains read back to back no longer costs 16 (commit 77380e8) | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 24,193 routed | R30 |
| top's own cells | planned 16,000 | 32,842 at synthesis, 30,222 without buffers and ties (sign-off's size check passes) | R29 |
| partition utilization | 53% when placement starts | 52.9% at the floorplan stage, 53.9% on the placed database (floorplan check, RTL frozen), 55.2% routed | R30 |
| channels between partitions | at most 12 um | 11.664 um (27 steps of the 0.432 um pin grid; 12.096 um before commit 099e701) | R29 |
| partition setup at SS, routed | met | +14.6 ps in every mode (sign-off; R28: +13.5 ps) | R30 |
| partition hold at SS and FF, routed | met | +6.5 ps at FF in every mode (sign-off) | R30 |
| top setup and hold, routed | met | E19 (R29's rejected first ECO round, taken to a final by hand), sign-off's timing alone: setup -130.6 ps at SS, hold -41.1 ps at SS and -42.4 ps at FF in func, -45.5 ps in shift; R29's route before its ECO, on its own extraction in func: setup -117.8 ps (the far `texture_mask` bits), hold -46.8 ps; last whole sign-off (R7): setup -185.9 ps, hold -16.0 ps in func and -51.1 ps in capture and shift | E19, R29, R7 |
| flat setup at SS | met | -126.82 ps in func and -126.19 ps in capture (the far `texture_mask` bits; E19); on R27's route before its ECO -182.62 ps (`u_command0/row_n[8]` into a partition 0 SRAM address at 954.7 ps of slew, which the partition's view did not limit until commit 9649b68) | E19, R27 |
| flat hold at SS and FF | met | -51.78 ps at SS and -25.09 ps at FF in func (-7.32 ps at FF across the partition boundary: `u_command2/row_n[7]` into a partition 2 SRAM address), -53.07 and -40.78 ps in shift (E19); on R27's route before its ECO -35.10 ps at FF in func and -95.34 ps at SS in capture and shift | E19, R27 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%), chains 12 to 15 ending on `u_ring_core` counters of the core domain (scan stage of R26, which R27 keeps) | R27 |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | phase 0 over 94.5 ps at SS, offsets 873.4 to 1,153.6 ps, 3 misses (E19; R27's route before its ECO: 6 misses) | E19, R27 |
| SLVT share of cells | at most 35% | partition 1.96% (R30); top 11.02%, whole design 4.59% (E19) | R30, E19 |
| hold buffers | under 10% of cell area | partition 7.10% (R30); top 9.73% (7,570 cells, 745.5 of 7,658.4 um2), whole design 7.74% (E19); R4 with R7: 11.97% | R30, E19 |
| clock-pin slew at TT | at most 60 ps | partition 42.1 ps (sign-off, R30); top 63.0 ps on 4 of 7,501 pins (miss, R7) | R30, R7 |
| partition port register skew | at most 50 ps | 23.9, 20.5, 18.9 ps at SS, TT, FF (sign-off) | R30 |
| partition clock tree | flops within 60 ps, mean insertion at most 600 ps, every corner | 54.1, 47.9, 44.4 ps spread and 441.5, 328.1, 265.3 ps insertion at SS, TT, FF (`clock_tree.py --levels vrf_quadrant`); R23: 103.5, 92.8, 86.2 ps (miss) | R30, R23 |
| partition slew at SS | at most 320 ps | 0 pins over, worst 318.0 ps (sign-off) | R30 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.344% in func (27.95 mW), 0.112% in shift (10.44 mW, the 4,800-cycle shift run) (sign-off, R30); top 0.868% in func (1.085% at 1.25x), 0.778% in shift (R7, the 1,000-cycle shift run, in which sign-off runs the partitions from their RTL: listed as a tool row) | R28, R7 |
| shift workload toggle | every flop at 50% | partition's final netlist in the 4,800-cycle run: 64.29% on average from sign-off's all-zero start and 53.01% at the lowest flop (R30 and R28 alike), 58.83% on average from a random start (R28; 1,000-cycle run: 74.54%, 48.98% and 45.45%); the top's own 7,509 flops with the partitions' final netlists inside: 80.05% on average (the check judges the mean), 10 under 50%, the lowest a reset synchronizer's stage at 0.04%; the check does not name the other nine (E19) (`shift_toggle_rate.py`) | R30, R28, E19 |
| partition DRC, LVS and routing | clean | pass, 0 markers | R30 |
| four-state reset check | no unknown control output | pass on E19 (R7, with R6's stitching: `scan_out[12:15]` unknown) | E19, R7 |
| scan shift simulation, final netlists | every bit | 103,870 bits, 0 mismatches | E19, R7 |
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
PASS for `vrf_quadrant` in func and in shift (28 checks each, modes func,
capture and shift in each) on run R30, both runs recorded in
`runs/signoff.csv`, and our clock-tree check, layout metrics, floorplan check
and shift toggle check pass on the same layout. R30 is `make route-quadrant`
at commit 2043153 from an empty build folder (R28, its predecessor at commit
099e701, was lost with the machine it ran on). Sign-off reads setup +14.6 ps
at SS and hold +6.5 ps at FF; our layout metrics read hold buffers 7.10%,
SLVT 1.96%, utilization 55.2%.

Open:
- No final top from `make` carries the repairs (first lines of this page).
  R31 (on R30) and R33 (on R32), the top with the stages of commit eff9d95,
  place at setup -4.23 ps at SS with ideal clocks (R29: -93.6 ps), since the
  texture input registers stand over their pins; each was stopped with its
  session in its tree stage, and its build folder did not outlive the
  machine. From an empty build folder the partition took 4 h 28 min
  (R32), and the top's stages after placement add 2 h 20 min for the tree
  stage (E20, beside other runs), about 75 minutes of setup repair in the
  global route, 1 h 59 min of detailed route and 2 h 0 min for the route of
  one ECO round (R29), so `make route-top` needs a build folder that
  outlives one session. E20, a
  trial of the top's stages on stand-in views of R32's detailed route, ends
  its tree stage at setup -24.75 ps at SS (the queue entries' clock-gate
  enables) and hold -3.32 ps over SS and FF, against R29's -146.82 ps on 874
  texture endpoints;
  `result_valid` leaves that stage at 631 ps of slew. E20's global route
  has no overflow, and before its repairs, which had not ended, it reads
  setup -94.35 ps (a texture SRAM's clock-gate enable) and hold -56.80 ps
  (routing record, section R32, R33 and E20).
- Test-mode hold into the ring's registers (`u_ring_core.acknowledge` into the
  acknowledge synchronizer, `u_ring_core.snapshot` into
  `u_control_ring.snapshot_copy`): -51.1 ps at SS in capture and shift on R7;
  the ECO's repair of it (commits 00f9538 and d1f210b) has run only on R29's
  global route and its rejected first ECO round, and no finished top shows
  these endpoints met.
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
  route and of commit d1f210b for the detailed route: channels of 11.664 um,
  each synchronizer's two flops kept whole, out of the chains and side by
  side, and the ECO's test-mode hold repair at the ring's registers. Its
  detailed route has no violation, at setup -117.8 ps (`new_mask[31]`, TNS
  -2.61 ns) and hold -46.8 ps in func on its own extraction (-4.26 ns of
  setup in all as the ECO reads its input, after the scan-input repair and
  with `scan_enable` free). The ECO has not
  yet given a result that its own test accepts, so there is no final top that
  `make` makes, and the top is not signed off. Its first round with the
  scripts of commit 2aedb2a (which count the wire that a hold cell's reading
  loses, a fault that had made the round before over-mend by up to 145 ps)
  routed its changes with no violation and read, after its threshold swaps,
  setup -133.5 ps and hold -44.1 ps in func with totals of -0.97 and -0.12 ns
  (input -4.26 and -10.91 ns), hold -42.2 ps in capture and -42.9 ps in
  shift. Every total fell, but the worst setup fell by 15.7 ps, past the 10 ps
  that the stage allows, and the stage's route of every net that followed was
  stopped (routing record, section R29's ECO).
- E19 is that rejected round's routed database taken on by hand through the
  final stage and GDS, so that our checks and part of sign-off could read a
  final top on R28 for the first time. It is not the product's layout. On
  it: `signoff run --only` in func and shift (slack, electrical, clocks,
  crossings, structure, placement, routing, power, ir, corners, parasitics,
  levels; no DRC or LVS) gives setup -130.6 ps at SS (`texture_mask[31]`, 19
  endpoints, -0.91 ns) and hold -41.1 ps at SS and -42.4 ps at FF in func
  (`op_group[1]` into `offered_group[1]`), hold -45.5 ps in shift,
  and 32 pins over the 320 ps slew limit at SS (worst 492 ps at
  `_39998_/A1`); crossings passes in both workloads; IR, routing, clocks
  and levels had not ended when these figures were written. Our checks: flat setup
  -126.82 ps at SS and flat hold -51.78 ps at SS and -25.09 ps at FF in func
  (-7.32 ps at FF across the partition boundary, `u_command2/row_n[7]` into a
  partition 2 SRAM address), -53.07 and -40.78 ps in shift; shift clock
  arrivals 3 misses (phase 0 over 94.5 ps at SS, offsets 873.4 to 1,153.6 ps);
  clock tree, layout metrics (top SLVT 11.02%, top hold cells 9.73%, whole
  design 7.74%), the four-state reset check and the scan shift simulation
  (103,870 bits, 0 mismatches) pass.
- Of the 450 ps that the far `texture_mask` bits have after their 550 ps
  input delay, the derates between the reference register's late arrival
  and the input register's early one take about 127 ps, and 402 ps are the
  climb over a partition; `offered_group[1]` takes its clock 132 ps after the
  reference register of its input at SS, so neither its setup nor its hold
  leaves room for a cell. Both are set by the plan's tree and the place of
  these registers, not by the ECO.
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
  four-state and crossings fail there. R26's scan stage, which R29 keeps,
  ends them on `u_ring_core` counters of the core domain, chains of 1,558 to
  1,559 flops; on E19 both checks pass (crossings in func and shift), so the
  pending row for crossings is gone.
- The shift budgets of the partitions' slices and scan inputs count from the
  partitions' registers, since the top has no register on `scan_clk1` to
  `scan_clk3` (specification, section Partition budgets). Sign-off's port-budget
  check counts those clocks from their source (signoff/pending row
  `vrf_top:sdc`; tried again with signoff 1.6d on R19's route and as an early
  run on R29's route: 35 of 37 items pass each time, and the two shift-budget
  items fail for this reason); flat timing,
  which finds the partitions' registers, is the check of these budgets.
- Flat timing, shift clock arrivals, clock tree, layout metrics, four-state,
  scan shift simulation and the top's shift toggle (80.05% over its 7,509
  flops, with the partitions' final netlists inside) ran on E19 (figures
  above and in `signoff/pending`). E19 is not the product's layout, so each
  runs again on a final top that `make` makes.
- Hold buffers: the top alone holds 9.73% of its cell area in hold cells on
  E19 (7,570 cells, 745.5 um2), under the 10% limit with little to spare;
  on R27's route half of the top's sat on scan-input hops between its own
  registers (`hold_census.py`), so the top's chain order is where the share
  can come down, as ordering the partition's chains by clock gate did there.
- Mutant survivors: the top's draw kills 27 of 30 (19 of 20 in control logic),
  and every survivor is answered in the test plan, section Mutants.
- The top's cell count is about twice its plan: the enable of the texture
  input register (commit c142566) costs a 2:1 select on each of its 1,100
  flops. A clock gate enabled from the same registers, copied for every 200 um
  of the strip, would give those cells back.

The top is not signed off. Every miss stands in `signoff/pending` with its
figure. E19's figures come from the final stage and GDS of commit 2aedb2a
run by hand on the routed result of R29's first ECO round with the scripts of
commit 2aedb2a, which the stage rejected, then from `signoff run --only` and
our scripts at commit 2aedb2a. R29's figures come from commit 00f9538's stages up to the global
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
