Clock trees and routing
=======================

These runs take the placed partition and top through our own clock-tree,
global-route, detailed-route, ECO and final stages (``flow/scripts/cts.tcl``
to ``final.tcl``). Slack is at SS for setup and at SS and FF for hold, in func
with scan_enable free, against propagated clocks.

C1: partition tree and hold repair with BUFx2
---------------------------------------------

The stock tree builder put every register behind one of the partition's 25
clock gates and then padded the ungated branch with a chain of 15 delay
buffers. The padding overshot, so the ungated registers sat about 60 ps after
the gated ones at FF, and the partition's input registers (``result_data``,
``texture_write_data``) sat up to 70 ps after the mean clock arrival that their
0 ps minimum input delay counts from::

    [INFO RSZ-0046] Found 2938 endpoints with hold violations.
        0 |  -106.110 | -39369.082 | u_write_path.g_align.stage_load[0]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 4304 hold buffers.

With the platform's don't-use list, hold repair can only use BUFx2, about
10 ps a stage at FF. The hold buffers came to 12.2% of the cell area, over the
10% bar. Three changes followed:

* Hold repair may use the kit's RVT hold buffers (HB1xp67 to HB4xp67), which
  the platform bars with every fractional-drive cell. One HB4xp67 gives about
  90 ps at FF.
* ``texture_write_data`` gets a 100 ps minimum input delay, because it comes
  from the texture SRAM's clock to output (196 ps less 10%). The derivation is in
  the specification, section Partition budgets.
* A try at cutting the tree builder's delay chains by hand made things worse
  (the chains are nested, so cutting an upper one moved every branch below it),
  and ``-no_insertion_delay`` gave 173 ps of hold skew against 151. Neither was
  kept.

=============================  ===============  ===============
figure                         C1               C2
=============================  ===============  ===============
hold buffers                   4,306 BUFx2      2,589 (HB4xp67)
hold-buffer share of cells     12.2%            7.7%
setup WNS after the tree       +1.6 ps          -13.8 ps
hold WNS after repair          +9.7 ps          +9.9 ps
=============================  ===============  ===============

C2 also carried the SRAM clock buffers of C3's first form (two BUFx12f at each
SRAM clock pin), which is why its setup is worse.

C3: SRAM clock pins
-------------------

Each SRAM hangs alone on its wrapper's clock gate, an ICGx1. The flat-timing
script read 357 ps of slew at SS (220 ps at TT) on those pins, against sign-off's
60 ps clock-pin limit at TT, and after global routing the SRAMs' clock came up
to 175 ps ahead of the registers' mean. The command paths into the SRAM write
data take the whole difference::

    477.9  477.9   clock network delay (propagated)
    350.0  827.9 v input external delay
    ...
    303.4 1303.4   clock network delay (propagated)
    1273.4 ^ g_bank[0].u_bank.g_sram[0].u_sram.u_ram/clk (fakeram7_64x256)
    -134.7   slack (VIOLATED)

The tree stage now puts a BUFx12f at every SRAM clock pin and then adds BUFx4
stages until the pin's rising edge is within 12 ps of the registers' mean at SS.
On the placed partition that took 3 to 5 stages a pin and moved the pins from
289 to 318 ps to 411 to 432 ps against a mean of 422 ps.

G1: partition global routing
----------------------------

With the stock 25% of every layer held back, global routing stalled in its
overflow passes: 2,448 overflows after 42 passes (11 minutes) on the
timing-driven placement, and 8,750 after two passes on the routability-driven
one. The overflow sits in the two channels between the SRAM columns, where the
write data, masks and read data of four SRAMs run vertically past the
registers (picture: the congestion map shows both channels saturated from the
south band to the top of the lower SRAMs).

=================================  ==============================  ==========
try                                held back                       overflow
=================================  ==============================  ==========
timing-driven placement            25% on M2 to M6                 2,448
routability-driven placement       25% on M2 to M6                 8,750 (2 passes)
routability-driven placement       10% on M2 to M6                 742 (2 passes), 0 after 9
core at 48% utilization            10% on M2 to M6                 0 (2 passes)
=================================  ==============================  ==========

The stage now holds back 10%. The 48% core (channels of 37 um instead of 27)
routes at once and stays a fallback for the outline at RTL freeze.

R1: partition detailed routing
------------------------------

The first detailed route of the partition (the tree of C2, global routing at
10% held back) started from 12,051 violations and came down to 10 after six
passes, in about 25 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 12051.
    [INFO DRT-0199]   Number of violations = 2029.
    [INFO DRT-0199]   Number of violations = 1585.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 10.

It was stopped there, since its tree predates C3 and its global-route slack
was -134.7 ps. The tight channels route, which the 27 um channels of the plan
needed to show.

T1: the top's trunk and tree, on the placed partition's views
-------------------------------------------------------------

The top was taken through its tree stage with timing views written from the
partition's tree-stage database, to try the trunk before the partition was
routed. The trunk buffers reach the four partition clock pins at 477 to 479 ps
at SS, the partition adds 372 ps to its registers, and ten BUFx4 stages in front
of the core tree put the top's registers at 847.8 ps against the partitions'
849.8 ps.

Two faults showed. The texture buffer's input register sat behind one clock
gate whose registers spread over 677 um of the strip, and its tree arrived
400 ps after the other registers (hold -555 ps). Cloning the gate for every
200 um mended the skew but moved the problem to the gate's enable, which comes
straight from ``texture_valid``::

    550.0 1440.8 v input external delay
    ...
    2022.9   data arrival time
    1736.1   u_input_clock_gate.u_icg_clone_3/CLK
     -76.0   library setup time
    -370.4   slack (VIOLATED)

A clock gate needs its enable about 80 ps before an edge that runs ahead of
the registers by the depth of its own tree, and the 550 ps input budget cannot
give that. The input register now loads through an enable instead (RTL change
of commit 5af234c, all 12 bench runs pass), and the cloning was taken out
again.

R2: the partition routed to GDS
-------------------------------

The partition of record was built with the tree of C3 (SRAM pins at the
registers' mean) and global routing at 10% held back (0 overflow after 9
passes). Detailed routing went from 11,536 violations to 4 in six passes and
kept those 4 to the end of its 64 passes. They are M4 spacing markers where
read-data wires leave the SRAM pins. At global route the command paths into the
SRAM write data were at -82.0 ps with the SRAM clocks at the mean, which led to
the 30 ps offset of the SRAM clocks now in the tree and ECO stages.

The ECO stage did not complete. With the extracted parasitics it found setup
at -22.3 ps and hold at -11.0 ps, added 1 or 2 delay stages at seven SRAM clock
pins, repaired setup to +5.5 ps on its estimate and inserted 37 hold buffers,
touching 175 nets. Its detailed route then stopped with a segmentation fault
after dumping vias. Routed in a fresh session from the database written after
the incremental global route, the same nets gave 1,145,100 violations, so that
run was stopped too. The partition of record is therefore the detailed route
without the ECO, filled and streamed to GDS, and the ECO stays open.

Sign-off (``signoff run signoff/vrf_quadrant.toml``, func workload) on that
database:

=================================  ==================================================
check                              result
=================================  ==================================================
equivalence, structure, crossings  pass
placement, macros, grid, power     pass (55.5% utilization)
IR drop                            0.459% on VSS, 0.434% on VDD (limit 0.8%)
DRC and LVS                        pass (DRC on 64 of 320 windows)
routing                            4 M4 spacing markers
setup                              -62.1 ps at SS, 171 endpoints, -2.31 ns in all
hold                               -46.2 ps at SS and -41.4 ps at FF, shift only
clock-pin slew at TT               114.0 ps on 12 of 4,362 pins (limit 60 ps)
port register skew                 60.7 ps at SS on 4 registers (limit 50 ps)
slew                               44 pins over 320 ps at SS, worst 428.8 ps
gate-level simulation              22 of 24; reset_both with random start values
                                   fails a sequencer assertion on both netlists
=================================  ==================================================

The shift workload run gives the same misses, 11.1 mW against 27.4 mW in func,
and 0.146% of IR drop.

Our layout metrics on the same database: SLVT 0.42% of cells, hold buffers
11.61% of cell area (4,054 buffers, over the 10% bar), utilization 55.5%. The
setup misses are the ``command_write_texture`` fan-out to all 2,048 SRAM write
data selects. The hold misses in shift are the texture write data, whose 100 ps
earliest arrival holds only in func and capture, where the texture SRAM reads.

R3: the top to global route
---------------------------

The top of commit c142566 was placed on timing views of the partition's
global-route database (mean clock latency 385 ps at SS, 241 ps at FF) and
reached -26.9 ps at placement. The trunk put the four leaf pins at 478 to
480 ps at SS, and 8 delay stages brought the top's registers to 873.0 ps
against the partitions' 863.7 ps. After the tree and its repair, setup was
-86.4 ps (``result_valid`` into ``u_quadrant3``) and hold -43.6 ps, with 2,370
hold buffers. Global routing converged to 0 overflow after about 20 passes, at
-706.1 ps setup and -136.4 ps hold before repair. The repair at global route
had not finished after an hour and was stopped, so the top has no detailed
route, GDS or sign-off run yet.

R4: the partition with port buffers, local clock buffers and the ECO
---------------------------------------------------------------------

The partition was built again from synthesis with the stages of commit
954a3e3, which take four findings of R2 into the flow:

- 561 inputs whose pin met logic directly got a BUFx4 beside the pin
  (``Input port buffers added: 561`` in the placement log); R2's sign-off
  counted 27 command ports against the port-buffer rule.
- The ungated registers hung 65 um from their H-tree buffers, which gave the
  114 ps clock-pin slew at TT. Registers more than 40 um from their clock buffer
  now get a BUFx8 of their own, 28 of them in the partition.
- The SRAM clock pins stand 30 ps after the registers' mean, and texture write
  data keeps its 100 ps earliest arrival in shift too.
- The ECO reads parasitics extracted in a session of their own. In R2, the
  extraction in the ECO's session had changed the database under the router.

The first ECO routed only the 104 nets that the repair touched, and stopped
four minutes into detailed routing::

  [ERROR DRT-1231] Pin g_bank\[3\].u_bank.read_data\[174\]$_DFF_P_/SE does not have access point

That flop was not touched, so the ECO now takes out every signal wire after its
incremental global route and routes the block again on the updated guides
(4 violations after 24 passes, the same M4 markers as in R2).

============================  ==============  ===============
figure                        R2              R4
============================  ==============  ===============
global route, before repair   -82.0 ps        -129.8 ps
global route, after repair    --              -24.6 ps
routed, before the ECO        -22.3 ps        -21.9 ps
ECO repair estimate           +5.5 ps         +5.2 ps
final, own report at SS       -62.1 ps        -4.9 ps, hold +9.5 ps
cells, cell area              24,940, 3,552   26,263, 3,692 um2
hold buffers                  11.61%          13.03% (4,725)
DRC markers after routing     4               4
============================  ==============  ===============

The ECO gave 28 slew repairs, 37 resized cells and 9 hold buffers, and its
route took about 20 minutes. The hold buffers grew by 671 against R2, mostly
on SRAM inputs, since the SRAM clocks now stand 30 ps later. The partition's
clock latency is 362.8 ps at SS and 226.4 ps at FF (R2: 359.3 and 223.6).

Sign-off of R4 (``signoff run signoff/vrf_quadrant.toml``, func and shift
workloads, 22 checks passed in each):

=================================  ==================================================
check                              result
=================================  ==================================================
equivalence, structure, crossings  pass
placement, macros, grid, power     pass (56.0% utilization)
bench, coverage, mutants           pass; gate-level runs 24 of 24
IR drop                            0.457% func, 0.161% shift (limit 0.8%)
power                              27.7 mW func, 11.3 mW shift
DRC and LVS                        pass
routing                            4 M4 spacing markers
setup                              met, +41.2 ps at SS in every mode
hold                               -9.9 ps at FF on 2 endpoints (``command_write[0]``
                                   to an SRAM ``we_in``)
clock-pin slew at TT               met (R2: 114.0 ps on 12 pins)
port register skew                 84.9 ps at SS on 16 registers (limit 50 ps)
slew                               1 pin at 338.1 ps at SS (R2: 44 pins)
port buffers                       ``scan_out[0]`` and ``[1]`` meet logic directly
=================================  ==================================================

The gate-level check fails only because its pending row from R2 is now
empty. The read_upper and read_pending registers, which hang on the tree of the
ungated clock, are late by up to 84.9 ps, since their local buffers came
after the tree builder had balanced the latency. Both workloads give the same
timing misses.

R5: the top to detailed route
-----------------------------

The top of commit c142566 was placed on the timing views of R2 with the stages
of commit 954a3e3. Its global route in R3 had sent 985 of the 1,024
``texture_data`` nets round the partitions through the 12 um channels on M2 and
M3 (about 450 um for a 160 um climb), which gave the -706 ps. The global router
counts the top layer as shut in over a block whose obstructions reach the layer
below, so with M7 as its top layer it never used M7 over a partition. With M8
in its range at no capacity, M7's resources went from 1.56 to 2.77 million,
205 M7 guides cross quadrant 0, and the routing time fell from 9:31 to 1:22.

================================  =================  =================
figure                            R3                 R5
================================  =================  =================
placement WNS at SS               -26.9 ps           -15.6 ps
after the tree and repair         -86.4 ps, -43.6    -84.0 ps, -59.3
global route, before repair       -706.1 ps          -150.3 ps
global route, after repair        not finished       -156.6 ps, -71.4
hold buffers after the tree       2,370              3,017
================================  =================  =================

The worst setup path is ``result_valid`` into ``u_quadrant0``. The top's
registers sit at 950 ps at SS on the global-route parasitics, against the
partitions' 452 ps pins plus 363 ps inside, although the tree stage balanced
them to 812.8 and 817.5 ps on its own estimate. Two causes are visible in the
clock paths: the far-register buffers (177 at the top) come after the core
tree's balancing, and the core tree's deep register branch (ten levels, with
two long-wire repeaters from the design repair) came out slower on the routed
estimate than on the M5 wire model. Both belong to the next top run.

Detailed routing went from 18,632 violations to 2 in five passes (31, 36, 18,
14 and 6 minutes) and to 0 in the seventh, 2 hours 6 minutes in all on 8
threads. The top's ECO was not run, since its full reroute would take about as
long again: the final stage filled the detailed route as it stood, at -128.0 ps
setup and -57.2 ps hold on R2's views (our own report at SS and FF). The GDS
holds the partition of R4, whose pins and outline are those of R2 and whose
clock latency is 3.5 ps longer, and sign-off reads R4's views.

Our own checks on the final netlists of R4 and R5 (``make signoff``'s steps,
run one by one on the same build):

==============================  ===============================================
check                           result
==============================  ===============================================
scan chain description          16 chains, 1,558 to 1,559 flops (0.06%)
scan shift simulation           103,870 bits compared, 0 mismatches (700 s)
four-state reset                pass, every control output 0 or 1
flat timing                     setup -190.9 ps at SS in func; hold -37.1 ps
                                at FF in func, -66.9 ps at SS in capture and
                                shift
shift clock arrivals            17 misses: phase 0 spreads over 202.7 ps at
                                SS, offsets 827.7 to 1,140.1 ps
clock tree                      reported; worst tree slew 134.8 ps at SS on
                                scan_clk0 (a long-wire repeater at the top)
layout metrics                  SLVT 0.84% partition, 10.18% top; hold
                                buffers 13.03% partition, 7.84% top, 11.33%
                                whole design
==============================  ===============================================

The flat setup miss is the command register of quadrant 0 into its SRAM
addresses, and the worst flat holds are ``result_data`` into the partitions'
alignment registers and the top's texture inputs, all on the clock skew
between the top's late registers and the partitions described above.

Sign-off of R5 (``signoff run signoff/vrf_top.toml``, func and shift) was
stopped at the end of the session, about 70 minutes in. It had passed equivalence,
structure, placement, grid, power, LVS, bench, gate-level runs, coverage and
mutants, each with a pending row from R3 that is now removed. Three checks
failed:

- rtl: 9 outputs and 1,758 registers differ from the RTL. Synthesis widens the
  sequencer's stage arrays (16 x 4 bits to 8 x 8, for example) and the texture
  buffer's, and names each flop after its widened word, so the check pairs the
  wrong bits. The gate-level runs of the same netlist pass. Mapping the arrays
  to flops in the canonicalization step keeps the names (tried on a copy: no
  unmatched flop names, the same 7,495 flops).
- crossings: no ``[[crossing]]`` entry existed for the top. With the handshake
  synchronizers, the held transfer and snapshot data, the reset synchronizers
  and the test-mode reset bypass listed, and the scan clocks declared related,
  a run of that check alone passes.
- macros: the partition's LEF differs from R2's, with which the top was laid
  out, in 12 obstruction items.

The timing checks, reached just before the stop, give setup -95.4 ps at SS
(``texture_data`` into the texture input register, 64 endpoints), hold -38.4
ps at SS and -70.7 ps at FF in func, and -710.8 ps in shift (``result_data``
into partition 2, which captures on another phase). 106 pins break the slew
limit, worst 1.868 ns at the inputs of quadrant 3's clock mux. The bump map
passed its rebuilt check once written from ``build/vrf_top`` (only its header
line had differed). IR drop passes in both workloads, 1.059% on VSS in func
(1.324% at 1.25 times the power, against 2.0%) and 0.777% in shift, from the
bump map as supplies (the map in ``runs/vrf_top_ir_func_vss.png`` is now R7's).
Routing and DRC of the top were not reported.

R6: the top on R4's views, balanced to the partitions' registers
-----------------------------------------------------------------

R6 takes the top from synthesis to GDS again, on the partition of R4, with the
stages of commit 186792d and the synthesis of run S6 (register arrays mapped
to flops, 32,108 cells in Yosys's count, 4,596 um2 of standard cells).

The flat timing of R5 showed the top's own registers spread from 741 to 944 ps
at SS, against 832 to 950 ps for the partitions' registers. The tree builder
balances each net that it is given on its own, so the registers behind the
texture buffer's clock gates sat about 40 ps ahead of the ungated tree, and a
register that shares its leaf net with a far-register buffer sits one stage
ahead of that buffer's group. The tree stage now balances the top after the
far-register buffers:

- the core delay chain is sized so that the latest 1% of the top's registers
  reach the partitions' registers (4 stages),
- from the root down, each clock net whose registers all arrive at least half a
  stage early gets BUFx4 stages ahead of its driver (397 stages in all),
- registers that share a net with a far group move behind a BUFx8 of their own,
  with stages ahead of it (193 buffers).

A first try put the stages at the head of each net, where a BUFx4 took over the
driver's whole load and gave up to 80 ps a stage, so the 99th percentile went
from 829.8 to 876.3 ps. With the stages ahead of the driver each gives about
25 ps. A BUFx16f also drives each partition's clock pin now. The leaf mux's
AO21x2 gave the pin 97 ps of slew, which put the partition's registers 36 ps
later than the latency that the partition's view was written with.

===========================================  ===============  ===============
top registers at SS, tree-stage estimate     R5               R6
===========================================  ===============  ===============
earliest to latest                           --               800.8 to 865.5
1% to 99%                                    --               807.9 to 836.9
routed, flat timing (top registers)          741.3 to 944.0   see below
===========================================  ===============  ===============

At global route the top's mean was 845.8 ps against 841.5 ps for the
partitions' registers, so the grt stage's check took out no core delay stage.
Global routing had no overflow. Slack at SS after repair at global route was
-111.6 ps setup and -23.4 ps hold, the worst paths being ``result_valid`` into
``u_quadrant3`` and ``u_quadrant0`` and the texture inputs. ``result_valid``
enters at the mouth of the middle channel on the south edge and reaches all
four partitions, about 450 um to the outer ones.

Detailed routing on 12 threads went from 14,858 violations to 0 in 1 hour 40
minutes. The ECO found -101.5 ps setup and -38.4 ps hold on the extracted
parasitics, repaired 84 nets and inserted 1,172 hold buffers, and then stopped
seven minutes into routing its 5,523 touched nets::

    [ERROR DRT-1231] Pin u_sequencer.u_texture_buffer.eligible\[22\]$_SDFF_PN0_/SE does not have access point

That is the same fault as in the partition's first ECO, on a flop that the
repair had not touched. The ECO stage now takes out every signal wire at the top
as well (commit ec4f612). That route takes about as long as the first, so R6
went from the detailed route to the final stage without the ECO, as R5 did.
Our final report gives -101.5 ps setup and -38.4 ps hold (TNS -4.58 ns).

The partition was not laid out again. ``make route-quadrant`` with the stages
of commit 186792d, whose changes touch only the top, rebuilt it in a build
folder of its own from the tree stage on: its final netlist, DEF, SPEF,
abstract, three timing views and clock latency came out equal to R4's, the
dates in their headers aside.

Our own checks on the final netlists of R4 and R6 (``make signoff``'s steps,
run one by one on the same build):

==============================  ==========================  ==========================
check                           R5                          R6
==============================  ==========================  ==========================
top registers at SS (flat)      741.3 to 944.0 ps (202.7)   778.1 to 858.1 ps (80.1)
partitions' registers at SS     831.6 to 950.0 ps           828.6 to 965.5 ps
flat setup at SS, func          -190.9 ps                   -255.0 ps
flat hold, func SS and FF       --, -37.1 ps                -25.7 ps, -46.1 ps
flat hold, capture and shift    -66.9 ps                    -83.2 ps at SS, -66.9 at FF
shift clock arrivals            17 misses, phase 0 202.7    15 misses, phase 0 145.6
scan chain description          16 chains, 0.06%            16 chains, 0.06%
scan shift simulation           103,870 bits, 0 mismatches  103,870 bits, 0 mismatches
four-state reset                pass                        fail: scan_out[12:15] X
SLVT share, top                 10.18%                      9.70%
hold buffers, top and whole     7.84%, 11.33%               8.34%, 11.47%
==============================  ==========================  ==========================

The flat setup miss is still the command register of quadrant 0 into its SRAM
addresses. The top's ``BUFx3`` drives the partition's port net, which reaches
two hold buffers that the partition's repair put between the port and its port
buffer, 305 ps of wire at 925 ps of slew. The partition's view counts only the
pin's capacitance, so neither level's repair sees that wire. The worst flat
holds in capture and shift are the ring registers' scan inputs: in the test
modes the ring takes its clock from a leaf of the core tree through its own
mux and tree, about 100 ps after the core registers, and the stages repair hold
in func only, where the ring runs on ``ring_clk``.

Chains 12 to 15 now end on ring registers (``u_control_ring.snapshot_copy``),
since the stitching follows the new placement. Those registers have no reset,
so the four-state run sees ``scan_out[12:15]`` unknown after reset, and the
crossings check finds ``ring_clk`` data on ``scan_out`` in func. Both belong to
the stitching, which should end every chain on a reset register of the core
domain.

Sign-off of R6 (``signoff run signoff/vrf_top.toml``, func and shift, on the
partition views of R4) passed equivalence, rtl, structure, placement, grid,
power, LVS, DRC (384 windows), macros, parasitics, corners, constrained,
exceptions, bench, gate-level runs, coverage and mutants. The rtl check passes
since the arrays are mapped to flops, and the macros check since the top was
laid out on R4's own LEF. What it found open:

=====================  ==========================================================
check                  R6
=====================  ==========================================================
slack                  setup -106.9 ps at SS (texture inputs, 248 endpoints) and
                       -25.6 ps on ``texture_ready``; hold -33.1 ps at FF in func,
                       -83.2 ps at SS in capture and shift (ring scan inputs)
electrical             45 pins over 320 ps at SS, worst 495.4 ps
clocks                 clock-pin slew 134.2 ps at TT on 6 pins; port register skew
                       50.8 ps at FF on 1 of 1,159 port registers
sdc                    shift budgets of partitions 1 to 3 read against the clock
                       source (a ``tool:`` row, see below)
crossings              ``ring_clk`` data on ``scan_out[12:15]`` in func
rebuilt                the bump map's header named the by-hand build path; written
                       again from ``build/vrf_top`` it equals the committed one
ir                     shift 0.78% on VDD and 0.66% on VSS
=====================  ==========================================================

The routing check and the func workload's IR drop had not reported when the
runs were stopped at the end of the session, and neither run reached its
levels, goals and record checks.

The sign-off's port budgets count a clock from the mean arrival at the top's
own registers and leave hardened blocks out. ``scan_clk1`` to ``scan_clk3``
reach registers only inside partitions 1 to 3, so the check counts them from
the source, where our SDC counts from the partitions' registers. Counted from
the source, R5 needed 0.7 ns of hold delay on 906 bits. Flat timing, which sees
those registers, gives the ports of partitions 1 to 3 at least +17.0 ps of
hold at FF in shift and +268.5 ps of setup.

G2: partition tree and global route with two fixes that were not taken
------------------------------------------------------------------------

Two partition misses of R4 were tried on R4's placed partition (stages cts and
grt of the working tree after commit c1f2912, 3 threads, a build folder of its
own):

- Delay-chain trimming after the far-register buffers. The tree builder
  balances the ungated registers' tree (``clk_regs``) against the clock gates'
  trees with a chain of BUFx16f stages, and the far-register buffers then add a
  stage and a long wire behind it, which is why ``read_upper`` of bank 3 came
  out 84.9 ps after the port registers' mean in R4. The trial took out of each
  chain the whole stages that bring the middle of its registers' arrivals
  nearest the mean at SS: 3 of 14 stages from ``clk_regs`` (10 registers at
  498.7 to 508.6 ps against a mean of 422.4) and 1 of 7 from a gated chain.
- Input ports' own nets kept out of hold repair (dont-touch during
  ``repair_timing -hold``), so that hold buffers go after the port buffer and
  the top's driver does not see the partition's wire (the flat -255.0 ps).

=====================================  ===============  ===============
partition, placement estimates         R4               G2
=====================================  ===============  ===============
tree stage: setup, hold after repair   +7.8, -4.0 ps    -1.4, -24.3 ps
tree stage: hold buffers               38               95
global route: setup, hold before       -129.8, -11.2    -69.6, -64.5 ps
global route: hold endpoints           806              2,152
global route: setup, hold after        -24.6, +6.8 ps   -94.5, -42.2 ps
=====================================  ===============  ===============

Hold repair got worse: at global route it resized 1,082 cells and inserted no
buffer, and left ``read_upper`` of bank 1 at -24.3 ps behind its port buffer
(``command_row[13]``). The repair looks for one place on each failing path, and
on the paths from input ports that place is the port's own net, which the
trial had closed. Both changes were taken back; the two trials were not run
apart, so which of them cost the setup is not known. The flat miss wants the
hold buffers that the repair puts on a port's net moved to the port's pin
instead, which keeps the repair's choices.

R7: the ECO on R6's routed top
------------------------------

R7 takes R6's routed top (on R4's partition) through the ECO stages of commit
c1f2912 and the final stage: test-mode scan-input hold (``eco_scan``), the timing
ECO with every signal wire taken out and routed again, fill and GDS.

The scan-input stage times the shift constraints on the extracted parasitics and
repairs hold at scan-input endpoints only::

    Shift mode, routed: worst hold -90.4 ps; 65 scan-input and 2962 other endpoints within 10 ps
    [INFO RSZ-0032] Inserted 13 hold buffers.
    Shift mode, after the repair: 0 scan-input endpoints miss hold

The ECO then mended the clock pins over 55 ps of slew at SS: 14 buffers became
BUFx16f, and the far-register buffer ahead of ``new_mask[14]`` (137.3 ps at SS)
moved 62 um towards its register. On the extracted parasitics it found -101.5 ps
setup and -38.4 ps hold, repaired 84 nets for slew, resized 208 cells for setup
(-27.7 ps left by its reckoning, on ``result_valid`` into ``u_quadrant3``) and
inserted 1,153 hold buffers (-22.3 ps left, ``result_valid`` into
``u_quadrant1``). Detailed routing of the whole top again on 12 threads went
from 18,895 violations to 0 in 1 hour 55 minutes (peak 28.3 GB).

Our final report on the routed ECO gave -179.9 ps setup (TNS -6.45 ns) and
-17.8 ps hold, against R6's -101.5 and -38.4 ps. Hold improved, setup got worse,
all of it on the texture inputs::

    texture_data[436] (in)                                        1411.7
    hold26646/Y (HB4xp67_ASAP7_75t_R)          66.2 ps  129.8    1541.5
    input1521/Y (BUFx12f_ASAP7_75t_SL)                    28.7    1570.3
    place17632/Y (BUFx12f_ASAP7_75t_SL)                   66.3    1636.6
    wire25453/Y (BUFx2_ASAP7_75t_L)           165.7 ps    35.6    1672.2
    wire18666/Y (BUFx12f_ASAP7_75t_SL)                   171.4    1843.6
    ...input_data[436]$_DFFE_PN_/D                                1878.3   slack -173.2

The hold repair put a 130 ps HB4 between the port and its port buffer, and the
slew repair a BUFx2 on the long wire to the texture input register. The ECO read
the extracted parasitics only, so the resizer had no estimate for the nets that
it added or changed and took them as wire-load nets (``EST-0027 no estimated
parasitics. Using wire load models``): it judged setup on those paths as if
their new wires had no load. Setting up placement estimates first and reading
the extracted parasitics over them was tried on R7's scan-input database: the
ECO's ``repair_design`` then stopped with ``EST-0104 inconsistent parasitics
state``, so that is no way out. The ECO now prints its setup and hold after the
hold repair, which R7's log lacks; the repair still needs estimates for its own
nets (global-route estimates after the incremental global route are the next
thing to try), and the hold buffers on port nets belong beside the pin or after
the port buffer.

Sign-off of R7 (``signoff run signoff/vrf_top.toml``, func and shift, whole
runs of 2 hours 15 minutes each on 6 jobs, on the partition views and runs of
R4) passed lock, size, design, structure, coverage, bench, equivalence, rtl,
gate-level runs, mutants, LVS, placement, grid, power, parasitics, corners,
macros, DRC (384 windows), IR, exceptions, constrained and goals in both
workloads. Routing passed too: the check failed only on its pending row, which
is now taken out. What it found open:

=====================  ==========================================================
check                  R7
=====================  ==========================================================
slack                  setup -185.9 ps at SS in func, -187.0 in capture
                       (``texture_data`` into the texture input register, 330
                       endpoints, -8.23 ns); hold -16.0 ps at FF in func
                       (``result_valid`` into ``u_quadrant1``, 8 endpoints),
                       -51.1 ps at SS and -50.0 at FF in capture and shift
                       (``u_ring_core.acknowledge`` into the ring's synchronizer
                       ``acknowledge_meta``, its D pin)
electrical             10 pins over 320 ps at SS, worst 406.9 ps (R6: 45, 495.4)
clocks                 clock-pin slew 63.0 ps at TT on 4 pins of one metadata
                       group (R6: 134.2 on 6); port register skew passes
sdc                    shift budgets of partitions 1 to 3 read against the clock
                       source (the ``tool:`` row, tried again, same reading)
crossings              ``ring_clk`` data on ``scan_out[12:15]`` (R6's stitching)
levels                 the partition's whole runs are not PASS
rebuilt                the bump map's header named the by-hand build path; written
                       from ``build/vrf_top`` it equals the committed one, and
                       ``--only rebuilt,lock`` then passed
ir                     func 0.668% on VDD and 0.868% on VSS (1.085% at 1.25 times
                       the power), shift 0.657% and 0.778%
=====================  ==========================================================

The test-mode hold misses moved from the ring's scan inputs (-83.2 ps, now met)
to the ring's synchronizer D pins (-51.1 ps): in capture and shift those are
same-clock paths from the core's registers, and the scan-input stage repaired
scan inputs only. Both belong to one fault, the ring's late clock in the test
modes, which the tree stage should balance rather than leave to hold buffers.

Our own checks on R7 (same build, ``make signoff``'s steps one by one):

==============================  ==========================  ==========================
check                           R6                          R7
==============================  ==========================  ==========================
flat setup at SS, func          -255.0 ps                   -256.4 ps
flat hold, func FF              -46.1 ps                    -10.0 ps
flat hold, capture and shift    -83.2 ps SS, -66.9 FF       -51.1 ps SS, -50.0 FF
shift clock arrivals            15 misses, phase 0 145.6    15 misses, phase 0 146.2
scan shift simulation           103,870 bits, 0 mismatches  103,870 bits, 0 mismatches
four-state reset                fail: scan_out[12:15] X     fail: scan_out[12:15] X
SLVT share, top and whole       9.70%, 3.64%                9.65%, 3.68%
hold buffers, top and whole     8.34%, 11.47%               9.88%, 11.97%
top's own cells, area           48,714, 7,354.1 um2         50,039, 7,491.7 um2
==============================  ==========================  ==========================

Stage trials of this pass, on databases of R4 and R6 in build folders of their
own, none of them laid out further:

- The scan stage of commit c1f2912 on R6's grid database: 232 flops behind the
  ring clock mux are kept from the chain ends, chains 12 to 15 end on
  ``u_ring_core`` counters with reset instead of
  ``u_control_ring.snapshot_copy``, and chains 0 to 11 and every length are as
  in R6.
- The placement stage of commit 5dbb82a on R4's and R6's scan databases: 3
  output port buffers at the partition (its ``scan_out`` ports), none at the
  top, and the same input port buffers as before (561 and 2). The partition's
  placement report equals R4's (-34.27 ps before the setup repair, 0 after).
  The top's, placed from the new scan stage's database, ends at -33.96 ps
  (TNS -33.96 ps) where R6's placement ended at 0; the cause (the new chain
  ends or the placement's own spread) was not looked into.
- The ECO's first steps on R7's scan-input database with placement estimates
  set up under the extracted parasitics: ``repair_design`` stopped with
  ``EST-0104`` (see R7 above).
