Moosebird-VRF specification
===========================

Moosebird-VRF is the vector register file of one GPU SIMD. It holds 16 thread
groups of 32 registers, and each register is 32 lanes of 32 bits, so the block
stores 64 KB. Every core cycle at 1.0 GHz it can issue one three-source
instruction, which is 3,072 operand bits per cycle to the ALU, and it writes
back ALU results and texture returns. The chip carries 240 copies, one per SIMD.

The block is a top level (``vrf_top``) with four identical hardened partitions
(``vrf_quadrant``), one per 8-lane quadrant. Partition q holds lanes 8q to 8q+7
of every register in eight SRAMs. The top holds the sequencer, the texture return
buffer in four more SRAMs, the control ring, the clock muxes and the command
registers. All 36 SRAMs are the kit's fakeram7_64x256 (64 rows of 256 bits). The
ports and everything seen at them are in the Moosebird-VRF interface document.

Sizes
-----

=============================  ================  =========================================
item                           value             derivation
=============================  ================  =========================================
register storage               64 KB             16 groups x 32 registers x 1,024 bits
SRAMs in the register file     32                64 KB over 2 KB per fakeram7_64x256
bank                           2 SRAMs deep      4 groups x 32 registers = 128 rows
partition                      8 SRAMs           4 banks x 2, each 256 bits = 8 lanes
texture buffer                 64 entries        four SRAMs, SRAM q holds quadrant q
operand bandwidth              3,072 bits/cycle  3 sources x 1,024 bits
cells at synthesis             18,009 + 32,108   per partition (run R8) and the top's own
                                                 (run S6), planned 21,000 + 16,000
=============================  ================  =========================================

Thread group g lives in bank ``g mod 4``, at row ``(g div 4) x 32 + register``.
Row bit 6 selects the upper SRAM of the bank, so groups 8 to 15 sit in the upper
SRAM.

Cell counts
~~~~~~~~~~~

The plan gave a partition 21,000 cells and the top 16,000 of its own. The
measured counts differ in both directions, and the counts locked for sign-off
are still twice the plan (42,000 and 32,000).

==================  =======  =====================================  ============================
level               planned  at synthesis                           routed
==================  =======  =====================================  ============================
``vrf_quadrant``    21,000   18,017 (run S2), 18,009 in sign-off's  23,569 (run R8 with ECO E9)
                             count of run R8
``vrf_top``, own    16,000   32,108 (run S6)                        50,039 (run R7)
==================  =======  =====================================  ============================

The partition stays under its plan at every collector size. Three entries, the
most that the design accepts, come nearest it (section Partition), and the
records do not break the shortfall down by module.

The top has about twice its planned count, for two reasons. Most of its cells
are the texture buffer's per-entry state. Each of the 64 entries keeps its mask,
thread group, register, ``ops_ahead`` and link in flops (about 3,600 flops in
all), with two 64-entry compares, the read-out of the drained entry and the row
compares for drain eligibility around them. A per-module synthesis put 19,880
cells in ``vrf_texture_buffer`` (the RTL timing record of the runs folder), and
none of that logic is duplicated, so the gap is one of architecture. The second
reason is the texture input register's enable. Its clock gate could not take an
enable from ``texture_valid`` in time across the strip (run T1), so the register
now loads through an enable taken from registers, which costs a 2:1 select on
each of its 1,100 flops. The synthesis of the frozen RTL with that enable counted
32,204 cells (run S5), and mapping the register arrays to flops gave 32,108
(run S6). A clock gate enabled from the same registers and copied for every
200 um of the strip would give the selects back, but it is not in the RTL.
Sign-off's size check, which leaves buffers and ties out of its count, passes on
the top of run R7.

The routed counts add the clock trees, port buffers, repair buffers and hold
buffers (5.70% of the partition's cell area in run R8 with ECO E9, 9.88% of the
top's in run R7).

Rotation and the pipeline
-------------------------

Each bank steps through read A, read B, read C and write, and each bank is one
cycle behind the one before it. Bank b reads slot A at every clock edge *a* with
``a mod 4 = b``, slot B at *a + 1*, slot C at *a + 2* and writes at *a + 3*. In
every cycle three banks read three different slots and the fourth writes. An op
of thread group g can only use its own bank, so the sequencer issues into bank
``(a mod 4)`` when it decides for slot A at edge *a*.

The table follows one op from acceptance to its write. Edges are counted from
the op's slot A read at edge *a*. The op is accepted in cycle *a - 4* at the
earliest.

=========  ==========================================================================
edge       event
=========  ==========================================================================
a - 3      op input register loads (accepted in the cycle before)
a - 2      issue register loads (the decision was made in cycle a - 3)
a - 1      quadrant command register loads the row and read enable for slot A
a          SRAM reads slot A
a + 1      bank read register takes slot A; SRAM reads slot B
a + 2      A collector loads; bank read register takes B; SRAM reads slot C
a + 3      B collector loads; bank read register takes C
a + 4      operand output register loads A, B and C together (operand_valid)
a + 4 + L  ALU result register loads (L is ALU_LATENCY)
a + 15     SRAM writes the result, after 10 - L alignment stages
=========  ==========================================================================

The latency from acceptance to operands is 8 cycles when the op arrives just in
time for its bank's slot, and 11 when it has just missed it, against the bound
of 12. Slot C goes from its bank read register through the 4:1 bank select
straight into the output register, so it needs no collector entry.

ALU latency
~~~~~~~~~~~

``ALU_LATENCY`` (L) may be 7 to 10, with 8 planned. The result register loads at
*a + 4 + L* and the bank writes at an edge with ``edge mod 4 = b``. The write is
placed at *a + 15*, which needs ``N = (2 - L) mod 4`` alignment stages of 256 bits
in each partition, taken as the non-negative remainder: 3, 2, 1 and 0 stages for
L = 7, 8, 9 and 10. Each stage carries the result one edge, so the data reaches
the bank's write edge exactly. The write edge is then the same for every
supported latency, and the sequencer does not depend on L. Above 10 the write
would move a rotation later and dependent ops of one group, 16 cycles apart,
would stall.

Write slots
~~~~~~~~~~~

The write slot of bank b at edge *a + 15* belongs to the op issued at *a*, three
rotations earlier. If no op was issued at *a*, the slot is free, and a texture
return of that bank can take it. An op with an all-zero mask keeps its slot and
writes nothing. A quadrant whose mask slice is all zeros skips the write.

Partial-mask merge
~~~~~~~~~~~~~~~~~~

The SRAMs have no write mask. A write whose 8-lane slice in a quadrant is partial
must merge the old row. For a write at *w* the old row is read in slot B of the
write's own rotation (*w - 2*), reaches the bank read register at *w - 1* and is
merged lane by lane into the write data. Slot B is free when the op issued into
that rotation has at most one source, or when no op issues there.

* If the candidate for that rotation has at most one source, it issues and the
  merge read takes slot B.
* Otherwise the candidate can't issue in that slot. For an ALU write this is
  mandatory. For a texture return below the threshold the return waits instead,
  so a return never displaces a ready op there.

Only quadrants with a partial slice read. A slice that is all ones is written
without the old row.

Sequencer
---------

Op path
~~~~~~~

An accepted op enters the op input register. One cycle later it moves into its
bank's queue (4 entries per bank), or it is discarded if its thread group is
disabled, which counts in ``dropped_ops``. The head of a queue, or the op input
register when the queue is empty, is the candidate for the bank's next slot A.

``op_ready`` is a register. It is high when every bank queue can take the op now
in the op input register and one more, so an op of any bank can be accepted.

Issue rules
~~~~~~~~~~~

In cycle *a - 3* the sequencer decides whether the candidate of bank
``(a mod 4)`` issues for slot A at *a*. It issues when all of the following hold.

1. No ALU write to its sources or destination is pending with an edge at or
   after *a*. Those are the ops issued into the same bank at *a - 4*, *a - 8* and
   *a - 12*, which write at *a + 11*, *a + 7* and *a + 3*. An op issued at
   *a - 16* writes at *a - 1*, before the read, so a dependent op of the same
   group four rotations later never waits.
2. No texture return held (in the input register or in the buffer) that was
   accepted before it writes one of its registers.
3. An A collector entry is free at *a + 2*. With two or more entries this always
   holds. With one entry an op blocks the next cycle's slot.
4. If the write slot of this rotation needs a merge read, the op has at most
   one source (see Partial-mask merge).
5. The bank has not been told to leave the slot empty for the threshold or for
   collector fairness (below).

Only the sources that the op reads are compared. An op that issues is recorded
in its bank's history of the last three issued ops (group, destination, mask),
which gives rule 1 and the owner of the write slot three rotations later.

Scoreboard
~~~~~~~~~~

The scoreboard is the three-entry history of each bank plus a compare of the
candidate against every held return. It counts several outstanding writes to one
register, because every pending ALU write and every held return is compared on
its own. A return that is waiting in the input register counts from its
acceptance.

Ordering against returns uses one small count per return, ``ops_ahead``: the
number of its bank's ops that were accepted before it and have not issued (the
queue and the op input register at its acceptance). The count falls by one at
every issue into that bank. For the candidate at the head of a queue, a held
return is earlier than the candidate exactly when its ``ops_ahead`` is zero. An op
and a return accepted in the same cycle count as the return first, since the op
is not yet in the input register.

Texture return buffer
~~~~~~~~~~~~~~~~~~~~~

An accepted return enters a one-entry input register and is written into the
next free entry of the four texture SRAMs one cycle later (entry n is row n of
every texture SRAM). Mask, thread group, register, ``ops_ahead`` and a link to the
next return of the same register are kept in flops. A drain read and an arrival
write can't share the single-port SRAMs, so an arrival waits in the input
register while a drain reads, and ``texture_ready`` falls. The drains of the
next cycles are known three cycles ahead, so ``texture_ready`` is registered.

A return is eligible to drain into a free write slot at *w* when

* it is the oldest held return of its register,
* its ``ops_ahead`` is zero, so every op accepted before it has issued,
* no ALU write to its register is pending with an edge after *w* (the ops issued
  one and two rotations after the free slot), and
* it is already in the SRAM.

Among eligible returns of the bank, a return that the bank's candidate op waits
for drains first. Otherwise the lowest-numbered eligible entry drains.

A return that the candidate waits for can still be in the input register, and
while drains read in every cycle it would stay there and never become eligible.
When none of the returns that the candidate waits for is eligible, one of them
is in the input register, and the drains already chosen read the SRAMs in this
cycle and the next two, the bank drains nothing in this decision. The return is
then written three cycles later and can drain in the bank's next rotation, at
the cost of one free write slot. The
decision for the write at *w* is made in cycle *w - 6*, together with the issue
decision of the same rotation. The texture SRAMs read the entry at *w - 2*, each
partition's texture register takes the data at *w - 1*, and the bank writes at
*w*.

Threshold
~~~~~~~~~

When the number of held returns is at least the threshold, a bank with an
eligible return leaves its issue slot empty, which frees the write slot three
rotations later for a return. A bank gives up at most two consecutive slots for
returns (threshold or merge reads of returns) while it has a ready op; the next
slot then issues that op. This bounds the slots a bank can lose, and below the
threshold no return can lock a bank's ops out (a partial-mask return never
displaces a ready op there).

Texture consumers
~~~~~~~~~~~~~~~~~

When the candidate of bank b waits for a held return, its empty slot at *a* frees
the write slot at *a + 15*, and that return takes it unless an earlier free slot
took it already. A return still in the input register is written into the SRAMs
by *a + 4* at the latest (section Texture return buffer), before the decision
for that write at *a + 9*. The candidate can issue at *a + 16*, the first slot A after the
write. A consumed return therefore costs its bank at most 4 issue slots at full
load (``issue_slots_lost_per_return``), and the other banks lose nothing.

Collector fairness
~~~~~~~~~~~~~~~~~~

With one collector entry an op at *a* blocks slot *a + 1*. If two banks kept their
queues full, a bank between them could be starved. Each bank therefore counts the
refusals of its candidate for collector space, that is the slots in which rule 3
alone of rules 1 to 4 holds the candidate back (an op with an all-zero mask is no
pending write for rule 1), and the count clears when the bank issues. From the third refusal on, every refusal leaves the slot just
before the bank's next slot empty, so that no op blocks its next slot.

Fairness could act on the first refusal, but four busy banks would then move
between the even slots (banks 0 and 2) and the odd slots (banks 1 and 3) after
every two ops. Each move costs a slot, which gives 2 ops in 5 cycles. With three
refusals they move after about six ops, which gives 6 ops in 13 cycles (46%).
One op every two cycles can't be reached, because issue in every other slot
serves one pair of banks, and the queues of the other pair fill and close the op
port within a few rotations. Waiting for more refusals raises the rate to at
most 48%, where the 4-entry queues set the length of the runs, and adds a
rotation to a bank's wait for each refusal.

Below the threshold the candidate issues in the slot after its third refusal. A
bank with a ready candidate then leaves at most four of its slots in a row empty:
the slot right after its own issue, which the next bank's fairness can take, and
three refusals. It issues in the fifth, 20 cycles after its previous op.

Past the threshold the slot that fairness kept free can go to a return instead.
With one entry the two slots that a bank gives up for returns count from its
last issue, and neither count clears before the bank issues. Once three
refusals are counted a refusal is never followed by another, and the next bank's
fairness can only take the slot right after the bank's own issue. A bank with a
ready candidate therefore leaves at most eight slots in a row empty and issues
in the ninth, 36 cycles after its previous op. The worst case runs as follows.

======  ===============================================
slot    bank b
======  ===============================================
S       issues an op, with another ready behind it
S + 4   left empty for the fairness of bank b + 1
S + 8   refused, bank b - 1 issued at S + 7
S + 12  refused, bank b - 1 issued at S + 11
S + 16  refused, bank b - 1 issued at S + 15
S + 20  given to a return
S + 24  refused, bank b - 1 issued at S + 23
S + 28  given to a return
S + 32  refused, bank b - 1 issued at S + 31
S + 36  issues
======  ===============================================

Commands to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps one command register set per quadrant in the top strip above it.
Each ``command_*`` value is loaded at the edge before the one at which it acts.
For an op issued at *a* the commands are the slot A, B and C reads at *a*, *a + 1*
and *a + 2* (as far as the op has sources), the A and B collector loads at
*a + 2* and *a + 3*, the operand register load at *a + 4*, and the write at
*a + 15* with the quadrant's 8-bit mask slice. Merge reads and texture loads are
added as described above. ``operand_valid``, ``operand_group`` and
``operand_destination`` are top registers loaded at *a + 4*.

Partition
---------

Each bank has a read register that takes the SRAM output after the 2:1 SRAM
select one edge after a read, and holds it until the bank's next read. The A and B
collectors each hold ``COLLECTOR_ENTRIES`` entries of 256 bits behind a 4:1 bank
select. Two entries are enough for one op per cycle. With one, an op blocks the
next cycle's slot, and with the fairness rule four busy banks settle at 6 ops in
13 cycles (46%), short of the one op every two cycles that the requirements give
for one entry (section Collector fairness). C uses its 4:1 bank select only, because its data goes straight from
the read register into the output register.

``COLLECTOR_ENTRIES`` is 3. The accepted range is 1 to 3, and the value was
chosen from the first synthesis so that the partition comes nearest its planned
21,000 cells (14,083, 15,283 and 18,017 cells at 1, 2 and 3 entries, in the
synthesis record of the runs folder). The third entry is not needed for the
issue rate.

The write path is the result register (loaded when ``result_valid`` is high),
``10 - ALU_LATENCY`` alignment stages, and per bank a lane merge between the new
data and the bank read register, with new data from the last alignment stage or
the texture register.

``vrf_sram`` gates the SRAM clock with its chip enable, so an SRAM that is not
accessed draws only leakage, and holds chip enable low while ``scan_enable`` is
high. Wide registers are loaded through ``vrf_clock_gate`` (an integrated clock
gate whose test enable is ``scan_enable``).

Control ring
------------

The ring domain holds a 103-bit chain, the threshold and enable registers, and
the ring side of a four-phase handshake that runs continuously. The ring's
request is the inverse of its synchronized acknowledge, and the core's
acknowledge follows its synchronized request, so the two levels chase each
other round the loop. Data moves at both edges of the request.

* Whenever the synchronized acknowledge equals the request, the ring loads the
  transfer register from its threshold and enable registers, copies the core's
  snapshot, and flips the request. The first such exchange after a ring reset
  answers a request made before the reset (or, after power-up, never made), so
  its snapshot is not copied, and captures read zero counters until the next
  exchange.
* Whenever the synchronized request differs from the acknowledge, the core
  copies the transfer register into its own copy, takes a snapshot of the five
  counters into a held register, sets ``configured`` and flips the acknowledge.

One round takes six ring cycles, so a new threshold or enable reaches the core
within 3.3 ring cycles of the update and a capture is at most 5.8 ring cycles
old (measured in the ring unit's own simulation).

Because every edge carries the ring's current values, the core's copy equals the
ring's registers within half a round of any update and of either reset, so no
forced transfer needs special logic. The core snapshot register is loaded only
inside the handshake, and the core's request synchronizer and acknowledge have no
reset, so a reset of either domain can't change a value while the other side
samples it. On the ring side the request and the transfer register are reset
together, at a ring edge that comes at least a ring cycle after the last flip of
the request, when the core's copy has landed. Resetting the request can flip it,
and the core then copies the reset values. Both synchronizers are ``vrf_synchronizer`` instances, two flops that the
flow keeps whole, side by side and with nothing else on the first stage's output.

The resets assert asynchronously, but a register that takes its reset at a clock
edge may see an assertion close to that edge one edge later than its neighbour.
Registers that a register without reset copies therefore take a reset that
asserts on a clock edge, from a ``vrf_synchronizer`` of the reset pin: the ring's
chain, threshold, enable and handshake registers (copied into the transfer
register) and the five counters (copied into the snapshot). ``ring_out`` is
masked by the ring's asynchronously asserted reset, so it falls with
``ring_rst_n``. After a core reset the op and texture ports stay closed until the first
copy has landed, which takes under 3 ring cycles. A ring reset must last at
least 4 ring cycles, which is much longer than the core's three-cycle
synchronizer, so the core never sees a half-reset ring.

Clocks and test
---------------

=========================  ======================================================
clock                      use
=========================  ======================================================
``clk``                    core, 1.0 GHz, setup uncertainty 30 ps, hold 8 ps
``ring_clk``               ring registers in func, 100 MHz, asynchronous
``scan_clk0`` to 3         shift, 250 MHz, rising at 0, 1, 2 and 3 ns
=========================  ======================================================

Each partition's clock comes from its own ``vrf_clock_mux`` at the leaf of the
top's tree, which selects ``scan_clk`` q when ``test_mode`` and
``scan_clock_select`` are both 1 and ``clk`` otherwise. The top's registers use
``scan_clk0`` in shift. The ring registers take ``ring_clk`` when ``test_mode`` is
0 and the top's clock otherwise, so capture runs every register on the core
clock. In capture and shift the paths from core registers into the ring's
registers (the snapshot copy, the acknowledge synchronizer and scan hops) are
then same-clock paths with a hold check, which the func repairs never see. The
ECO repairs their hold in both test modes after its last change to the clocks,
and its pass test reads capture and shift as well as func. Resets pass through ``vrf_reset_sync`` (asynchronous assertion, two-stage
synchronous release, bypassed in ``test_mode`` so the tester controls reset), and
the edge-asserted resets of the ring's registers and the counters through a
``vrf_synchronizer``, also bypassed in ``test_mode``.

Scan is full scan with the kit's SDFH flops, which have only QN, so chains
invert. Chain j starts in partition ``j div 4`` (its chain ``j mod 4``) and ends in
a segment of top registers. The crossing from phase k to phase 0 is captured at
the next phase-0 edge, 4 - k ns later, so it needs no lockup latch. A chain never
runs from the top into a partition. The flops of every synchronizer stay out of
the chains.

Partition clock tree
--------------------

The partition's clock pin is at the middle of its north edge, where the top's
leaf clock mux stands above it. Behind it the tree builder gives
each clock gate's registers a tree of their own (16 gates of 256 registers: the
collector entries, operand, bank read, write-path and texture registers), the
ungated registers another, and each SRAM hangs on a gate of its own. A gate
whose enable comes from an input pin (the operand and texture registers'
command loads and ``result_valid``) is cloned before the tree is built, one
SLVT ICGx4 for each group of 16 of its registers along the south band, placed
among them and driving them with no buffer between, so that the gate is clocked
a gate's delay ahead of its registers rather than a whole tree ahead; any delay
that its registers need goes ahead of the gate. In run E10 the result
register's single gate was clocked at 257.5 ps at SS against 445 to 492 ps at
its registers, so ``result_valid`` had to settle 120.7 ps before the
partition's clock pin (section Partition budgets). Groups of
registers over 40 um from their leaf buffer get a local buffer. Every register
branch, the local buffers included, is then balanced at SS to the latest
register (the last 0.5% aside) by delay stages ahead of the early branches, and
each SRAM clock pin gets delay stages up to the registers' mean, on the
placement estimate in the tree stage and again on the global route's estimate.

The targets come from the shift phases (section Clocks and test): within 100 ps
across a phase, and offsets of 1.0 ns plus or minus 100 ps between phases at the
flops. Partitions q and q+1 are copies, so their insertion delays cancel in the
offset: with each one's registers spread over S and their clock pins d apart,
the offsets run from 1,000 + d - S to 1,000 + d + S, so S plus the size of d must
stay under 100 ps. Phase 0 holds the top's registers too, which the top's tree builds to
partition 0's insertion delay; run R7 left them 47.5 ps apart at SS, and the
gap moved by only 8.2 ps from SS to FF on about 850 ps of insertion. So:

- the partition's registers spread over at most 60 ps at SS, TT and FF, which
  leaves 40 ps for the trunk and for the top against the partition;
- their mean insertion delay is at most 600 ps at every corner (SS binds), so
  that the top against the partition moves by under 10 ps between corners at
  the rate that run R7 showed;
- the port registers are then within 30 ps of the mean, where sign-off allows 50.

The project's clock-tree report measures both on the routed partition at SS, TT
and FF and fails on a miss.

Partition budgets
-----------------

The partition's ports face the top, so their budgets come from the top's
registers and wires. Each is the delay outside the partition, in ps.

======================  ========  ========  ===================================================
ports                   func      shift     derivation
======================  ========  ========  ===================================================
``command_*`` in        350       3,350     the top's command register, 66 clock to output,
                                            two BUFx4 stages and 40 of wire over 200 um, with
                                            derates about 240; shift adds the 3 ns from phase 0
                                            to phase 3
``texture_write_data``  300       3,300     texture SRAM clock to output 218 plus 10%, and 25
                                            for 100 um of wire
``result_data`` in      500       2,050     the block's 450 plus the top's port buffer
``result_valid`` in     720       2,050     the block's 450, the top's port buffer and
                                            about 300 um of buffered wire to the farthest
                                            partition, and the derates of two clocks with no
                                            common-path credit (below)
``operand_*`` out       450       2,050     the block's 400 plus the top's port buffer
``scan_in`` in          500       2,200     the tester's 1,600 plus up to 700 um of buffered
                                            wire to partition 3
``scan_out`` out        500       3,500     the top's phase-0 register takes partition 3's data
                                            1 ns after its edge
======================  ========  ========  ===================================================

With these, the partition keeps 620 ps of the cycle for the command fan-out to
the SRAM pins, which is its tightest path.

The earliest arrival is 0 ps on every input except ``texture_write_data``,
which gets 100 ps in every mode, and ``result_valid``, which gets 50 ps in
every mode. ``result_valid`` is one pin of the top for all four partitions. On
the top's global route of run R11, its port buffer and buffered wire reached
the nearest partition's pin 79.0 ps after the top's registers' mean at FF with
early derates, and the farthest 157.1 ps after it. At 0 ps the partition's hold
repair had put an HB4 of 185 ps at SS behind the pin, and the top, which has
50 ps between its 450 ps budget and the partition's 500 ps for that wire,
missed setup into partitions 3 and 0 by 132.6 ps. The 50 ps keeps 29 ps of the
79 ps for the top's registers standing ahead of the partitions'. In shift the
pin comes from the top's phase 0, so partition 0 sees the same figure and
partitions 1 to 3 see the data a whole phase or more after the edge that their
hold check counts from. The top's hold check at the partitions' pins and flat
hold at FF are the checks of this figure. Its latest arrival comes from the
same wire: on the top's global route of run R13 the pin reached partitions 0
and 3 709 ps after the partition's registers' mean in the partition's own
terms, of which 190.9 ps at SS is the top's port buffer and wire after the
block's 450 ps, and about 70 ps the late derate of the top's reference clock
against the early derate of the partition's clock pin, since the top's check
gives the two no common-path credit. The budget is 720 ps, 11 ps over that
route for the top's detailed route; the result register's clock gates are split
for it (section Partition clock tree), and the top's setup check at the
partitions' pins and flat setup at SS are its checks. Measured on the routed top of run R7 (the
project's boundary-arrival report, flat, FF), the commands reached the
partitions' pins up to 71.0 ps before the partitions' mean, because the top's
registers ran 47.5 to 55.7 ps ahead of the partitions' registers although the
tree stage had balanced them on its estimates; ``result_valid`` came 9.5 ps
after it. The 0 ps minimum of the commands therefore holds only once the top's
registers meet the partitions' on the routed top, which the top's ECO now
measures and mends with delay stages ahead of the core tree; until a routed top
shows it, flat hold at FF is the check of this budget and it is listed open. Its data cannot change before the texture
SRAM's clock to output (218 ps less 10%, 196 ps), and that SRAM's clock reaches
it up to about 50 ps ahead of the top's mean, which leaves 46 ps of margin. In
shift the texture SRAMs run on phase 0, the phase of partition 0, so the same
figure holds there; partitions 1 to 3 see the data a whole phase or more later.
The top's own hold check on that path and the flat timing of both levels are
the checks of this figure.

In shift, the top's scan inputs and its slices of ``result_data`` and the
operand buses meet only partition q's registers, on phase q. The top has no
register of its own on ``scan_clk1`` to ``scan_clk3``, so their budgets count from
the mean arrival at the partition's registers: the arrival at the partition's
clock pin plus the mean latency that the partition's own run measures behind
it (362.8 ps at SS in run R4). Counted from the clock's source instead, the
data would change about 0.8 ns before those registers clock, and every bit
would need that much hold delay. Partition 0's slice counts from the top's
phase-0 registers, which the tree balances to partition 0's.

Floorplan
---------

The outline is about 805 by 230 um (3.5:1) with the ALU on the south side. The
partitions stand in a row along the south edge with channels of 11.664 um, and the
top's strip of about 70 um lies to the north with texture SRAM q above quadrant q,
the sequencer at the centre and the ring, clock and scan logic at the west end.
Inside a partition the banks stand as columns of two SRAMs, banks 0 and 1 facing
each other across a channel of about 26 um (bank 0 mirrored), banks 2 and 3
likewise. The collectors, output and result registers fill a band of about 48 um
along the south edge, with each lane above its pins. Partitions route on M1 to
M6, the top on M1 to M7, and M8 and M9 carry power from bumps at 50 um pitch.

Partition utilization is counted when placement starts: the frozen netlist's
cells, each flop at the area of its scan twin, the taps and the eight SRAMs
(12,449 um2) over the core. The floorplan stage sizes the core from that count
to give 53%, and the outline is fixed at RTL freeze: core 187.92 x 154.17 um,
die 190.08 x 156.33 um (52.9% as the stage counts it). The tree, repair and hold
buffers come later, so the routed utilization is higher (56.0% in run R4); it is
a figure to report, not a reason to widen the partition. The top's outline
follows from four partitions in a row with channels of 11.664 um, the texture
SRAMs and the strip above: die 797.90 x 230.09 um (3.47:1). The channel is 27
steps of the 0.432 um grid on which the partitions' origins stand, so that their
pins fall on the top's M4 to M6 tracks, and the widest such channel under the
12 um limit. The 4 um margin below the
partitions holds the port buffers of the south pins and no register: the top's
registers sit in the channels or the strip, where the clock tree reaches them.
Each texture input register (``texture_mask`` and ``texture_data``) stands with its
enable gate in the strip's lowest rows, straight above its pin, so that its port
path is the climb over the partition and no more; the wire onward to the mask
entries or the texture SRAM has the whole cycle.
In run C8 the placer put 20 texture mask input registers in the margin, 170 um
below the tree, and they came up to 104 ps after the partitions' registers at SS.

Power
-----

The IR-drop limit of 3% at 1.25 times the workload power is shared as 2.0% for
the top and 1.0% for the partition, so the limits at the simulated power are
1.6% and 0.8%. Each SRAM counts 4 mW when accessed and 0.3 mW when held. The
kit's view charges 2.82 mW of clock power at 1 GHz and 0.13 mW of leakage, so
sign-off adds 1.05 mW per SRAM in the functional workload and 0.17 mW in shift.
With the SRAM clock gated, a held SRAM then counts 1.18 mW in the functional run
instead of 0.3 mW, which overstates its power.
