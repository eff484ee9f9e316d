Moosebird-VRF interface
=======================

Moosebird-VRF is the vector register file of one GPU SIMD. It takes decoded
ops, reads their source registers and hands the operands to the ALU, then
writes the ALU results and texture returns back. This document gives what is
seen at the ports of ``vrf_top`` and ``vrf_quadrant`` and in the control ring,
fully enough to build a testbench from. The design behind it is in the
Moosebird-VRF specification.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. All core ports are
sampled and driven on the rising edge of ``clk``. Cycle *n* is the clock period
that ends with edge *n + 1*. A transfer on a valid/ready port happens in a cycle
in which both valid and ready are high. A source may change or withdraw an offer
in any cycle without a transfer. Registers are numbered 0 to 31 and thread
groups 0 to 15. Lane *l* of a 1,024-bit bus is bits ``32*l+31`` to ``32*l``, and
bit *l* of a lane mask belongs to lane *l*.

The delivered block has an ALU latency ``ALU_LATENCY`` of 8 and 3 collector
entries per source slot (``COLLECTOR_ENTRIES``). A build may set 7 to 10 and 1
to 3 with the macros ``VRF_ALU_LATENCY`` and ``VRF_COLLECTOR_ENTRIES``. The
testbench reads both from ``vrf_pkg``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  =====================================================
port                   dir    width  meaning
=====================  =====  =====  =====================================================
``clk``                in     1      core clock, 1.0 GHz
``rst_n``              in     1      core reset, asynchronous assertion, active low
``ring_clk``           in     1      control ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1      ring reset, asynchronous assertion, active low
``test_mode``          in     1      static, 1 in capture and shift
``scan_clock_select``  in     1      static, 1 selects the shift clocks
``scan_enable``        in     1      1 while shifting
``scan_clk0`` to 3     in     1      shift clocks, 250 MHz, phases 0 to 3 ns
``scan_in``            in     16     chain inputs
``scan_out``           out    16     chain outputs, low until the chains are stitched
=====================  =====  =====  =====================================================

In functional use ``test_mode``, ``scan_clock_select`` and ``scan_enable`` are
low and the scan clocks are held low. The chip's test clock controller changes
``test_mode``, ``scan_clock_select`` and ``scan_enable`` only while ``clk`` and
the four scan clocks are all stopped low, and a shift burst is a whole number
of shift cycles. The testbench asserts this protocol.

Decoded op
~~~~~~~~~~

=====================  =====  =====  =====================================================
port                   dir    width  meaning
=====================  =====  =====  =====================================================
``op_valid``           in     1      an op is offered
``op_ready``           out    1      registered; the op port can accept
``op_group``           in     4      thread group
``op_source_0``        in     5      first source register (slot A)
``op_source_1``        in     5      second source register (slot B)
``op_source_2``        in     5      third source register (slot C)
``op_source_count``    in     2      number of sources read, 0 to 3
``op_destination``     in     5      destination register
``op_mask``            in     32     lanes written
=====================  =====  =====  =====================================================

An op reads ``op_source_0`` when ``op_source_count`` is at least 1,
``op_source_1`` when it is at least 2 and ``op_source_2`` when it is 3. Every
accepted op of an enabled thread group produces exactly one operand transfer and
later writes its ALU result to ``op_destination`` in the lanes that ``op_mask``
selects. An op with an all-zero mask writes nothing.

Operands to the ALU
~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  ================================================
port                       dir    width  meaning
=========================  =====  =====  ================================================
``operand_valid``          out    1      registered; the operands of one op are present
``operand_group``          out    4      thread group of that op
``operand_destination``    out    5      destination register of that op
``operand_0``              out    1024   source slot A
``operand_1``              out    1024   source slot B
``operand_2``              out    1024   source slot C
=========================  =====  =====  ================================================

``operand_valid`` is high for exactly one cycle per op. The three sources of
one op leave together. An operand whose source is not read (beyond
``op_source_count``) carries undefined data. There is no back pressure.

Ops of one thread group leave in the order they were accepted. Ops of
different thread groups in one bank (groups with equal ``group mod 4``) also
keep their order, because a bank has one queue. Ops of different banks may pass
each other.

ALU result
~~~~~~~~~~

=====================  =====  =====  =====================================================
port                   dir    width  meaning
=====================  =====  =====  =====================================================
``result_valid``       in     1      a result is present
``result_data``        in     1024   the result of one op
=====================  =====  =====  =====================================================

The ALU returns one result per operand transfer, in the same order, exactly
``ALU_LATENCY - 1`` cycles after the cycle in which ``operand_valid`` was high.
With the planned latency of 8, operands seen in cycle *n* are answered in cycle
*n + 7*. The result is written to the op's destination with the op's mask. The
block does not check ``result_valid`` against its own timing: a result that
comes at another time is ignored, and a missing one leaves undefined data in
the destination.

Texture return
~~~~~~~~~~~~~~

=====================  =====  =====  =====================================================
port                   dir    width  meaning
=====================  =====  =====  =====================================================
``texture_valid``      in     1      a return is offered
``texture_ready``      out    1      registered; the texture port can accept
``texture_group``      in     4      thread group
``texture_register``   in     5      register written
``texture_mask``       in     32     lanes written
``texture_data``       in     1024   data
=====================  =====  =====  =====================================================

A return writes ``texture_data`` to one register in the lanes of
``texture_mask``. Returns are accepted whatever the thread-group enables are.
Up to 64 returns can be held. ``texture_ready`` is low while 64 returns are held
(the input register counts as one of them), in a cycle in which a drain read of
the buffer keeps a return in the input register, in reset, and until the first
ring transfer after a core reset has landed (see Resets).

Control ring
~~~~~~~~~~~~

=====================  =====  =====  =====================================================
port                   dir    width  meaning
=====================  =====  =====  =====================================================
``ring_in``            in     1      serial data into the chain
``ring_in_shift``      in     1      shift the chain by one bit
``ring_in_capture``    in     1      load the chain from the ring's registers
``ring_in_update``     in     1      load the ring's registers from the chain
``ring_out``           out    1      the last bit of the chain, low while ``ring_rst_n`` is low
=====================  =====  =====  =====================================================

All ring ports are sampled and driven on the rising edge of ``ring_clk``. Rings
of several SIMDs are daisy-chained by ``ring_out`` to the next ``ring_in``.

Behaviour at the ports
----------------------

Op acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

An op is accepted in a cycle with ``op_valid`` and ``op_ready`` high. An op of a
disabled thread group is accepted, then discarded: it reads nothing, writes
nothing, produces no operands and counts in ``dropped_ops``. Enables act only at
acceptance. Ops accepted while their group was enabled complete even if the
group is disabled later, and a disabled group never blocks the op port.

``op_ready`` is high when the block can take an op of any bank. It falls when
a bank queue could not take the op in the op input register together with one
more op, so a full queue of one bank blocks the port for every bank.

Without contention an op's operands leave 8 to 11 cycles after the cycle in
which it was accepted: 8 plus the wait for its bank's read slot. The bound is
12 cycles.

Result order and hazards
~~~~~~~~~~~~~~~~~~~~~~~~

Per register of a thread group, ops and returns take effect in the order they
were accepted. A return and an op accepted in the same cycle count as the
return first. The cases below follow from that rule.

=====================================================  ===========================================================
case                                                   outcome
=====================================================  ===========================================================
op reads a register with an earlier op's write          the op reads the earlier op's result
pending
op reads a register with an earlier return held         the op reads the return's data (merged with the old row in
                                                        the lanes outside the return's mask)
op reads a register that a later return writes          the op reads the value before the return
op writes a register that a later return writes         the return's lanes end up on top
op writes a register that an earlier return writes      the op's lanes end up on top
two returns to one register                             they are written in the order accepted
ALU write and return meet in one write slot             never: the write slot of an issued op is its own, and a
                                                        return takes only a free one
return in the input register and an op of the same      the return counts first: the op reads its data
cycle or later
partial-mask write                                      lanes outside the mask keep their earlier value
ops of different banks                                  independent; their operand order is free
returns to different registers                          independent; their write order is free
=====================================================  ===========================================================

Thread-group enables
~~~~~~~~~~~~~~~~~~~~

Enable *g* (bit *g* of the ring's enable field) is sampled by the op port at
acceptance. Queued and issued ops and held returns always complete.

Buffer and threshold
~~~~~~~~~~~~~~~~~~~~

Returns are written in write slots that ALU results leave free. When the
number of held returns is at least the threshold, the block also leaves issue
slots empty so that returns drain. A bank gives up at most two consecutive
issue slots for returns while it has an op that could issue, then issues it. A
threshold of 0 always gives returns that priority, and a threshold above 64
never does. Returns of one register leave in arrival order. Returns to
different registers may pass each other.

When an op waits for a held return at the head of its bank queue, that return
drains first. Each such return costs the bank at most 4 issue slots (the
figure ``issue_slots_lost_per_return`` of the directed texture run). With one
collector entry the op can then also wait for collector space (see Collector
fairness).

Collector fairness
~~~~~~~~~~~~~~~~~~

A block built with one collector entry (``vrf_pkg::COLLECTOR_ENTRIES`` = 1)
issues no op in the slot right after another op. Collector fairness counts the
slots in which collector space alone, of issue rules 1 to 4 of the
specification, holds a bank's candidate back (an op with an all-zero mask is no
pending write for rule 1). From the third such refusal until the bank issues,
every refusal keeps the bank's next slot free. Below the threshold a bank with an
op that could issue leaves at most four of its issue slots in a row empty, so
that op's operands leave at most 20 cycles after the bank's previous operands.
Past the threshold a return can take the slot that fairness kept free, and the
bank leaves at most eight in a row empty, so that op's operands leave at most 36
cycles after the bank's previous operands. The two slots given up for returns
are then counted until the op issues, and the op need not issue in the slot
after them. With four busy banks such a block issues 6 ops in 13 cycles.

Ring registers
--------------

The chain is 103 bits long. Bit 0 drives ``ring_out``. On a ring edge with
``ring_in_shift`` high the chain moves one place toward bit 0 and ``ring_in``
enters bit 102. With ``ring_in_capture`` high, the chain loads the fields below
from the ring's registers. With ``ring_in_update`` high, the ring's threshold
and enable registers load from the chain. If more than one is high, capture
wins over update and update over shift.

==========  =================  ==========  ======================================================
bits        field              reset       meaning
==========  =================  ==========  ======================================================
6:0         ``threshold``      48          held returns at which issue slots are taken
22:7        ``enable``         all ones    thread-group enables, bit 7 for group 0
38:23       ``op_stall``       0           cycles with ``op_valid`` high and ``op_ready`` low
54:39       ``texture_stall``  0           cycles with ``texture_valid`` high and ``texture_ready`` low
70:55       ``hazard_stall``   0           issue slots in which the bank had a candidate that did not
                                           issue, for any reason other than the threshold
86:71       ``texture_slots``  0           issue slots that a candidate able to issue gave up for the
                                           threshold
102:87      ``dropped_ops``    0           ops discarded because their group was disabled
==========  =================  ==========  ======================================================

A bank's candidate in an issue slot is its queue head, or the op in the op
input register when the queue is empty. A slot without a candidate counts in
neither ``hazard_stall`` nor ``texture_slots``.

Threshold and enable are written by update and read back by capture. The
counters count in the core domain, stop at 65,535, and are cleared by a core
reset. Capture returns the latest counter snapshot that has crossed to the
ring domain, which is at most 8 ``ring_clk`` cycles old. After a ring reset,
captures read zero counters until the first snapshot taken after the reset has
crossed, at most 8 ``ring_clk`` cycles after the ring leaves reset. A new
threshold or enable reaches the core domain at most 8 ``ring_clk`` cycles after
the update. A ring reset within 8 ``ring_clk`` cycles after an update may keep
that update from the core, which then takes the reset values.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer, so the
logic leaves reset on the second rising edge of its clock after the release,
and the third rising edge after the release is the first that acts on
``ring_in_shift``, ``ring_in_capture`` and ``ring_in_update``. The ports
follow an assertion at once: ``op_ready``, ``texture_ready`` and
``operand_valid`` fall with ``rst_n``, and ``ring_out`` with ``ring_rst_n``.
The registers behind them take the reset within two edges of their clock.

======================  ==========================================================================
event                   outcome
======================  ==========================================================================
core reset alone        every accepted op and held return is dropped, operand and write traffic
                        stops, counters clear, and the core's copy of threshold and enable
                        returns to its reset value. Register contents are undefined afterwards.
                        The ring keeps its registers. ``op_ready`` and ``texture_ready`` stay low
                        until the first ring transfer after the reset has landed, so the
                        core's copy then equals the ring's registers.
ring reset alone        the chain clears to all zeros and the ring's registers return to the
                        reset values of the table above, which a capture then loads into the
                        chain. A transfer carries them to the core within 8 ``ring_clk`` cycles
                        after the ring leaves reset, or already during the reset. Core traffic
                        goes on. The core keeps its earlier copy until that transfer lands.
both                    as both rows above
======================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset: ``op_ready``
and ``texture_ready`` are low while the core domain is in reset, and the ring
ignores ``ring_in_shift``, ``ring_in_capture`` and ``ring_in_update`` while the
ring domain is in reset. ``operand_valid`` is low during a core reset and in the
first cycle after it.

Minimum reset lengths. ``rst_n`` must be low for at least 4 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with the clock running. That
covers the two synchronizer stages and one more edge that clears every
pipeline register. A transfer between the domains needs no longer reset,
because the handshake recovers from any state (see the specification, Control
ring). The core accepts again within 16 ``ring_clk`` cycles after ``rst_n`` rises, or
after ``ring_rst_n`` rises where that is later.

Partition ports
---------------

``vrf_quadrant`` holds lanes 8q to 8q+7 of every register. It has no reset. The
top's command registers drive every control input, and each ``command_*`` value
acts at the ``clk`` edge that ends the cycle in which it is presented.

===========================  =====  =====  =============================================================
port                         dir    width  meaning
===========================  =====  =====  =============================================================
``clk``                      in     1      core clock in func and capture, scan phase q in shift
``scan_enable``              in     1      opens the clock gates and holds the SRAMs
``scan_in``                  in     4      chain inputs
``scan_out``                 out    4      chain outputs, low until stitched
``command_read``             in     4      bank b reads row ``command_row`` of bank b
``command_write``            in     4      bank b writes row ``command_row`` of bank b
``command_row``              in     28     bits 7b+6 to 7b: row of bank b
``command_write_mask``       in     8      lanes written, bit l for local lane l
``command_write_texture``    in     1      write data is the texture register, else the ALU result
``command_texture_load``     in     1      texture register loads ``texture_write_data``
``command_collect_a``        in     1      A collector entry loads from a bank read register
``command_collect_a_bank``   in     2      bank for A
``command_collect_a_entry``  in     2      A entry loaded
``command_collect_b``        in     1      B collector entry loads from a bank read register
``command_collect_b_bank``   in     2      bank for B
``command_collect_b_entry``  in     2      B entry loaded
``command_operand_load``     in     1      operand output register loads
``command_operand_a_entry``  in     2      A entry taken
``command_operand_b_entry``  in     2      B entry taken
``command_operand_c_bank``   in     2      bank read register taken for C
``texture_write_data``       in     256    texture buffer read data, lanes 8q to 8q+7
``result_valid``             in     1      result register loads ``result_data``
``result_data``              in     256    ALU result, lanes 8q to 8q+7
``operand_0``                out    256    slot A, registered
``operand_1``                out    256    slot B, registered
``operand_2``                out    256    slot C, registered
===========================  =====  =====  =============================================================

A bank read register loads the SRAM output one edge after the read and holds
it until the bank's next read. A write takes, for local lane *l*, the new data
where ``command_write_mask[l]`` is high and the bank read register where it is
low. The new data is the texture register or the last ALU alignment stage.
