Runs
====

One row per run that decided something. Slack is at SS in func mode with ideal
clocks (5% OCV, 10% on the SRAM views, 30 ps setup uncertainty). Hold, overflow
and DRC wait for the clock tree and routing, so those columns stay empty until
then. Area is standard-cell area without the SRAMs. The records are the
synthesis, RTL timing and placement records of this folder.

===  ============  =======  ==================  =========  ========  =====  ========  ===  ==========  ========================================
run  level         commit   stage reached       WNS        TNS       hold   overflow  DRC  area (um2)  decided
===  ============  =======  ==================  =========  ========  =====  ========  ===  ==========  ========================================
S1   vrf_quadrant  3128281  synthesis           +341 ps    0         --     --        --   2,158       15,283 cells at 2 collector entries
S2   vrf_quadrant  3128281  synthesis           +340 ps    0         --     --        --   2,484       18,017 cells at 3 entries, taken
S3   vrf_top       3128281  synthesis           -6.8 ps    --        --     --        --   4,560       29,915 cells, texture_mask unregistered
S4   vrf_top       4a467ab  synthesis           +134.7 ps  0         --     --        --   4,529       inputs registered, 29,639 cells
P1   vrf_quadrant  1997c0b  placement           -17.3 ps   -0.28 ns  --     --        --   2,804       53.7% utilization, command fan-out
P2   vrf_top       3128281  placement           -112 ps    -0.37 ns  --     --        --   --          texture_ready output, 16 chains 0.06%
P3   vrf_top       fbd55bf  constraint check    --         --        --     --        --   --          scan_in pins unconstrained, SDC changed
P4   vrf_top       4a467ab  placement           -114.6 ps  -0.32 ns  --     --        --   --          reset gating of the ready outputs
P5   vrf_top       e08d825  placement           -16.6 ps   -0.06 ns  --     --        --   --          within -50 ps, texture_mask input wire
P6   vrf_quadrant  e08d825  placement           -17.3 ps   -0.28 ns  --     --        --   --          shift slew repaired, worst 282.8 ps
P7   vrf_top       e08d825  placement           -15.5 ps   -0.09 ns  --     --        --   --          shift slew repaired, worst 315.9 ps
C1   vrf_quadrant  wip      clock tree          +1.6 ps    0         +9.7   --        --   3,617       4,306 BUFx2 hold buffers, 12.2% of cells
C2   vrf_quadrant  wip      clock tree          -13.8 ps   -0.19 ns  +9.9   --        --   3,425       HB4xp67 for hold, 7.7%; texture min 100
G1   vrf_quadrant  wip      global route        --         --        --     8,750     --   --          25% held back stalls: hold back 10%
R1   vrf_quadrant  wip      detailed route      -134.7 ps  -8.25 ns  +7.7   0         10   --          channels route; SRAM clocks 175 ps early
T1   vrf_top       wip      clock tree (trial)  -370 ps    --        -555   --        --   --          texture input clock gate: RTL change
R2   vrf_quadrant  aa830b7  GDS, sign-off       -62.1 ps   -2.31 ns  -46.2  0         4    3,552       ECO crashed; 11.6% hold buffers
S5   vrf_top       c142566  synthesis           --         --        --     --        --   4,591       32,204 cells, enable from registers
R3   vrf_top       c142566  global route        -706.1 ps  --        -136   0         --   7,418       repair at global route too slow
R4   vrf_quadrant  954a3e3  GDS, sign-off       +41.2 ps   0         -9.9   0         4    3,692       ECO routes; port and local clock buffers
R5   vrf_top       954a3e3  GDS, sign-off       -128.0 ps  -3.89 ns  -57.2  0         0    --          M7 over partitions; no ECO at the top
S6   vrf_top       186792d  synthesis           --         --        --     --        --   4,596       32,108 cells, arrays mapped to flops
R6   vrf_top       186792d  GDS, sign-off       -101.5 ps  -4.58 ns  -38.4  0         0    7,354       tree balanced to partitions; ECO stopped
G2   vrf_quadrant  wip      global route        -94.5 ps   -9.89 ns  -42.2  --        --   --          chain trim, port-net hold: not taken
R7   vrf_top       c1f2912  GDS, sign-off       -185.9 ps  -8.23 ns  -16.0  0         0    7,492       ECO routes; texture setup worse
C4   vrf_quadrant  wip      clock tree          -8.9 ps    -0.02 ns  +9.8   --        --   3,594       tree balanced, SRAMs at mean: 9.80% hold
C5   vrf_quadrant  wip      clock tree          -8.9 ps    -0.02 ns  -57.1  --        --   3,631       SRAMs 30 ps late: hold repair stalls
C6   vrf_quadrant  wip      clock tree          +5.8 ps    0         +9.8   --        --   3,391       chains by clock gate: 5.50% hold, taken
C7   vrf_top       wip      clock tree          -97.3 ps   -0.53 ns  -12.3  --        --   --          ring test clock trunk: ring at core's
R8   vrf_quadrant  6f5f289  GDS, sign-off       +2.1 ps    0         -5.6   0         0    3,404       tree 58.2 ps, hold 5.66%; no ECO yet
E7   vrf_quadrant  6f5f289  ECO on R8's route   +9.8 ps    0         +2.6   0         0    --          fresh-session route: 0 markers
E8   vrf_quadrant  wip      ECO on R8's route   +9.2 ps    0         +3.6   0         0    --          slew: BUFx4 floor, 2 rounds, 5 pins left
E9   vrf_quadrant  273c497  ECO, sign-off       +0.3 ps    0         +5.5   0         0    3,407       midpoint slew buffers: SIGNOFF PASS
C8   vrf_top       wip      clock tree          -63.0 ps   -0.69 ns  -58.4  --        --   --          registers in the margin 104 ps late
R9   vrf_top       273c497  global route        -111.3 ps  -1.78 ns  -16.4  0         --   --          port paths miss: not routed
R10  vrf_top       wip      global route        -79.5 ps   -1.23 ns  -28.6  0         --   --          input gates moved along: not routed
G3   vrf_top       ebe4dfe  global route        -44.9 ps   --        -6.4   0         --   --          resistance-aware: GRT-0183, not taken
R11  vrf_top       922c56f  global route        -132.6 ps  -0.64 ns  +2.6   0         --   --          result_valid behind a partition HB4
R12  vrf_quadrant  b6ac839  GDS, sign-off       -2.0 ps    -2.0 ps   +8.2   0         0    3,414       result_valid at 50 ps; setup -2.0 ps
R13  vrf_top       b6ac839  global route        -111.9 ps  -1.57 ns  +10.2  0         --   --          result_valid: partition clock gate
E10  vrf_quadrant  8b62b24  ECO, sign-off       +9.8 ps    0         +8.1   0         0    3,414       setup margin 12 ps: SIGNOFF PASS
R14  vrf_quadrant  fc6ec56  ECO, sign-off       -10.1 ps   -0.03 ns  +8.6   0         0    3,459       gate split: setup, port skew 57 ps
G4   vrf_top       1e8a5fd  global route        -120.5 ps  -0.56 ns  +8.9   0         --   --          texture climbs unbuffered: 64 to 13
R15  vrf_top       1e8a5fd  global route        -89.4 ps   -0.20 ns  --     0         --   --          E10's views: result_valid only
R16  vrf_quadrant  6385440  ECO, sign-off       +11.4 ps   0         +9.4   0         0    3,459       reference on parasitics: SIGNOFF PASS
R17  vrf_top       038a227  global route        -12.2 ps   -0.32 ns  -31.1  0         --   --          R14's views: result_valid met
R18  vrf_quadrant  77413d7  ECO, sign-off       +11.7 ps   0         +6.6   0         0    3,459       early clock nets: tree 55.8 ps, PASS
R19  vrf_top       9f2dd6a  detailed route      -96.6 ps   -0.70 ns  -40.2  0         0    7,331       R18's views; ECO stopped in its route
R20  vrf_quadrant  ea49d13  ECO, first round    +12.1 ps   0         +6.7   0         0    --          ECO's own cells on the estimate
E11  vrf_quadrant  wip      ECO route trial     +12.3 ps   0         +5.6   0         0    --          pin-end nets out: no DRT-1231, 26 min
E12  vrf_top       ea49d13  ECO, first round    -129.3 ps  -0.59 ns  -43.4  0         0    --          midpoint buffers off the partitions
E13  vrf_top       b4ffce1  ECO, first round    --         --        --     0         --   --          route killed for memory: not judged
R21  vrf_quadrant  b4ffce1  ECO, second round   -7.8 ps    -0.01 ns  -1.5   0         0    --          round 2 worse than its input: stops
E14  vrf_quadrant  bcda942  ECO, second round   +3.1 ps    0         -1.3   0         0    --          every net again: setup better, hold not
E15  vrf_quadrant  wip      ECO, second round   -7.9 ps    --        -1.5   0         0    --          pin-end nets near changes: as R21
E16  vrf_quadrant  b4ffce1  ECO, third round    +13.1 ps   0         -1.1   0         0    --          third round on E14: one SI hop short
R22  vrf_quadrant  c1293e3  ECO, second round   -4.2 ps    --        +1.2   0         0    --          every net again no better: stops
R23  vrf_quadrant  edca0f1  ECO, sign-off       +3.8 ps    0         +3.0   0         0    3,486       threshold swaps after the route: PASS
E17  vrf_quadrant  a01bf84  ECO, third round    +0.1 ps    0         +4.6   0         0    --          later rounds' clock steps: spread 103.4
G5   vrf_top       wip      global route        -76.8 ps   -0.73 ns  -32.9  0         --   --          edge strips blocked: 149 nets off M7
G6   vrf_top       wip      global route        -17.9 ps   --        -44.4  0         --   --          resistance-aware again: EST-0104
G7   vrf_quadrant  wip      global route        --         --        --     0         --   --          critical nets first: the same routes
R24  vrf_top       dd0ee6a  ECO, first round    -48.5 ps   --        -33.9  0         0    --          hold worse than input: stopped
G8   both          wip      global route        -51.3 ps   --        -6.0   0         --   --          partition clocks alone: spread 42.4 ps
R25  vrf_quadrant  f0ce5c7  ECO, sign-off       +15.0 ps   0         +6.7   0         0    3,478       clock nets' own guides: PASS, tree 53.3
R26  vrf_top       3855ab6  global route        -18.5 ps   -0.41 ns  -26.1  0         --   --          R25's views; 119 climbs off M7 (guides)
G9   vrf_top       wip      global route        --         --        --     0         --   --          climbing nets alone: two router stops
R27  vrf_top       4d574ca  detailed route      -36.5 ps   --        -44.0  0         0    --          routed: 42 climbing nets off M7
R28  vrf_quadrant  099e701  ECO, sign-off       +13.5 ps   0         +6.7   0         0    3,456       make from empty: PASS both workloads
R29  vrf_top       d1f210b  detailed route      -117.8 ps  -2.61 ns  -46.8  0         0    --          routed clean; far texture_mask bits short
E18  vrf_top       wip      test-mode hold      --         --        -36.8  2,055     --   --          helper on R29 grt.odb: GRT-0116 on read-back
R29  vrf_top       ec1a292  ECO, first round    -128.7 ps  --        -5.8   0         0    --          hold cells over-mend: setup worse, stopped
R29  vrf_top       2aedb2a  ECO, first round    -133.5 ps  -0.97 ns  -44.1  0         0    --          totals down; worst setup -15.7 ps: rejected
E19  vrf_top       2aedb2a  final, by hand      -133.5 ps  -0.97 ns  -44.1  --        --   7,658       our checks on the rejected round's route
R30  vrf_quadrant  2043153  ECO, sign-off       +14.6 ps   0         +6.5   0         0    3,479       make from empty, new machine: PASS
R31  vrf_top       eff9d95  placement           -4.23 ps   -0.01 ns  --     --        --   --          registers over pins; lost in tree stage
R32  vrf_quadrant  7aecdb4  ECO, sign-off       +14.6 ps   0         +6.5   0         0    3,478       make from empty: R30's figures, PASS
R33  vrf_top       7aecdb4  placement           -4.23 ps   -0.01 ns  --     --        --   --          R31's placement; session ended in tree
E20  vrf_top       7aecdb4  clock tree (trial)  -24.75 ps  -0.25 ns  -3.32  --        --   --          stand-in views; ICG enables are worst
===  ============  =======  ==================  =========  ========  =====  ========  ===  ==========  ========================================

P6 and P7 placed the netlists of S2 and of commit e08d825 with the
slew-repair change of the placement stage, which was committed after them.
Runs marked wip used the working tree between commits e2d0a19 and aa830b7, whose
stage scripts their records describe. From C1 on, WNS is at SS with propagated
clocks and hold at SS and FF, both in func with scan_enable free. The clock-tree
and routing runs are recorded in the clock trees and routing record. R2 ran the
stages of commit aa830b7 up to detailed routing and the final stage of commit
c65226c on that route, without the ECO. R4 and R5 ran the stages of commit
954a3e3 on the RTL of commit c142566; R4's figures are sign-off's, R5's come
from our final-stage report on R2's timing views (sign-off reads R4's). R5 went
from detailed route straight to the final stage. R6 ran the stages of commit
186792d on the netlist of S6 and R4's partition; its ECO stopped at DRT-1231,
so it too went from detailed route to the final stage, and its figures are our
final-stage report at SS and FF on R4's views.
G2 ran the tree and global-route stages of the working tree after commit
c1f2912 on R4's placed partition (figures after the global-route repair), with
two changes that were then taken back. R7 ran the ECO stages of commit c1f2912
and the final stage on R6's detailed route; its figures are sign-off's, setup at
SS and hold at FF in func (-51.1 ps in capture and shift).
C4 to C6 ran the tree stage of the working tree after commit 4344bb3 on the
partition placed by the same working tree (C6 placed again after its scan
change), C7 the top's tree stage on the top placed from the scan stage of
commit c1f2912 with R4's partition views; their hold figures are after the
stage's repair with its 12 ps margin, and the area counts cells without taps.
R8 ran the partition's stages of commit 6f5f289 from the placement of C6 to
detailed routing (the global route's SRAM step as committed there); its ECO
trials are in the routing record, and since the ECO's routed result was not
clean, the final stage and sign-off ran on the detailed route itself. Its
figures are sign-off's (setup at SS, hold at FF, in every mode).
E7 is the ECO stage of commit 6f5f289 on R8's route in a build folder of its own;
its figures are its own extraction with scan_enable free (trials E1 to E6 of the
same stage are in the routing record). Its sign-off is not recorded.
E8 ran the ECO stage of the working tree between commits a811646 and 273c497
(both rounds) on R8's route, E9 the ECO of commit 273c497; E8's figures are
its own extraction, E9's are sign-off's (setup at SS, hold at FF, every mode),
and sign-off of E9 is recorded. C8 ran the top's stages of the same working
tree from the floorplan to the global route on the partition views of E7
(E9's equal them: the same abstract, latencies within 0.4 ps), with figures
after the tree stage's repair; its tree stage and the global route's hold
repair were then changed, so it went no further.
R9 ran the top's stages of commit 273c497 from the placement to the global
route on the same views, with the global route's hold step in its final form
only for its last attempt (two earlier attempts crashed, see the routing
record); its figures are the global-route stage's on its own estimate. It was
not routed: setup -111.3 ps on 17 ``texture_mask`` paths and -69.2 ps on 306
``texture_data`` paths, where the hold cells at the registers' pins sat behind
a gate driving a long wire.
R10 ran the same stages with the working tree after commit e93b4f2 (a moved
register's input gate moves with it; the global route's SRAM clock stages only
where a pin is over 20 ps short); its figures are the global-route stage's on
its own estimate. Its first global route stopped with EST-0104 after an SRAM
clock stage went in, and ran again with the 20 ps rule.
G3 ran the top's global route of commit ebe4dfe (resistance-aware, in a session
of its own) on R11's tree in a build folder of its own, and in a second form
with the SRAM clock step moved into the route's session; its figures are the
route's own estimate before any repair. Both forms stopped in the repair's
session (GRT-0183, then GRT-0116), see the routing record.
The build folder of R8 with E9 and of R9 and R10 was lost with its machine.
``make`` built R8 with E9 again from commit ebe4dfe (the same final-stage
figures, SIGNOFF PASS in the functional workload, not recorded again), and
R11 laid the top out on it from the floorplan with the stages of commit ebe4dfe
and the global route of commit 922c56f. Its figures are the global-route
stage's own estimate.
R12 ran the partition's stages of commit b6ac839 (its result_valid earliest
arrival from R11) from synthesis to the timing views; its figures are sign-off's
(setup at SS, hold at FF, every mode; the final stage's own extraction read
+4.93 and +4.89 ps) and its area the layout metrics' count of standard cells
without taps.
R13 laid the top out from its floorplan on R12's partition views with the
stages of commit b6ac839; its figures are the global-route stage's own estimate.
E10 ran the ECO of commit 3bb2bd6 on R12's route (its second round, final stage
and views with commit 8b62b24, see the routing record); its figures are
sign-off's (setup at SS, hold at FF, every mode), and both workloads' sign-off
is recorded.
R14 ran the partition's stages of commit 1e8a5fd from the tree stage (on R12's
placement, which the commit does not change) in a build folder of its own,
after trials of the same stage (routing record). Its ECO's second round stopped
on a name clash, mended in commit cd6f5d4, and ran again with that commit, as
did the final stage and the views; commit fc6ec56 changes only the ECO's
route attempts. Its figures are sign-off's (setup at SS, hold at FF, every
mode; not recorded, since both workloads fail) and its area the layout
metrics' count.
G4 ran the global route of commit 1e8a5fd on R13's tree stage (R12's views)
with the climbing nets' buffers taken out and their port buffers made BUFx12f
in a session of their own, as the tree stage now does; its figures are the
global-route stage's own estimate.
R15 laid the top out from its floorplan on E10's views with the stages of
commit 1e8a5fd in a build folder of its own, to see the climbing nets on a whole
run; its figures are the global-route stage's setup repair on its own
estimate (hold repair had not finished by the end of the session). It is not
the top of R14's partition.
R16 ran the ECO of commit 6385440 (constraints read on the parasitics, late
clock branches mended) on R14's route in a build folder of its own, with the
final stage and views of the same commit; its figures are sign-off's (setup at
SS, hold at FF, every mode), both workloads' sign-off is recorded, and its area
is the layout metrics' count.
R17 laid the top out from its floorplan on R14's views, with commit a29f800's
stages up to placement (the later commits do not change them) and commit
038a227's from the tree stage on; its figures are the global-route stage's own
estimate, and its hold column is what the stage leaves to the ECO.
R18 ran the second ECO round of commit 77413d7 on R16's first round, with the
final stage and views of the same commit, in a build folder of its own; its
figures are sign-off's (setup at SS, hold at FF, every mode), both workloads'
sign-off is recorded, and its area is the layout metrics' count.
R19 took R17's database up to the global route into a build folder of its own
with R18's partition (the same abstract, byte for byte) and ran the detailed
route of commit 9f2dd6a on it; its figures are its own extraction's (setup at
SS and hold at FF in func, scan_enable free), its DRC column the router's own
report and its area the layout metrics' count. Its ECO's first round (commit
7291b0a) passed the estimate check, and its detailed route was stopped after
the attempt on the changed nets stopped with DRT-1231.
R20 ran the ECO's first round of commit ea49d13 (the ECO's own cells judged on
the global route's estimate, every signal net routed) on R14's route in a
build folder of its own, to try the commit on the partition; its figures are
the stage's own extraction of its routed result (setup at SS, hold at FF in
func, scan_enable free) and its DRC column the router's report. It has no
second round, final stage or sign-off run.
E11 took R20's repaired database, took out the wires of the nets whose routed
wire ends on a pin's M2 shape away from its access point (the cause of the
DRT-1231 stops; routing record, section The pin-access stops of the ECO's
route), and routed it with the ECO's route session of commit ea49d13, with the
working tree's take-out step that commit b3ef404 then made the ECO's; its
figures are its own extraction's.
E12 is R19's first ECO round of commit ea49d13 run to its end (every signal net
routed again); E13 the same round with commit b4ffce1, whose route the kernel
stopped for memory beside R21's second round. Their figures are the ECO
stage's own extraction of the routed result (setup at SS, hold at FF in func,
scan_enable free); E12's TNS counts its 21 failing endpoints.
R21 is ``make route-quadrant`` from an empty build folder at commit b4ffce1
(the stages before the ECO are the same files at commit bcda942); its figures
are the second ECO round's own extraction, which is worse than its input, so
the stage stopped there with no final stage.
E14 and E15 ran R21's second ECO round again in copies of its build folder:
E14 with the ECO of commit bcda942 (every signal net routed again), E15 with
commit b4ffce1's, taking out only the pin-end nets that come within 10 um of a
changed net's pins (working tree); their figures are the stage's own
extraction. Both stages stopped, E14 on hold and E15 on setup.
E16 ran a third round of commit b4ffce1's ECO on E14's routed result and
extraction, in E14's build folder copy; its figures are the stage's own
extraction, which passed the stage's check against its input.
R22 is ``make route-quadrant`` in a copy of R21's build folder, which kept
R21's stages up to the scan-input repair, with the ECO of commit c1293e3
(hold to 6 ps, three rounds, every net routed again after a worse route of
the changed nets); its figures are the second round's own extraction after
the route of every net, which is worse than its input, so the stage stopped.
R23 is the same with the ECO of commit edca0f1 (threshold swaps on each
round's routed result), with the final stage and views of that commit; its
figures are sign-off's (setup at SS, hold at FF, every mode), both workloads'
sign-off is recorded, and its area is the layout metrics' count.
E17 ran the second and third ECO rounds of commit a01bf84 (a later round's
clock steps run before it stands on a passing input) on R23's first round, in
a copy of R23's build folder, with the final stage and views of that commit;
its figures are the third round's own extraction after its threshold swaps,
and its tree was read with our clock-tree check. It has no sign-off run.
G5 and G6 ran the top's global-route stage on R19's tree stage in build
folders of their own: G5 with routing obstructions on M2 to M6 over the die's
edge strips beside partitions 0 and 3 (working tree), its figures the stage's
own estimate after its repairs and its hold column what it leaves to the
ECO; G6 with the first global route resistance-aware (``-resistance_aware
-critical_nets_percentage 10``, working tree), its figures the route's own
estimate before any repair, since the first repair stopped with EST-0104.
G7 ran the first global route of R21's global-route stage again on R21's tree
stage, once as it stands and once with ``-critical_nets_percentage 10``
(working tree), and wrote the database after that route; both gave 232,418
vias and the same guides for the clock net ``delaynet_13_clk`` (190 um; R18's
route of it is 117 um long), so it has no slack figures.
R24 is ``make route-top`` at commit edca0f1 on R23's partition, from synthesis
to the scan-input repair, in R23's build folder. Its first ECO round of commit
edca0f1 failed its estimate check (hold -99.3 ps on the global route's
estimate); the round of commit dd0ee6a, run by hand with the Makefile's
commands, passed it and routed its changed nets with no violation, and its
figures are that route's own extraction after the threshold swaps (setup at
SS, hold at FF in func, scan_enable free). Since hold came out worse than its
input's, the stage began a route of every net, which was stopped for time and
memory (it takes about two hours at the top), so R24 has no final stage or
sign-off.
G8 ran the first global route of the global-route stage on the tree-stage
databases of R23 (partition) and R24 (top), once as it stands and once with
the clock nets routed alone first and the signal nets after them around the
clock nets' guides (working tree), and measured each on its global route's
estimate in a session of its own: the partition's figures are the second
kind's, before any repair (the stock route: setup -73.2 ps, hold -61.0 ps,
flops over 107.0 ps at SS). At the top the two differed little.
R25 is R23's build folder up to the tree stage (commit bcda942's stages) with
the global-route stage of commit be183f0 and the detailed route, ECO, final
stage and views of commit f0ce5c7 (the same files as be183f0 but the ECO),
run by hand with the Makefile's commands in a build folder of its own; its
figures are sign-off's (setup at SS, hold at FF, every mode), both workloads'
sign-off is recorded, and its area is the layout metrics' count.
R26 is the top laid out again on R25's partition at commit 3855ab6, from its
floorplan, with the Makefile's commands run by hand in a build folder of its
own holding R25's partition; its figures are its global-route stage's own
estimate after the repairs (setup at SS, hold at either corner in func). Its
detailed route was stopped after 50 minutes to give the machine to R27, so
it has no routed figures.
G9 ran variants of the top's global-route stage on the tree-stage databases of
R24 and R26 (working tree): the climbing nets routed alone with M6 as their
lowest layer, alone with the channels shut (a congestion stop after 15
minutes, then through with the 51 nets that have a pin in a channel left
out), their guides given back after the stage's repairs, and the other nets
routed around them in the same session (stopped with signal 11) and in a
session of its own (stopped with GRT-0183). Its figures are counts of guides;
no variant reached a timed result.
R27 is R26's build folder up to the tree stage with the global-route stage of
commit 4d574ca (run from a working copy that differs from it only in a
comment and in a branch for held nets whose pins change, which did not occur)
and the detailed route and later stages of that commit, by hand with the
Makefile's commands; its figures are its detailed route's own extraction (setup at SS, hold at either corner in func, scan_enable free), the ECO's input, and its first ECO round's where the routing record names them.
R27's build folder was lost with the machine it ran on, so its ECO rounds
have no figures. R28 is `make route-quadrant` at commit 099e701 from an empty
build folder, with the Makefile's commands; its figures are sign-off's in both
workloads with the bench of commit e1686b3. R29 is the top on R28 at commit
00f9538 (its RTL that of commit e1686b3) up to its global route, and its
detailed route with the scripts of commit d1f210b, whose changes since then
leave the earlier stages' results as they were (routing record, section R28
and R29); it ran with the Makefile's commands and R28's and its own earlier
files marked as up to date (make -o). Its figures are each stage's own, and
the detailed route's come from its own extraction. E18 ran the ECO's test-mode
hold helper in capture on R29's global-route database with the scripts of commit
90760a8 and then of the working tree that became commit d1f210b; its hold is the
ring registers' worst before the helper's cells, and its overflow the router's
count on read-back (routing record, section R28 and R29). R29's ECO row is its
first round with the scripts of commit ec1a292 (an earlier run with those of
commit d1f210b was stopped by the end of a session while routing), by hand
with the Makefile's commands; its figures are the routed result's own
extraction after the round's threshold swaps, and the route of every net that
followed was stopped (routing record, section R29's ECO). The second R29 ECO
row is the same round run again with the scripts of commit 2aedb2a, which
count the wire that a hold cell's reading loses, read the shift budgets of
the flow's sessions at each bound's own corner, and judge the routed result
by its totals too; its figures are those of the route of its changed nets
after its threshold swaps, which the stage rejected, and the route of every
net that followed was stopped. E19 is the final stage and GDS of the
Makefile, run by hand on that rejected routed database (hard-linked before
the stage deleted it), so that our checks and part of sign-off could read a
final top on R28 for the first time; it is not the product's layout, and
``make`` does not make it (routing record, section R29's ECO).
R30 is ``make route-quadrant`` at commit 2043153 from an empty build folder on
a new machine, since R28's and R29's folder was lost with the one before; its
figures are sign-off's in both workloads (setup at SS, hold at FF), recorded,
and its area is the layout metrics' count (routing record, section R30 and
R31).
R31 is the top on R30 at commit eff9d95 (``make route-top`` with the
partition's files marked as up to date); its row is its placement stage's
own figure, and its build folder was lost with the machine during its tree
stage, so it has no later stage (routing record, section R30 and R31).
R32 is ``make route-quadrant`` at commit 7aecdb4 from an empty build folder on
another new machine; its row is sign-off's in both workloads (SIGNOFF PASS,
not recorded, since every figure equals R30's recorded ones) with sign-off's
cell area. R33 is the top on R32 at the same commit; its row is its placement
stage's. E20 is a trial of the top's stages up to the global route on stand-in
partition views from R32's detailed route; its row is its tree stage's, setup
at SS and hold over SS and FF, with propagated clocks (routing record, section R32, R33 and E20).
