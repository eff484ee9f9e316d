Moosebird-VRF test plan
=======================

The block is verified at the ports of ``vrf_top`` by one self-checking
testbench, ``tb/vrf_tb.sv``, against a reference model in Python,
``model/vrf_model.py``. Both were written from the Moosebird-VRF interface
alone, without the RTL. The four partitions are tested where they stand, as
``dut.u_quadrant0`` to ``dut.u_quadrant3``, so every operand and every written
row passes through all of them.

The testbench
-------------

Each run plays a program from ``tests/cases/``: a stream of ops for the op port,
a stream of texture returns for the texture port, and a list of control steps
(ring accesses, resets, checks). The bench offers both streams as fast as the
block takes them, answers every operand transfer with its ALU model, and checks
every operand against the operands that the model expects. Inputs are driven
and outputs sampled at the falling edge of each clock. Since ``op_ready`` and
``texture_ready`` are registered, the bench knows at that moment which
transfers the next rising edge will take.

Ops and returns meet only where the program says so. An op that touches a
register of its thread group that a return also writes carries the number of
returns that must be accepted before it is offered, and such a return carries
the number of ops. The bench holds one stream back until the other has got far
enough, and leaves everything else free, so the ports run at full rate. A return
and an op accepted in the same cycle count as the return first, as the
interface says, so an op may be offered in the cycle of the return it reads. We
use this on purpose in the hazard run, and an op flagged as strict waits one
more cycle.

Operands are matched to ops per bank (thread group mod 4), because ops of one
bank leave in acceptance order and banks may pass each other. The operands of
every source that the op reads are compared lane by lane. Lanes that the model
holds as undefined (registers not written since a core reset) are not compared.
The bench also checks ``operand_group`` and ``operand_destination``, that every
accepted op of an enabled group leaves exactly once, and that the operands of
each bank always leave in the same cycle of four.

Source fields beyond ``op_source_count`` carry random registers, since the
block must not read them. An op that names a register only there must neither
wait for it nor see its data.

The ALU model returns ``result_valid`` and ``result_data`` exactly
``vrf_pkg::ALU_LATENCY - 1`` cycles after the cycle with ``operand_valid``. For
lane *l* it computes, from the operands it received, with unread sources taken
as zero:

``((A ^ rotate_left(B, 5)) + C + (l + 32 d + 1024 g + 1) x 0x9E3779B1) mod 2^32``

where *d* is the destination and *g* the thread group. The last term gives an op
without sources a value of its own in every lane, so a workload of random data
toggles about half of the operand and result bits. The model computes the same
function.

Reference model and cases
-------------------------

``model/vrf_model.py`` holds the registers of 16 groups, 32 registers and 32
lanes, and the ring's threshold and enables. It runs a program event by event
in its logical order: an op of an enabled group reads its sources, writes the
ALU result into the lanes of its mask and records its operands, an op of a
disabled group is dropped, and a return writes its lanes. A core reset makes
every register undefined. The model also checks that every op and return that
share a register are ordered by the counts above, so that the outcome can't
depend on timing.

``model/generate_cases.py`` builds the programs, runs the model and writes five
files per run into ``tests/cases/``, each headed by the command that made it.
The runs use fixed seeds, so the files only change with the generator.

=====================  ==========================================================
file                   contents, one record per line in hex
=====================  ==========================================================
``NAME.ops.hex``       op: flags, offer delay, returns before it, index of its
                       expected rows, rotation position, group, source count,
                       sources, destination, mask, lanes checked per slot
``NAME.expect.hex``    expected operand rows, 1,024 bits, one per source read
``NAME.returns.hex``   return: offer delay, ops before it, group, register, mask
``NAME.texture.hex``   return data, 1,024 bits
``NAME.steps.hex``     step: action, ops and returns accepted before it, three
                       arguments
=====================  ==========================================================

The bit positions are in ``write_program`` of the generator and the field
functions of the bench. The last step is always the end, and its counts give
the length of both streams.

Runs
----

Each run is one entry of plusargs. ``+period_ns`` sets the ``clk`` period, the
ring clock runs at 10.05 ns, and the scan clocks at 4 ns. The ring period is
half a percent off ten core cycles, so the ring edges drift through every phase
of ``clk`` and the crossings see every alignment in each run.

=================================  ===============================================================  ==========
plusargs                           what it checks                                                   finding
=================================  ===============================================================  ==========
``+test=workload``                 1,200 three-source full-mask ops, all 16 groups in turn with     DR4, DR5,
                                   random registers (so dependent ops occur), threshold 127 and     DR10
                                   128 returns offered throughout to registers the window does
                                   not touch. Prints ``issue_rate_pct`` over the window and
                                   fails below 99.5 (see One collector entry for that build).
                                   Ends with a read-back of all 512 registers.
                                   Its activity is the functional power workload.
``+test=latency``                  64 single ops after an idle pipeline, each bank at each of       
                                   the four positions of the rotation. Every latency is at most
                                   12, one position always gives the same latency, and the four
                                   positions of a bank span four consecutive values. Prints
                                   ``operand_latency_cycles`` (the worst). Then 144 pairs of one
                                   bank on an idle pipeline, the first at each position and the
                                   second 1 to 4 cycles behind it: a second op that reads the
                                   first one's destination through slot A, B or C (also with a
                                   partial mask) or writes it leaves exactly 16 cycles after the
                                   first, and one that only reads a register the first reads,
                                   depends on a write with an empty mask, names the register in
                                   an unread source field or belongs to another group of the
                                   bank leaves exactly 4 cycles after it. A ring read must then
                                   show ``hazard_stall`` at three per dependent pair (the
                                   first writes of the run go five cycles apart, so that they
                                   leave no slot empty even with one collector entry). Then
                                   collector fairness: banks 0 and 2 are kept full of ready
                                   three-source ops, with one or two ops of bank 1 after
                                   every eight of theirs, and in a second phase of bank 3.
                                   Each op of bank 1 or 3 must leave from the first slot it
                                   can take, or with one entry at most 16 cycles after it.
                                   Then one return at a threshold of 1. Last, the worst cases
                                   of fairness below and past the threshold, in phases that the
                                   bench builds itself (see One collector entry).
``+test=merge``                    ALU writes and returns with masks whose quadrant slices are
                                   empty, full or partial, ops with 0 to 3 sources and with an
                                   empty mask, at random rates. Read-back of every register used.
``+test=hazard``                   back-to-back RAW, WAW and WAR ops of one group and of two        DR2
                                   groups of one bank. Split-mask returns T1 and T2 to one
                                   register with another return of the bank between them, held
                                   while other ops fill every issue slot, and a reader and a
                                   writer of the register either between T1 and T2 or after
                                   both. Ops accepted in the cycle of the return they read and
                                   one cycle after it, reading it through slot A, B or C, and
                                   returns right behind an op that reads or writes their
                                   register.
``+test=merge +seed=3``,           the same programs with random idle cycles on both ports, so
``+test=hazard +seed=5``           ops and returns meet at other times
``+test=buffer``                   64 returns held while ops keep every issue slot:                 DR6
                                   ``texture_ready`` must not stay low before 64 returns are
                                   held, must then stay low until the ops stop, and must rise
                                   again. Threshold 8: the burst must
                                   lose issue slots, ``texture_slots`` must move, and no bank may
                                   leave more than two slots in a row to returns while it has an
                                   op ready. Then 16 consumers of held returns at full load,
                                   prints ``issue_slots_lost_per_return`` (the worst consumer)
                                   and fails above 4. Then every buffer entry in turn: behind
                                   ops that keep bank 0 busy, one more return of bank 0 is held
                                   at each step, and a return R of another bank takes the next
                                   entry right behind an op that reads the old row. An op
                                   accepted just in time to decide from the op input register
                                   reads R. Then a return that arrives while 62 held returns
                                   drain one per cycle, with a reader right behind it, so its
                                   arrival waits behind drain reads. Then a 17th consumer, whose
                                   return takes entry 40 behind 40 held returns that nothing
                                   reads. Last, 54 returns are held, the last to one register,
                                   and all drain with the texture port idle. A second return to
                                   that register then takes entry 54 with a reader right behind
                                   it, which must leave. Then 60 returns are held behind a full
                                   op stream, and while they drain one per cycle two more
                                   returns arrive, 20 and about 35 cycles after its last op,
                                   each with a reader that heads its bank's queue one cycle
                                   later. Each reader is a consumer whose lost slots count from
                                   its first slot. Read-back of every register. Last, a sweep
                                   of a consumed return's arrival against drains that read back
                                   to back, built by the bench (see Consumed returns behind
                                   drains).
``+test=ring``                     enables: ops of disabled groups are dropped and never stall
                                   the port, ops queued when their group is disabled complete,
                                   and around an update the outcome of each group's ops changes
                                   once and within 9 ring cycles. All five counters are read:
                                   ``op_stall``, ``texture_stall`` and ``dropped_ops`` equal the
                                   bench's own counts, ``hazard_stall`` and ``texture_slots``
                                   move where the traffic makes them. Capture wins over update
                                   and shift, and update over shift. In each bank, three ops
                                   wait in the queue behind their group's write and an op of a
                                   disabled group of the bank follows them. It takes no place,
                                   so the op offered in the next cycle must be taken at once.
``+test=reset_core``               core reset of 4 cycles in mid-traffic with ops in flight and     DR7
                                   returns held, the next op and return offered through it and
                                   in the first cycle after it. Then a core reset at every ring
                                   cycle 0 to 9 after an update, each followed by a check of the
                                   core's copy by behaviour (ops of disabled groups dropped,
                                   issue slots taken or not) and traffic against the model.
``+test=reset_ring``               power-up from a random start with both resets low and the core   DR7
``+verilator+rand+reset+2``        clock stopped. The ring is reset for 10 ring cycles and read
``+verilator+seed+53``             four times, the core clock giving one edge before each of the
                                   last three releases, and every capture two ring cycles after
                                   the first acting edge must read zero counters (see Power-up
                                   reads). The core clock then runs, and ``rst_n`` is released
                                   after 70 cycles. Then a ring reset of 4 ring cycles during a
                                   ring access and core traffic, with a ring access that reads the
                                   reset values in the first ring cycle after it. Then a ring
                                   reset at every ring cycle 0 to 9 after an update. Each time the
                                   core must hold the reset values 8 ring cycles after the ring
                                   leaves reset, the interface's bound for that transfer. Then, in
                                   capture mode (``test_mode`` high, ``clk`` driving the ring),
                                   ``ring_rst_n`` falls between two ``clk`` edges with a chain of
                                   ones. ``ring_out`` must fall at once and stay low after the
                                   next edge, which clears the chain, and ones shifted in after
                                   the release must reach ``ring_out`` exactly 103 edges later, as
                                   the synchronizer is bypassed. Last, 24 ring resets asserted at
                                   offsets spread over the ring cycle (at an edge, 1 ps after it,
                                   3 ps before the next and around the falling edge among them),
                                   each with ``ring_out`` high and held 4 to 50 ring cycles, while
                                   a chain of ops of one group keeps ``op_stall`` rising. Every
                                   other reset is followed by a capture 0 to 11 ring cycles after
                                   the first acting edge, which must read the reset values and a
                                   snapshot as in Checks in every run.
``+test=reset_both``               a random start (random state, one short core reset as at         DR7
``+verilator+rand+reset+2``        power-on, then random inputs on every functional port and the
``+verilator+seed+11``             ring), both resets at their minimum length with the inputs
                                   still random, both again in mid-traffic with the core reset
                                   the longer, and a core reset at a random point of random
                                   traffic. Without the power-on reset the core synchronizer
                                   could start released, since it asserts only when ``rst_n``
                                   falls, and the sequencer's assertions then judged flops that
                                   had never been reset. That made the run depend on the seed:
                                   the gate-level runs of sign-off, which set their own seeds,
                                   failed it, and 16 of 40 seeds failed it on the RTL.
``+test=shift``                    ``test_mode``, ``scan_clock_select`` and ``scan_enable`` high,   DR1, DR3,
                                   ``clk`` stopped, 4,800 shift cycles of the four scan clocks      DR10
                                   (4.0 ns, rising at 0, 1, 2 and 3 ns), three chain lengths.
                                   Each ``scan_in`` changes at the falling edge of its chain's
                                   phase and toggles in four of every five cycles for the first
                                   3,200, then holds, so every flop toggles at 53% or more. Its
                                   activity is the shift power workload.
=================================  ===============================================================  ==========

DR8 and DR9 concern timing budgets and the floorplan, and are covered by the
timing and layout runs, not by the testbench.

Checks in every run
-------------------

* Every operand of every read source equals the model, lane by lane.
* The operands hold in every cycle without ``operand_valid``, since the operand
  output register loads only with it.
* Once the texture port has opened after a reset, ``texture_ready`` falls only
  while 63 or more returns have been accepted since the reset, or while an
  arrival may wait behind drain reads. Drains go one per cycle and need older
  held returns, so such a wait lasts at most as many cycles as returns were
  accepted, and the first return after a reset never waits.
* At every ring read with exact counts, ``hazard_stall`` plus ``texture_slots``
  equals the issue slots the bench saw left empty while the bank had an op
  accepted at least 8 cycles before. An op is taken as waiting from then
  because it can leave 8 cycles after its acceptance at the earliest. The
  check is skipped after an op that may have been dropped.
* While ``rst_n`` is low and in the first two cycles after it rises,
  ``op_ready``, ``texture_ready`` and ``operand_valid`` are low, and no transfer
  is taken.
* After ``rst_n`` rises, both ports open within 16 ring cycles, counted from
  ``ring_rst_n`` rising where that is later.
* ``ring_out`` is low 2 ps after ``ring_rst_n`` falls and after every edge of
  the ring's clock while it stays low, from time zero at power-up. That clock
  is ``ring_clk`` in functional mode and ``clk`` in capture mode, where the
  ring's registers take the reset only at the next ``clk`` edge.
* Every capture whose access shifts ``op_stall`` out is dated against the
  bench's own counts of the core cycles before it. Each of ``op_stall``,
  ``texture_stall`` and ``dropped_ops`` that the access reads must equal a
  value that the bench's count held in the 8 ring cycles before the capture
  (with 4 cycles more for the counters to follow the ports). Zeros pass
  within 8 ring cycles after the ring left reset. After random inputs the
  counts are unknown until the next core reset, and ``dropped_ops`` while an
  op that may be dropped is unresolved, and those captures are not dated.
* In runs of ``tb/run_bench.sh``, checkers that it binds into
  ``vrf_control_ring``, ``vrf_ring_core`` and ``vrf_synchronizer`` check the
  crossing itself, which the ports cannot show. The ring's ``exchange``, which
  loads the transfer register, changes only at a ring edge in functional
  mode, even when ``ring_rst_n`` falls between edges. Once the transfer
  register has been loaded, the core's copy of threshold and enable takes only
  values that the ring's registers held together, or the reset values. The
  request and the acknowledge cross through ``u_ring_core.u_request_sync`` and
  ``u_control_ring.u_acknowledge_sync``, each ``vrf_synchronizer`` shows
  ``data_in`` two edges later, the acknowledge follows the request
  synchronizer's ``data_out``, and the ring exchanges only when its request
  equals the acknowledge synchronizer's ``data_out``. Sign-off's runs of the
  bench may not look inside the design, and a netlist has no modules of those
  names, so the checkers are left out there.
* The scan protocol: ``test_mode``, ``scan_clock_select`` and ``scan_enable``
  change only while ``clk`` and the four scan clocks are stopped low, and a
  shift burst gives every phase the same whole number of edges. The bench
  asserts this against its own stimulus, since the multicycle on
  ``scan_enable`` rests on it.
* No run passes without finishing its program. A run fails when ops stop being
  accepted or stop leaving for 3,000 cycles, and after 200 us in any case.

The last printed line is ``BENCH PASS``, or a ``BENCH FAIL`` line names the
check, the op, lane or counter, and the cycle. A run stops at its first
failure, except for a miss of the issue rate (the workload's rate or a burst's
rate below the threshold). Such a miss prints its ``BENCH FAIL`` line where it
occurs and the run goes on, so that every other check still runs. If nothing
else fails, the run then ends with the first of those lines again.

One collector entry
-------------------

The bench reads the collector size as ``vrf_pkg::COLLECTOR_ENTRIES``, which the
macro ``VRF_COLLECTOR_ENTRIES`` sets (1 to 3). With two or three entries an op
never waits for collector space, and every check is as described above. With
one entry an op issued for slot A at edge *a* blocks slot *a + 1*. If banks 0
and 2 kept their queues full, every slot of bank 1 would follow an issue of
bank 0, and bank 1 would starve. The fairness rule of the specification
prevents this. Each bank counts the slots in which only collector space holds
its candidate back, and from the third such refusal until the bank issues,
every refusal leaves the slot just before the bank's next slot empty, so that
no op blocks that next slot. The requirement then asks for one op every two
cycles, and the checks that assume the full rate change.

=========================================  ===============================  ===============================
check                                      2 or 3 entries                   1 entry
=========================================  ===============================  ===============================
workload issue rate                        ``issue_rate_pct`` at least      ``issue_rate_one_entry_pct``
                                           99.5                             at least 50
operand latency on an idle pipeline        at most 12                       at most 12
ops of banks 1 and 3 in the fairness       leave from the first slot they   leave at most 16 cycles after
phases of the latency run                  can take                         that slot
op under test of the fairness phase        leaves from its first slot       leaves exactly 16 cycles after
below the threshold of the latency run                                      its first slot
ops in the threshold fairness phase of     leave at most 8 cycles after     leave at most 32 cycles after
the latency run                            their first slot, the op under   their first slot, the op under
                                           test exactly 8                   test exactly 32
slots lost per consumed return             ``issue_slots_lost_per_return``  ``issue_slots_lost_one_entry``
                                           at most 4                        at most 4
empty slots in a row while a burst op      at most 2                        at most 8
could issue
burst below the threshold                  no empty slot                    at least 50% of its cycles
                                                                            carry operands, and at most 4
                                                                            empty slots in a row while an
                                                                            op could issue
buffer run, 64 returns held                ``texture_ready`` low from 64    the buffer need not fill, and
                                           held until the ops stop          ``texture_ready`` is low at
                                                                            most twice as many cycles as
                                                                            carry no operands
``texture_slots`` past the threshold       must move                        not checked
=========================================  ===============================  ===============================

The first slot an op can take is the first of its bank's rotation that is at
least 8 cycles after its acceptance and 4 cycles after its bank's previous
operands. Below the threshold a bank with a ready op leaves at most four of its
slots in a row empty at one entry (specification, section Collector fairness).
It can lose the slot right after its own issue to the next bank's fairness and
then be refused three times for collector space, after which fairness keeps its
next slot free. The op then leaves 20 cycles after the bank's previous operands,
which is 16 cycles after its first slot. That makes the bound of the fairness
phases, and the bursts below the threshold are held to the same four slots.
The program's phases reach 12 of those 16 cycles, so the latency run also
builds this worst case (see below).
Without the rule the ops of bank 1 would wait until its queue filled, the op
port stalled and bank 0 ran dry, which takes at least four rotations. With one
entry the first slot of every op of bank 1 or 3 follows an issue of bank 0 or 2,
so most of them are refused there, and the log line of the run counts those
that left after their first slot. A consumer of a held return is held to 4 lost
slots at every size. At least half of the write slots are free with one entry,
so returns drain without taking issue slots and the buffer need not fill.

Past the threshold a return can take the slot that fairness kept free. The two
slots that a bank gives up for returns count from its last issue, so a bank
with a ready op can leave eight slots in a row empty and issue 36 cycles after
its previous op, 32 cycles after its first slot. The bursts of the buffer and
reset runs leave fewer in a row, so the latency run ends with a phase that
builds this worst case. The bench makes these records itself, since only
timing is checked: the ops read registers 0 to 2 and write nothing, and the
returns write registers that nothing reads later.

The phase runs at a threshold of 1 and follows the table of the specification
with bank 1 as the bank under test. On an idle pipeline three ops of bank 1
issue at S - 8, S - 4 and S, and an op of bank 2 accepted right after the first
is refused behind each of them, so its fairness takes S + 4 from bank 1. Forty
returns of bank 1 follow the third op and count it ahead of them, so none can
drain or take a slot before S. The op under test is accepted with the sixth
return, so those six can take its slots, and the later returns wait for it.
Five ops of bank 0 leave at S + 7, S + 11, S + 15, S + 23 and S + 31. The op
under test is refused in the slot after each of them, gives S + 20 and S + 28
to returns and leaves at S + 36. The
phase is played again with bank 3 under test. With two or three entries the op
under test gives two slots to returns and leaves at S + 12, 8 cycles after its
first slot. In both turns the op under test must leave exactly at the bound,
since otherwise the phase has not built the case and tests nothing.

The worst case below the threshold comes first, at the program's threshold
with no return held. It uses the same ops without the returns, and the op
under test is again accepted 9 cycles after the first op of its bank. With
bank 1 under test, bank 2's fairness takes S + 4, the op under test is refused
at S + 8, S + 12 and S + 16 behind bank 0, its own fairness keeps S + 19 free,
and it leaves at S + 20, exactly 16 cycles after its first slot. With two or
three entries it leaves from its first slot. Fairness that acted from the first
refusal, as in the RTL of commit 2f2afb1, lets it leave 4 cycles after its
first slot, and the phase fails there because it has not built its case.

Power-up reads
--------------

The core's request synchronizer, acknowledge and snapshot register have no
reset, so after power-up the ring's first exchange meets whatever they hold.
The specification copies no snapshot from that exchange, and the interface has
captures read zero counters until a snapshot taken after the ring reset has
crossed. The core takes no snapshot while its clock is stopped, so the reset
run keeps the core clock stopped through four ring resets and reads, and every
read must find zero counters. Before each of the last three releases the core
clock gives one edge with ``rst_n`` low. The acknowledge and its synchronizer
then step through their power-up values, and after three edges they follow the
ring's reset request. At a release where the acknowledge already matches the
request, the ring's first exchange comes at once.

A ring that copies the snapshot of that exchange reads the core's power-up
snapshot, or counters copied before their reset took hold, and the run fails.
That holds for most random starts but not for all. When the acknowledge and
the second flop of its synchronizer both start high, the ring must wait for
the core's first exchange, and in some starts the counters' reset has cleared
them by then. The snapshot copied is then zero, which the interface allows, so
no check at the ports can see the fault at power-up. With the first exchange's
snapshot copied again (the fault mended in commit f76a16e), 32 of seeds 1 to 40
fail at power-up, and 82 of seeds 1 to 100. Seeds 3, 5, 8, 14, 16, 20, 25 and
36 fail only later in the run, in its ring reset sweep. The power-up of one
read, with the core released first, caught 7 of seeds 1 to 40. The RTL passes
with every seed from 1 to 100.

Consumed returns behind drains
------------------------------

A return that arrives while held returns drain one per cycle waits in the
texture input register, because each drain read takes the texture SRAMs. When
its bank's candidate waits for it, the specification has the bank give up one
drain, so that the return is written and drains in the bank's next rotation.
Without that the return waits until the drains end, and its reader loses up to
16 slots.

The buffer run ends with a sweep of the arrival that the bench builds itself,
since only timing is checked. Each of 56 turns queues a chain of five writes to
one register in every bank, which issue 16 cycles apart, and offers 44 returns
to registers 16 to 18 of all groups once the last op of the chains is taken.
Each return then has ops of its bank ahead of it until its bank's chain ends,
so all 44 are held at any collector size, and they drain one per cycle from
about 7 cycles after the chains' last operands. A return R to register 31 of
group 6 comes *d* cycles after those operands, *d* = 0 to 55, with a reader
one cycle behind it that heads an idle bank. The reader must lose at most 4
slots after its first one, and the log lists the slots lost at every offset.

On the RTL the readers lose 1 to 3 slots at every latency and collector size.
On the RTL of commit 2f2afb1, which had no such rule, they lose 5 to 10 slots
at offsets 7 to 25 at the default build and 5 to 9 at offsets 7 to 21 with one
entry, so the run fails at offset 7. Before offset 7 the return reaches the
SRAMs ahead of the drains, and after offset 25 so few drains are left that a
starved reader stays within 4 slots. The program's own two readers, at fixed
offsets, see that RTL at the default build only.

Figures
-------

================================  =========  ======================================================
figure                            run        definition
================================  =========  ======================================================
``issue_rate_pct``                workload   window ops over the cycles from the first window op's
                                             operands to the last one's
``workload_start_ns``,            workload   the same window in simulation time, for the power
``workload_end_ns``                          analysis
``operand_latency_cycles``        latency    worst cycles from acceptance to ``operand_valid``
``issue_slots_lost_per_return``   buffer     worst gap before a consumer in its bank's operand
                                             stream, in issue slots beyond the one it takes
``issue_rate_one_entry_pct``,     workload,  ``issue_rate_pct`` and ``issue_slots_lost_per_return``
``issue_slots_lost_one_entry``    buffer     of a build with one collector entry, printed instead
                                             of them
``cycles``                        all        core cycles of the run
================================  =========  ======================================================

Running
-------

``tb/run_bench.sh`` builds the bench with Verilator (``--binary --timing``) into
``build/tb/``, or the folder given with ``-b``, and runs every entry, or the
entries given on its command line. It reports the verdict, the time and the
figures of each run. ``-l N`` builds with ``-DVRF_ALU_LATENCY=N`` and ``-D``
passes another define, such as ``-D VRF_COLLECTOR_ENTRIES=1``. Each latency and
set of defines gets a build of its own. Every run passes at latencies 7, 8, 9
and 10 and at 2 and 3 collector entries. With one entry the block issues under
one op every two cycles, so the workload run misses its rate, and so do the
bursts below the threshold in the three reset runs. Those four runs still go on
to their end and fail on nothing else, and the other eight pass. After a change
to the generator,
``python3 model/generate_cases.py`` writes the cases again. All twelve runs
take about 5 s on one core.

Limits
------

These are not checked by the bench:

* counters stopping at 65,535, which takes over 65,000 cycles,
* ``scan_out``, which is low in the RTL but not once the chains are stitched,
  and the operands of unread slots, which are undefined, so a fault that only
  loads a bank read register or a collector entry more often than needed goes
  unseen,
* how the empty slots split between ``hazard_stall`` and ``texture_slots``,
  which depends on the pipeline, except for the dependent pairs of the latency
  run, so otherwise only zero against non-zero is checked for each,
* a stray pipeline write right after a core reset, since register contents are
  undefined then and the ports reopen only later,
* capture mode beyond the ring reset of the ring reset run, and shifting
  through the chains, which the chain shift simulation on the final netlist
  covers.

Some checks still see less than the interface gives:

* the power-up reads miss a copied power-up snapshot in the random starts
  described in Power-up reads (18 of seeds 1 to 100),
* the drain sweep sees a starved return only while more than about 16 cycles
  of drains are left when it arrives, since its reader may lose 4 slots anyway,
* the transfer after a ring reset is checked only by the traffic that follows
  8 ring cycles after the ring leaves reset, so the bench cannot tell a
  transfer at that bound from one much earlier.

Where the interface leaves timing open, the bench counts transfer offsets from
the ring edge that performs the update, so the core's copy at the opening of
the ports is compared with ring registers that already hold the update.

Mutants
-------

Sign-off draws mutants from the RTL as Yosys reads it and runs all twelve runs
on each. On the RTL of commit c142566 the top's draw first caught 26 of 30
mutants over all modules and 14 of 20 in control logic, and the tests of the
table below were added for the survivors that the ports can show. The draw and
its numbering follow the RTL, and the numbers here are those of the current
draw.

The latest figures come from the working tree that checks ``ring_out`` in
capture mode
(``signoff run signoff/vrf_top.toml --only lock,design,bench,coverage,mutants``).
The top's draw catches 27 of 30 (90%) and 19 of 20 (95%), with one mutant
proved equivalent and one set aside. The same command on the tree with the
power-up reads, the drain sweep and the fairness case below the threshold gives
the same figures and the same survivors. Without the capture-mode check the same
draw also left 13 alive (26 of 30). The survivors are 11, 21 and 28 over all
modules and 101 in control logic. Each changes only behaviour that the
interface leaves undefined, and the table gives the reason no test at the
ports can see it. Mutants 94 and 105 fail the buffer run, and 104
(``next_operand_load`` of partition 0 stuck at 1) fails the merge run, because
the operands must hold in every cycle without ``operand_valid``. On the tree of
commit a811646 the partition's draw caught 30 of 30 and 15 of 20
(``signoff run signoff/vrf_quadrant.toml --only bench,coverage,mutants``).

==========================  ===========================================================
top mutant                  answer
==========================  ===========================================================
25, ``snapshot[71]``        after each ring read with exact stall counts, seven more
inverted                    captures 123 ring cycles apart must return the same counters
                            while the core is quiet (``ring_check_steady``)
102, source 2 compare       three hazard cases accept an op and the return it reads in
stuck at 0                  the same cycle, reading it through slot A, B and C
106, sequencer ``ready``    a latency case in which an op gives up exactly two slots to
stuck at 1                  returns after its bank sat idle, its operands 24 cycles
                            after the previous op of the bank
105, reset of               the first returns that fill the buffer come every other
``kept_exists`` inverted    cycle, and this mutant loses one at 63 held
13, ring reset              in capture mode the reset run drops ``ring_rst_n`` between
synchronizer output stuck   two ``clk`` edges with a chain of ones, and ``ring_out`` must
released in test mode       be low 2 ps later. The mutant keeps it high until the chain
                            takes its reset at the next edge
11, read gate of bank 3     partition 0 loads the bank's read register at every edge.
in partition 0 stuck open   Each user takes the register at the edge after it loaded a
                            read: the A collector at *a + 2*, the B collector at
                            *a + 3*, the output register for C at *a + 4* and a
                            partial write at its own edge. A load after a cycle
                            without a read reaches only a source the op does not
                            read, which is undefined, or a write with a full or empty
                            slice, which does not use the register
21, ``stage_valid[13]``     partition 1 makes a merge read in slot B whenever the stale
stuck at 1 in a merge read  mask of that stage has a partial slice there. When slot B
                            holds a real read or merge read, the row is the same. Else
                            the op reads at most one source, so only its undefined B
                            and C operands see the row, and the write of that rotation
                            has a full or empty slice and does not use the register
101, ``command_collect_b``  an op's B entry is loaded at *a + 3* and taken into the
of partition 1 stuck at 1   output register at *a + 4*, with no edge between them, so
                            an extra load at any other edge reaches only an op that
                            does not read slot B
28, reset value of          one stray write with a stale row and mask just after a
``stage_valid[12]``         core reset. Register contents are undefined after a core
inverted                    reset, and the ports are still closed, so no op or return
                            has written a register yet
94, ``entry_draining`` of   the buffer run's 17th consumer has its return in entry 40.
entry 40 stuck at 0         The mutant keeps counting the entry as held while it drains,
                            so the consumer waits one more rotation and loses 5 slots
                            against the bound of 4
100, ``new_valid`` stuck    54 held returns drain with the port idle, and then a second
at 1 in ``fresh`` of        return to the last one's register takes entry 54. The mutant
entry 54                    fills entry 54 from the idle input register with that
                            register, links the new return behind itself, and the
                            return never drains, so its reader hangs
==========================  ===========================================================

The tests for 94 and 100 reach their entries only because the RTL gives a new
return the lowest free entry, which is its reading of "the next free entry".
Their checks hold whatever entry a return takes, so with another choice the
tests still pass, but these two mutants could survive again.

The partition's survivors are 90, 95, 99, 109 and 110, as in the draw at commit
c2ac7fa. 95 and 99 reload a read register as 11 does, and 110 loads B entry 1
at edges where no op waits on it, as 101 does. 90 and 109 load an A entry
whenever it is the entry that the next op will take, never while its own op
waits for the output register.

The first top draw could not start, because the row select of the command
registers was written as a part-select at a variable offset. Yosys turns that
into a shift with a negative offset, and Verilator 5.046 reads the shift back
wrongly, so every access to banks 1 to 3 used row 0 in the mutant simulation.
The sequencer now builds each bank's row field with constant bounds.

After layout
------------

``make signoff`` runs the project's own checks on the final databases and
netlists of both levels, after ``signoff`` itself. Each prints what it read and
exits non-zero on a miss or when it cannot run, and ``tests/test_*.sh`` shows
each one failing on a bad input in CI.

=================================  ==========================================================
check                              what it judges
=================================  ==========================================================
``scan_chain_description.py``      16 chains, lengths within 2%, partition segment first,
                                   phases as planned; writes the hand-off chain file
``scan_shift_sim.sh``              load, capture and unload through all 16 chains on the final
                                   netlists with the four shift phases (Icarus), every bit
``four_state.py``                  no control output of ``vrf_top`` unknown after reset, from
                                   an all-X start on the final netlists (Icarus)
``flat_timing.py``                 setup at SS and hold at SS and FF in func, capture and shift
                                   with both netlists and their parasitics linked flat, with
                                   the worst paths across the partition boundary
``clock_arrivals.py``              shift clock spread within each phase at most 100 ps and
                                   phase offsets of 1.0 ns plus or minus 100 ps, at every corner,
                                   from phase 3 to the next phase 0 as well
``shift_toggle_rate.py``           mean toggle rate of the flops in ``+test=shift`` on a final
                                   netlist, at least 50%
``clock_tree.py``                  insertion delay and skew at each level, and the clock-tree
                                   slew against any clock-path limit in the constraints
``layout_metrics.py``              SLVT share at most 35%, hold buffers under 10% of cell area,
                                   partition utilization in its window
``ir_maps.py``                     IR drop maps of both workloads at both levels from
                                   sign-off's solver files, with the 1.25 scaling
``check_floorplan.py``             macro places, pin sides and layers, chain tracing
=================================  ==========================================================

The scan simulation compares a flop that sits behind a closed clock gate during
capture against its loaded value, which covers 30% of the flops with one random
pattern. It is zero-delay with a 10 ps output delay on the flop models, because
bits are lost behind the clock tree's buffers without it.
