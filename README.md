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
The routed partition is in `runs/vrf_quadrant_route.png` (run R25), and R19's
detailed route of the top on it, before its ECO, in `runs/vrf_top_r19_route.png`.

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
| `vrf_quadrant` | 18,009 | 3,478.4 um2 routed (24,192 cells), with 76.0 um2 of taps and 12,448.8 um2 of SRAM | 187.92 x 154.17 um (die 190.08 x 156.33 um) | 52.9% when placement starts, 55.2% routed | R25 |
| `vrf_top` | 32,108 | 7,491.7 um2 routed (50,039 cells of its own, without partitions and SRAMs) | 797.04 x 227.93 um (die 799.20 x 230.09 um) | 73.1% with the partitions and SRAMs | S6, R7 |

## Targets and measured figures

Each figure names its run; the runs table (`runs/runs.rst`) gives the commit of
every run, and the clock-tree and routing record (`runs/routing.rst`) the
details. The bench and mutant figures come from `signoff run --only` on the
RTL of commit c142566 with the bench of commit df4f362, the partition's from
its whole `signoff run` in both workloads on run R25 (the partition as `make`
builds it at commit f0ce5c7 after the tree stage, recorded in
`runs/signoff.csv`; R18's figures,
where a row names R18, from R14's route with the ECO of commits 6385440 and
77413d7), the top's
sign-off figures from its whole runs on R7, and the flat and whole-design
figures from our own scripts: on R19's detailed route (the top routed on R18's
partition, before its ECO, with R18's final netlist and parasitics) where the
row names R19, else on the final netlists of R4 and R7. R19 has no final
stage or sign-off yet; its first ECO round (E12) failed its own check.

| target | goal | measured | run |
|---|---|---|---|
| issue rate, sustained workload | at least 99.5% | 100.0% | signoff bench, `test=workload` |
| operand latency without contention | at most 12 cycles | 11 (worst), 8 to 11 | signoff bench, `test=latency` |
| issue slots lost per consumed texture return | at most 4 | 4 | signoff bench, `test=buffer` |
| partition cells | planned 21,000, at most 42,000 | 18,009 at synthesis, 24,192 routed | R25 |
| top's own cells | planned 16,000, at most 32,000 | 32,108 at synthesis; sign-off's count, buffers and ties aside, passes | S6, R7 |
| partition utilization | 53% when placement starts | 52.9% at placement, 55.2% routed | R25 |
| partition setup at SS, routed | met | +15.0 ps in every mode (sign-off; R23: +3.8 ps) | R25 |
| partition hold at SS and FF, routed | met | +6.7 ps at FF in every mode (sign-off; R23: +3.0 ps) | R25 |
| top setup and hold, routed | met | R19's route before its ECO, on its own extraction in func: setup -96.6 ps (33 endpoints, texture input registers of bits 0 to 8 the worst), hold -40.2 ps (1,151 endpoints, 1,020 of them the partitions' `result_data` pins); after its first ECO round, routed (E12): setup -129.3 ps, hold -43.4 ps, so the stage failed; last sign-off (R7): setup -185.9 ps, hold -16.0 ps in func and -51.1 ps in capture and shift | R19, E12, R7 |
| flat setup at SS | met | -166.05 ps on R19's route before its ECO (a top command register into partition 0, 968 ps of slew on the top's net); R4 with R7: -256.4 ps | R19 |
| flat hold at SS and FF | met | -43.50 ps at FF in func and capture, -67.49 ps at SS in capture and shift, on R19's route before its ECO; R4 with R7: -10.0 ps func, -51.1 ps capture and shift | R19 |
| scan chains | 16, lengths within 2% | 16, 1,558 to 1,559 flops (0.06%) | R7 |
| shift clock arrivals | 100 ps spread, 1.0 ns +/- 100 ps offsets | on R19's route before its ECO (R18 with R19): phase 0 over 87.6 / 88.5 / 89.3 ps at SS / TT / FF, phases 1 to 3 over 55.9 ps at most, offsets 915.6 to 1,064.0 ps, no miss (R4 with R7: 15 misses) | R19 |
| SLVT share of cells | at most 35% | partition 1.90% (R25); top 10.53%, whole design 4.20% on R19's route before its ECO | R25, R19 |
| hold buffers | under 10% of cell area | partition 7.09% (R25; R23 7.10%); top 9.42%, whole design 7.69% on R19's route before its ECO (R4 with R7: 11.97%, a miss) | R25, R19 |
| clock-pin slew at TT | at most 60 ps | partition 42.1 ps (sign-off, R25); top 63.0 ps on 4 of 7,501 pins (miss, R7) | R25, R7 |
| partition port register skew | at most 50 ps | 23.7, 20.4, 18.9 ps at SS, TT, FF (sign-off) | R25 |
| partition clock tree | flops within 60 ps, mean insertion at most 600 ps, every corner | 53.3, 47.1, 43.7 ps spread and 441.4, 328.1, 265.3 ps insertion at SS, TT, FF (`clock_tree.py --levels vrf_quadrant`); R23: 103.5, 92.8, 86.2 ps (miss) | R25, R23 |
| partition slew at SS | at most 320 ps | 0 pins over, worst 318.3 ps (sign-off) | R25 |
| static IR drop | 0.8% partition, 1.6% top | partition 0.343% in func, 0.123% in shift (sign-off, R25); top 0.868% in func (1.085% at 1.25x), 0.778% in shift (R7) | R25, R7 |
| partition DRC, LVS and routing | clean | pass, 0 markers (R4: 4 M4 markers) | R25 |
| four-state reset check | no unknown control output | `scan_out[12:15]` unknown (miss): chains 12 to 15 end on ring registers | R4, R7 |
| scan shift simulation, final netlists | every bit | 103,870 bits, 0 mismatches | R4, R7 |
| RTL line and branch coverage | at least 90% | 100% and 100% at both levels | signoff coverage, CI |
| mutants caught, all and control | 85% and 70% | top 90% and 95%, partition 100% and 75% | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, review and test plan documents; the RTL
of both levels at full size, frozen at commit c142566, and the outline fixed
with it (both die areas are locked goals); the reference model and the
self-checking testbench (12 runs, all passing at both levels and on the
partition's synthesized and final netlists, with 100% line and branch coverage
in CI), including the one-entry fairness bound (six empty slots in a row,
specification, section Collector fairness); SDCs of both levels in func,
capture and shift; our own floorplan, pin, grid, scan, placement, clock-tree,
global-route, detailed-route, ECO, fill, GDS and timing-view stages; `make
handoff` and its two checks (built so far only on R7's top); our own checks,
each seen to fail on a bad input in CI; `make signoff`.

The partition is signed off as `make` builds it: `signoff run` gives SIGNOFF
PASS for `vrf_quadrant` in func and in shift (27 checks each, modes func,
capture and shift in each), on run R25, both runs recorded in
`runs/signoff.csv`, and our clock-tree check and layout metrics pass on the
same layout. R25 is R23's build folder up to the tree stage (commit bcda942's
stages) with the global-route stage of commit be183f0 and the detailed route,
ECO, final stage and views of commit f0ce5c7, run with the Makefile's
commands. Its global route routes the clock nets alone in a session of their
own and gives a clock net those guides back where the route of all nets takes
it over 20 um further: R23's route had taken `delaynet_13_clk`, into bank 1's
read clock, over 276 um around SRAM column 0 (R25: 116.7 um), and R23's flops
spread over 103.5 ps at SS against 60 ps (R25: 53.3 ps; routing record,
section G8 and R25). Its ECO swaps thresholds on each round's routed result
(commit edca0f1), which changes no wire, and keeps the tree's nets as routed
(commit dd0ee6a). Sign-off reads setup +15.0 ps at SS and hold +6.7 ps at FF;
our layout metrics read hold buffers 7.09%, SLVT 1.90%, utilization 55.2%.

Open:
- The partition's timing views come from `write_timing_model`, which leaves the
  5% derates out of the setup and hold checks at the ports and gives one
  clock-to-output delay for setup and hold alike: the hand-off model check found
  the top's own models optimistic by 45 to 66 ps at the ports for the same
  reasons (on R7's top). Sign-off of the top reads the partitions through such
  views, so flat timing, which reads both netlists, is the check of the
  boundaries; on the current partition it has run on R19's route, before
  the top's ECO (below).
- The top on R23 (run R24, `make route-top` at commit edca0f1 from synthesis
  to the scan-input repair) routed with no violation; its input to the ECO
  read setup -126.5 ps and hold -20.0 ps on its extraction. Its first ECO
  round failed its estimate check (hold -99.3 ps): a tree net of the top,
  whose pins the round's clock step and legalization had changed, was laid on
  M2 and M3 by the incremental route (101.6 ps of wire at FF). Commit dd0ee6a
  keeps the tree's nets as routed (delay stages behind leaf drivers, unchanged
  cells held in place), and with it the round passed the check and routed its
  changes with no violation: setup -48.5 ps and hold -33.9 ps after its
  threshold swaps, hold still worse than its input on the texture input
  registers, so the stage began a route of every net, which was stopped for
  time (routing record, section R24's first ECO round). R24 has no final stage
  or sign-off, and it stands on R23's partition, which R25 replaces.
- The top has no final stage or sign-off on a current partition (run R19:
  R17's database up to its global route,
  detailed route of commit 9f2dd6a on R18's views, 1 h 50 min, no routing
  violation). On its own extraction in func it has setup -96.6 ps at SS (33
  endpoints: texture input registers of bits 0 to 8 the worst, the sequencer
  queue's clock-gate enables, `candidate_match`) and hold -40.2 ps at FF
  (1,151 endpoints, 1,020 of them the partitions' `result_data` pins). Its
  first ECO round, run to its end with every net routed again (E12, commit
  ea49d13), left setup -129.3 ps and hold -43.4 ps, worse than its input, so
  the stage failed: the slew step's buffer on `texture_data[1020]` was meant
  for the middle of a 165 um wire over partition 3 and was placed 80 um away
  at its far end, and a hold cell followed (routing record, section E12 and
  E13). Commit b4ffce1 leaves such nets unbuffered at the top and lists them
  (17 of 21 nets over the slew limit on R19); its run of the round (E13) was
  stopped by the kernel for memory in its route, beside the partition's own
  run, so the change is not yet judged on a routed top. The last signed-off
  figures of a top are R7's, on R4's partition: setup -185.9 ps at SS on 330
  texture inputs, made by R7's ECO; hold -16.0 ps at FF in func and -51.1 ps
  in capture and shift; 10 pins over the slew limit at SS; 4 clock pins at
  63.0 ps at TT.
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
- 111 of the top's 1,056 climbing nets climb on M3 or M5 (the die's edge
  strips beside partitions 0 and 3, and the channels) instead of M7 on R19;
  17 of them end over the slew limit. Obstructions on the edge strips (G5)
  sent 38 more nets up the channels (setup -76.8 ps at the global route,
  against -12.2 ps), and the resistance-aware global route (G6, as G3)
  stopped the first repair after it with EST-0104, so neither is taken
  (routing record, section G5 and G6).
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
  four-state and crossings fail there. The scan stage of commit c1f2912 ends
  them on core registers, as R9's scan stage did (chains of 1,558 to 1,559
  flops), but no top with it has been routed, so neither check has run on it.
- The shift budgets of the partitions' slices and scan inputs count from the
  partitions' registers, since the top has no register on `scan_clk1` to
  `scan_clk3` (specification, section Partition budgets). Sign-off's port-budget
  check counts those clocks from their source (signoff/pending row
  `vrf_top:sdc`; tried again with signoff 1.6d on R19's route: 35 of 37 items
  pass, and the two shift-budget items fail for this reason); flat timing,
  which finds the partitions' registers, is the check of these budgets.
- Flat timing on R19's route before its ECO (with R18's final netlist):
  setup -166.05 ps at SS (a command from the top's `u_command0` into
  partition 0, whose top-level net reaches the partition's port buffer at 968
  ps of slew, one of the nets over the slew limit that the ECO mends), hold
  -43.50 ps at FF in func and capture (a write mask into an SRAM of partition
  3) and -67.49 ps at SS in capture and shift. The shift clock arrivals and
  the clock-tree check pass on the same route (phase 0 over 87.6 ps at SS,
  offsets 915.6 to 1,064.0 ps). All three judge final layouts and run again
  on the final top. R4 with R7 read setup -256.4 ps, hold -51.1 ps in the
  test modes and phase 0 over 146.2 ps.
- Hold buffers of the whole design: 7.69% on R19's route before its ECO (R18
  with R19; R4 with R7: 11.97%, a miss). The check judges the final layouts,
  and the top's ECO adds hold cells, so it stays listed until a final top.
- Mutant survivors: the top's draw kills 27 of 30 (19 of 20 in control logic),
  and every survivor is answered in the test plan, section Mutants.
- The top's cell count is about twice its plan: the enable of the texture
  input register (commit c142566) costs a 2:1 select on each of its 1,100
  flops. A clock gate enabled from the same registers, copied for every 200 um
  of the strip, would give those cells back.

The top is not signed off. Every miss stands in `signoff/pending` with its
figure. The partition's figures come from run R25: commit bcda942's stages up
to the tree stage (R21, `make route-quadrant` from an empty build folder; the
same files at commit b4ffce1) with the global route of commit be183f0 and the
later stages of commit f0ce5c7. R23's figures, where a row names R23, come
from R21's stages up to the scan-input repair with the ECO, final stage and
views of commit edca0f1. R18's figures come from commit
1e8a5fd's stages up to detailed routing (R14) with the ECO's first round of
commit 6385440 (R16) and its second round, final stage and views of commit
77413d7. The rounds before commit edca0f1 did not finish on R21's route (R21,
R22 and trials E14 to E16: each route lost setup against its repair). A trial that
ran the later rounds' clock steps on R23's first round (E17) left the spread
as it was and setup at +0.1 ps, so the ECO at commit df23e1e is R23's again
(its threshold step rewritten, with the same swaps on R23's first round).
`make signoff` from a clean checkout has not been run to its end at it. R19's
figures come from R17's database with the detailed route of commit 9f2dd6a on
R18's views, and E12's and E13's from its first ECO round of commits ea49d13
and b4ffce1. The
top's last final-layout figures come from commit 186792d's stages up to
detailed routing with the ECO and final stages of commit c1f2912 (run R7, on
R4's partition of commit 954a3e3's stages; its global-route figures R11 and R13
from commits 922c56f and b6ac839), the split result gate's figures (R14), the
climbing-net trial (G4) and the top on E10's views (R15) from commit 1e8a5fd's
stages, the top on R14's views (R17) from commit a29f800's stages up to
placement and commit 038a227's from the tree stage, and the bench from commit
df4f362.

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
