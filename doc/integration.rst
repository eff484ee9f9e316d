Moosebird-VRF integration notes
===============================

``vrf_top`` is the vector register file of one GPU SIMD, and the chip places it
as a hard block, 240 copies in all, each beside the ALU of its SIMD. Four
identical hardened partitions (``vrf_quadrant``) hold the register banks, one
8-lane quadrant each, and the top around them holds the sequencer, the texture
return buffer, the control ring and the clock and scan logic. Each figure below
names the run that made it, and the runs table of the runs folder gives the
commit of every run.

Outline and orientation
-----------------------

==================  ===============  ===============  ==========================================
block               die (um)         core (um)        source
==================  ===============  ===============  ==========================================
``vrf_top``         797.90 x 230.09  795.74 x 227.93  channels of 11.664 um between the
                                                      partitions, floorplan of run R29
``vrf_quadrant``    190.08 x 156.33  187.92 x 154.17  outline fixed at RTL freeze, first placed
                                                      in run P1
==================  ===============  ===============  ==========================================

The block is built in R0 with the ALU to the south. The four partitions stand
in a row along the south edge, partition 0 at the west end, with channels of
12 um between them and a margin of 4 um below them. The texture SRAMs lie above
the partitions in the top's strip of about 70 um, SRAM q above partition q,
with the sequencer at the centre of the strip and the ring, clock and scan
logic at its west end (the specification, section Floorplan). The wide buses
leave through the south edge, the decoded ops come in from the north, and the
clocks, resets, ring and scan ports sit on the west edge. The east edge has no
pins. A mirrored copy (MY) reverses the lane order along the south edge.

The top has 32,108 cells of its own at synthesis (run S6) and 50,039 once
routed (run R7). A partition has 18,009 at synthesis and 24,034 once routed
(run R18). The specification, section Sizes, gives the plan and the
reasons for the difference.

Pins
----

Every pin stands on the die edge, 0.4 um deep. Narrow groups are centred at a
fraction of their edge, four tracks of their layer apart, in the order of the
table and with bits ascending, from the west end or, on the west edge, from the
south end. The routed position of every pin is in the pin list of the
hand-off.

=====  =====  ===================================================  =====  ===============================
edge   layer  ports                                                pins   placement
=====  =====  ===================================================  =====  ===============================
south  M5     ``operand_0``, ``operand_1``, ``operand_2``,         4,096  lane slices
              ``result_data``
south  M7     ``texture_mask``, ``texture_data``                   1,056  lane slices
south  M5     ``operand_valid``, ``operand_group``,                22     centred on the edge, at the
              ``operand_destination``, ``result_valid``,                  mouth of the middle channel
              ``texture_valid``, ``texture_ready``,
              ``texture_group``, ``texture_register``
north  M5     ``op_valid``, ``op_ready``, ``op_group``,            60     centred on the edge, above the
              ``op_source_0`` to ``op_source_2``,                         sequencer
              ``op_source_count``, ``op_destination``,
              ``op_mask``
west   M4     ``clk``, ``scan_clk0`` to ``scan_clk3``, ``rst_n``,  48     centred at 84% of the edge's
              ``test_mode``, ``scan_clock_select``,                       height, beside the top strip
              ``scan_enable``, ``scan_in``, ``scan_out``,
              ``ring_clk``, ``ring_rst_n``, ``ring_in``,
              ``ring_in_shift``, ``ring_in_capture``,
              ``ring_in_update``, ``ring_out``
=====  =====  ===================================================  =====  ===============================

The south edge is cut into 32 lane slices, eight over the core of each
partition, with lane 0 at the west end, so partition q carries lanes 8q to
8q+7. Lane *l* is bits 32l to 32l+31 of every 1,024-bit bus and bit *l* of
``texture_mask`` (the interface, section Conventions). On M5, slice *l* holds
bit 32l of ``operand_0``, ``operand_1``, ``operand_2`` and ``result_data`` in
turn, then bit 32l+1 of each, and so on up to bit 32l+31, 128 pins in all. On M7
it holds ``texture_mask[l]`` and then ``texture_data[32l]`` to
``texture_data[32l+31]``. Every operand and result pin stands straight below the
partition pin that it connects to, so the ALU should present its lanes in the
same order, lane 0 at the west. The texture bus climbs over the partitions on M7
to the texture SRAMs.

Keep-outs
---------

The abstract covers M1 to M7 over the whole block with one obstruction a layer,
and the chip routes nothing across the block below M8. The block uses all of
those layers, since the partitions route on M1 to M6 and the top on M1 to M7,
with the texture bus on M7 over the partitions. M8 and M9 carry the block's
supply straps, which the abstract gives as shapes of the ``VDD`` and ``VSS``
pins. The chip reaches the signal pins from outside the die edge on their own
layers (M4 on the west, M5 on the north, M5 and M7 on the south).

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, with its supply pins on M9. The
grid runs from the M1 and M2 rails through an M5 and M6 mesh at 5.4 um pitch to
M7 straps of 0.544 um at 10.8 um pitch, and on to M8 and M9, where a ``VDD`` and
a ``VSS`` strap of 1.6 um, 3.4 um apart, repeat every 10 um. The M9 straps run
north to south. Each partition's grid ends in supply pins on M6, which the top's
M7 straps reach.

Sign-off takes its power sources from a bump map of 80 bumps on a 50 um grid
centred on the block, in 16 columns from x = 24.6 um and 5 rows from y = 15.0 um.
``VDD`` and ``VSS`` alternate along every row and column, with ``VDD`` at the
south-west corner. Each bump feeds the M9 straps of its own net under a 16 um
pad. The IR figures below hold for that map, so each copy must sit on the chip's
bump grid at the same offset.

IR drop
~~~~~~~

The chip allows a static IR drop of 3% per rail at 1.25 times the workload
power. The block takes 2.0% of it for the top and 1.0% for a partition, so the
limits at the simulated power are 1.6% and 0.8% (the specification, section
Power).

================  ========  ==================================  =========================  ==========
level             workload  drop at the workload power          limit                      run
================  ========  ==================================  =========================  ==========
``vrf_quadrant``  func      0.355% on VSS and 0.317% on VDD     0.8% (1.0% at 1.25 times)  R28
                            (0.444% on VSS at 1.25 times)
``vrf_quadrant``  shift     0.119% on VSS and 0.112% on VDD     0.8%                       R28
``vrf_top``       func      0.868% on VSS and 0.668% on VDD     1.6% (2.0% at 1.25 times)  R7
                            (1.085% on VSS at 1.25 times)
``vrf_top``       shift     0.778% on VSS and 0.657% on VDD     1.6%                       R7
================  ========  ==================================  =========================  ==========

The partition's shift row comes from the 4,800-cycle shift run, which holds
every flop of the partition at 53.0% toggle or more whatever the start (64.3% on
average from sign-off's all-zero start). The top's shift row comes from the
earlier 1,000-cycle run, in which no flop from chain position 1,000 on took scan
data, and in the top's shift run the top's own scan flops get no scan data at
all, since the partitions run there as RTL (routing record, section The shift
workload's toggle rate).

R7 is the last routed top, and it carries R4's partition. Sign-off puts the
partition's power at 27.9 mW in the functional workload and 10.4 mW in shift
(R28).

Clocks and modes
----------------

====================  ========  ===============================================================
clock                 rate      use
====================  ========  ===============================================================
``clk``               1.0 GHz   every register in func and capture
``ring_clk``          100 MHz   the ring registers in func, asynchronous to ``clk``
``scan_clk0``         250 MHz   shift, rising at 0 ns, for the top's registers and partition 0
``scan_clk1`` to 3    250 MHz   shift, rising at 1, 2 and 3 ns, for partitions 1 to 3
====================  ========  ===============================================================

Each partition's clock comes from a clock mux of its own at a leaf of the top's
tree, which passes ``scan_clk`` q when ``test_mode`` and ``scan_clock_select``
are both high and ``clk`` otherwise. The ring registers take ``ring_clk`` while
``test_mode`` is low and the top's clock otherwise. The constraints give every
clock 30 ps of setup and 8 ps of hold uncertainty and time with 5% on-chip
variation (10% on the SRAM views). On R7 the latest registers behind ``clk``
were the partitions', 950 ps after the pin at SS. The hand-off models give the
earliest and latest arrival behind each clock pin.

=======  =============  =====================  ================  =====================================
mode     ``test_mode``  ``scan_clock_select``  ``scan_enable``   clocks and held inputs
=======  =============  =====================  ================  =====================================
func     0              0                      0                 ``clk`` and ``ring_clk``, scan clocks
                                                                 held low
capture  1              0                      0                 ``clk`` for every register, the
                                                                 ring's too, ring inputs held low
shift    1              1                      1 while shifting  the four scan clocks, ring inputs
                                                                 held low, both resets held high
=======  =============  =====================  ================  =====================================

The chip's test clock controller must change ``test_mode``,
``scan_clock_select`` and ``scan_enable`` only while ``clk`` and all four scan
clocks are stopped low, and every shift burst must be a whole number of shift
cycles, so that each phase gets the same number of edges. The clock muxes
switch on ``scan_clock_select`` alone, and with the phases 1 ns apart two scan
clocks are high at any time, so a change with the clocks running would give
some registers an extra edge (the design review, DR1). The multicycle paths from
``scan_enable`` to phases 1 to 3 rest on the same rules. The testbench asserts
them in every run (the interface, section Clocks, resets and test).

The four phases leave the pins 1.0 ns apart. At the flops the design aims for a
spread of at most 100 ps within a phase and offsets of 1.0 ns plus or minus
100 ps between phases (the specification, section Partition clock tree), and
any skew between the four scan clock pins adds to those offsets. On R4 with R7
the shift clock arrivals missed in 15 places. Phase 0 spread over 146.2 ps at
SS, and the offsets ran from 848.0 to 1,140.7 ps.

Resets
------

================  ==============  ==================================================
reset             clock           minimum length
================  ==============  ==================================================
``rst_n``         ``clk``         4 cycles low, with ``clk`` running
``ring_rst_n``    ``ring_clk``    4 cycles low, with ``ring_clk`` running
================  ==============  ==================================================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer, so the logic leaves reset at the second rising edge of
its clock after the release. The minimum covers the two stages and one more
edge that clears every pipeline register. The two resets can be asserted and
released independently. After ``rst_n`` rises, ``op_ready``, ``texture_ready``
and ``operand_valid`` stay low until the first ring transfer has landed, and the
ports open within 16 ``ring_clk`` cycles (the interface, section Resets). In
capture and shift ``test_mode`` bypasses the synchronizers, so the tester drives
the resets straight to the registers, and it must hold both high while
shifting.

Port budgets
------------

A budget is the part of the period that the chip takes outside the block. For
an input it runs from the clock edge to the block's pin, and for an output from
the block's pin to the chip's capturing edge. It counts from the mean clock
arrival at the block's registers of that clock, so a chip whose registers facing
the block are balanced to that arrival sees the budgets as written. Every
minimum delay is 0 ps from the same reference. Every input is taken as driven by
a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 6 18 18 24

   * - ports
     - dir
     - func (ps)
     - capture (ps)
     - shift (ps)
   * - ``op_valid``, ``op_group``, ``op_source_*``, ``op_destination``, ``op_mask``
     - in
     - 500
     - 500
     - 2,000 on phase 0
   * - ``op_ready``
     - out
     - 500
     - 500
     - 2,000 on phase 0
   * - ``operand_valid``, ``operand_group``, ``operand_destination``
     - out
     - 400
     - 400
     - 2,000 on phase 0
   * - ``operand_0`` to ``operand_2``
     - out
     - 400
     - 400
     - 2,000 on phase q for partition q's lanes
   * - ``result_valid``
     - in
     - 450
     - 450
     - 2,000 on phase 0, two cycles to phases 1 to 3
   * - ``result_data``
     - in
     - 450
     - 450
     - 2,000 on phase q for partition q's lanes
   * - ``texture_valid``, ``texture_group``, ``texture_register``, ``texture_mask``, ``texture_data``
     - in
     - 550
     - 550
     - 2,000 on phase 0
   * - ``texture_ready``
     - out
     - 550
     - 550
     - 2,000 on phase 0
   * - ``scan_in``
     - in
     - 500, two cycles
     - 500, two cycles
     - 1,600 on phase j div 4 for ``scan_in[j]``
   * - ``scan_out``
     - out
     - 500
     - 500
     - 1,600 on phase 0
   * - ``scan_enable``
     - in
     - held low
     - held low
     - 1,600 on phase 0, two cycles to phases 1 to 3
   * - ``ring_in``, ``ring_in_shift``, ``ring_in_capture``, ``ring_in_update``
     - in
     - 4,000 on ``ring_clk``
     - held low
     - held low
   * - ``ring_out``
     - out
     - 4,000 on ``ring_clk``
     - 500
     - 2,000 on phase 0
   * - ``rst_n``, ``ring_rst_n``
     - in
     - at most 1,000 from the pin, no hold check
     - as in func, no path to the outputs
     - held high

"Two cycles" is a multicycle of two for setup. In shift a phase counts from its
mean arrival at the registers that the port meets: phase 0 at the top's
registers, and phase q at partition q's registers for that partition's lanes and
for ``scan_in[4q]`` to ``scan_in[4q+3]``. The top has no register on
``scan_clk1`` to ``scan_clk3``, so those references are the arrival at the
partition's clock pin plus the partition's own mean latency behind it (362.8 ps
at SS for R4's partition, which R7 carries).

Scan chains
-----------

The block is full scan with the kit's SDFH flops, in 16 chains. Chain j runs
from ``scan_in[j]`` through chain j mod 4 of partition j div 4, on that
partition's phase, and then through a segment of top registers on phase 0 to
``scan_out[j]``. The crossing from phase k to phase 0 is captured at the next
phase-0 edge, 4 - k ns later, so the chains need no lockup latch, and no chain
runs from the top into a partition. The SDFH flops have only an inverted output,
so the chains invert. The scan chain description of the hand-off gives, for
every segment, its level, instance, phase, length and parity.

===================================  ==========================================  ==========
figure                               value                                       run
===================================  ==========================================  ==========
chains                               16, four starting in each partition         R7
chain length                         1,558 to 1,559 flops (0.06% apart)          R7
scan shift simulation                103,870 bits through all 16 chains,         R4 with R7
                                     0 mismatches
===================================  ==========================================  ==========

Chains 12 to 15 of R7 end on ring registers, which have no reset, so
``scan_out[12:15]`` is unknown after reset in the four-state simulation and
carries ``ring_clk`` data in func. The scan stage of commit c1f2912 ends them on
core registers with a reset, and runs R9 and R10 placed the top with it (chains
of 1,558 to 1,559 flops), but no top with it has been routed yet.

Hand-off views
--------------

``make handoff`` builds the views below from the final databases of both levels
and checks them. It has been built only on R7's top, which carries R4's
partition, so today's views describe that pair and not the partition that is
signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - contents
     - leaves out
   * - LEF abstract (``vrf_top.lef``)
     - outline, signal pins, one obstruction on each of M1 to M7, and the M8 and M9 straps as ``VDD`` and ``VSS`` pin shapes
     - everything under the obstructions
   * - pin list (``vrf_top_pins.csv``)
     - side, order, layer, position and shape of every signal pin of the routed top
     - nothing
   * - Liberty models, func and shift at SS, TT and FF (``vrf_top_func_ss.lib`` and so on)
     - port arcs, and the clock tree paths behind each clock pin
     - the 5% derates on the port checks, a clock-to-output delay of its own for hold, and the clock ports' driver
   * - constraints, func, capture and shift at SS, TT and FF (``vrf_top_func_ss.sdc`` and so on)
     - the port budgets above, with the layout's clock arrivals folded in
     - nothing
   * - scan chain description (``scan_chains.csv``)
     - one row per segment of the 16 chains
     - nothing
   * - IR figures
     - drop of both levels in both workloads from the sign-off runs, with any miss marked
     - nothing
   * - GDS, netlist and SPEF
     - the routed top, the final netlists and parasitics of both levels, and their sha256 sums
     - RC corners (the flow extracts one, so one SPEF serves every corner)

The func models cover func, and the shift models cover shift. Capture has
constraints but no model. Its budgets on the core ports are those of func, and
flat timing covers it. The models are written by ``write_timing_model``, which
takes a partition's clock pin for a sink without the partition's own tree, so
the clock tree paths are written again from the top's registers, the SRAM clock
pins and each partition's pin plus the tree that its view gives, midway between
early and late. The clock ports carry no driver, because the tool would add the
driver's delay (about 25 ps) to every arc.

Two checks come with the views. The abstract check compares the abstract and
the pin list with the routed layout and the pin order. The model check times
each model against flat timing of both final netlists with their parasitics,
port by port, and allows 10 ps either way on each port slack and each clock tree
path. On R7's top it found the models optimistic by 45 to 66 ps at the ports,
because they leave out the derates and hold's own clock-to-output delay. The
partitions' views that the top's sign-off reads come from the same tool. Flat
timing of the netlists and parasitics is therefore the check of both boundaries,
between the chip and the block and between the top and its partitions. It has
run on R4 with R7, and not yet on the current partition.

Signed off and open
-------------------

The partition is signed off. ``signoff run`` gives SIGNOFF PASS for
``vrf_quadrant`` in the functional and the shift workload, 28 checks each over
the func, capture and shift modes, on run R18 (R14's layout with the ECO of
commits 6385440 and 77413d7), and both runs are recorded.

=========================  ===============================  ========================================
figure                     target                           R18
=========================  ===============================  ========================================
setup at SS                met                              +11.7 ps in every mode
hold at FF                 met                              +6.6 ps in every mode
registers' clock spread    at most 60 ps at every corner    55.8, 53.5 and 52.8 ps
mean clock insertion       at most 600 ps at every corner   443.9, 330.3 and 267.3 ps at SS, TT
                                                            and FF
port register skew         at most 50 ps                    26.9, 29.7 and 30.8 ps
clock-pin slew at TT       at most 60 ps                    41.2 ps
slew at SS                 at most 320 ps                   0 pins over
hold buffers               under 10% of cell area           6.77%
SLVT share of cells        at most 35%                      1.03%
utilization                53% when placement starts        52.9%, and 55.2% routed
DRC, LVS and routing       clean                            0 markers
=========================  ===============================  ========================================

The tree's spread and insertion come from the project's clock-tree check on the
partition alone. On R16, the ECO's first round alone, the spread was 64.5 ps
at SS; R18's second round delays collector B's two early far groups and
strengthens the texture registers' leaves.

The top is not signed off. Its latest final layout is R7's, which carries R4's
partition. In both workloads R7's sign-off passed equivalence, DRC, LVS,
routing, IR, the bench and the gate-level runs, among others. Runs R9 and R10
laid the top out again on R8's partition and reached the global route only.
R19 routed the top on R18's partition, the signed-off one, with no routing
violation; its ECO did not finish, so it has no final layout and no sign-off
run. The items below stay open, and each stands in sign-off's pending list
with its figure; where R19's route gives a newer figure, the table gives it.

==========================  ===================================================  ==========
item                        figure                                               run
==========================  ===================================================  ==========
setup                       -185.9 ps at SS in func and -187.0 ps in capture,    R7
                            ``texture_data`` into the texture input register,
                            330 endpoints, TNS -8.23 ns
hold                        -16.0 ps at FF in func (``result_valid`` into        R7
                            partition 1), -51.1 ps at SS and -50.0 ps at FF in
                            capture and shift (core into the ring's
                            synchronizer)
slew                        10 pins over 320 ps at SS, worst 406.9 ps            R7
clock-pin slew at TT        63.0 ps on 4 of 7,501 pins, against 60 ps            R7
chain ends                  chains 12 to 15 end on ring registers, so the        R7
                            four-state and crossings checks fail
partition level             R7 carries R4's partition, whose own runs did not    R7
                            pass
layout on R8's partition    -111.3 ps at SS, then -79.5 ps (TNS -1.78 and        R9, R10
                            -1.23 ns) at the global route, on port paths, not
                            routed
``result_valid``            one pin for four partitions, 111.9 ps short at SS    R13, R19
                            into partitions 0 and 3 at the global route (R13);
                            on the split gate's partition, routed, +244.9 ps
                            into partition 1 at SS and -37.1 ps of hold at FF
                            (R19, before its ECO)
shift budgets in sign-off   the port-budget check counts ``scan_clk1`` to        R7
                            ``scan_clk3`` from their source
flat timing                 setup -166.05 ps at SS, hold -43.50 ps at FF in      R19
                            func, -67.49 ps at SS in capture and shift, on
                            R19's route before its ECO
shift clock arrivals        no miss on R19's route before its ECO (phase 0       R19
                            over 87.6 ps at SS); R4 with R7: 15 misses
hold buffers                7.69% of the whole design's cell area on R19's       R19
                            route before its ECO (the top alone 9.42%); R4
                            with R7: 11.97%, against under 10%
hand-off models             optimistic by 45 to 66 ps at the ports               R7
whole sign-off record       no whole run of the top recorded                     none
==========================  ===================================================  ==========

The port paths of R9 and R10 need about 60 ps of hold delay at FF, because
their reference clock and capture clock are derated apart with no common-path
credit. ``result_valid`` had 50 ps between the top's 450 ps input budget and the
partition's 500 ps for up to 300 um of wire along the south margin. The block's
450 ps stays; the partition's budget was derived again from the top's global
route of R13 and is 720 ps, which the partition meets with its result register's
clock gate split into clones beside their registers (R14). On R19's route, on
that partition, ``result_valid`` has +244.9 ps of setup into partition 1 at SS.
Flat timing stands in for sign-off's reading
of the shift budgets. In shift the ports of partitions 1 to 3 have at least
+976.4 ps of setup at SS and +50.3 ps of hold at FF (R4 with R7).
