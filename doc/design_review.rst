Moosebird-VRF design review
===========================

The plan was reviewed against the requirements before design work began, and
the cases below were worked through it cycle by cycle. Every case held for the
plan as first written. The table gives the failing case, its severity, the
change made to the design and the test, run or check that covers it now. Bench
runs are named after their testbench arguments (``test=workload`` and so on),
and layout runs by their label in the runs table. The bench runs pass at both
levels in CI and in sign-off, on the RTL of commit c142566 with the bench of
commit df4f362, and on the partition's synthesized and final netlists. Sign-off's
gate-level runs also pass on the top of run R7.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The clock muxes chose the scan clock on ``scan_enable``. With four phases
       1 ns apart, two scan clocks are high at any time, so raising
       ``scan_enable`` at 1.6 ns gives the top and partitions 0 and 1 an extra
       edge, and chains 8 to 15 slip a bit at the crossing.
     - high
     - A static ``scan_clock_select`` selects the shift clocks. The tester
       changes it, ``test_mode`` and ``scan_enable`` only with every clock
       stopped low, in whole shift cycles.
     - testbench protocol assertion in every run, ``test=shift``. The chain
       shift simulation on the final netlists of R4 with R5, R6 and R7 compared
       103,870 bits with 0 mismatches each time. It has not yet run on R8's
       partition, since no top is routed on it.
   * - DR2
     - One pending bit per register. Returns T1 and T2 split one register's
       mask with another return between them. T1's write clears the bit, a
       reader issues and gets old lanes from T2's half.
     - high
     - Every held return and every pending ALU write is compared on its own,
       so several outstanding writes to one register all count.
     - ``test=hazard``
   * - DR3
     - ``scan_enable`` timed against ``scan_clk0`` alone reaches partition 1's
       registers about 1.1 ns late.
     - high
     - ``scan_enable`` registers are listed as clocked apart, and each phase gets
       the multicycle that the clock controller's protocol allows.
     - shift-mode SDC of both levels, ``signoff run --early`` in CI. Sign-off
       in shift passes on the partition (R8 with E9). On the top of R7 hold in
       shift is still open (-51.1 ps at SS, worst at the ring's synchronizer).
       Flat timing in shift on R4 with R7 gives the ports of partitions 1 to 3
       at least +976.4 ps of setup at SS and +50.3 ps of hold at FF.
   * - DR4
     - Dependent ops held until the write cost a rotation, so dependent chains
       issue at 80 to 89%.
     - medium
     - The write edge is known at issue. An op issues once every pending write
       to its registers lands before its first read.
     - ``test=workload``, with ``issue_rate_pct`` at 100.0 (at least 99.5)
   * - DR5
     - With an 8-cycle ALU the results for banks b+1 and b+2 reach the one result
       register before bank b writes.
     - medium
     - Alignment stages carry every result to its bank's write edge at slot A +
       15.
     - ``test=workload``, every row read back against the model
   * - DR6
     - A consumer of a buffered return waits behind older returns of its bank, so
       the bank loses about five slots per return.
     - medium
     - A return that the head op waits for drains first, in the slot that the
       head's empty issue slot frees. At most 4 slots per consumed return.
     - ``test=buffer``, with ``issue_slots_lost_per_return`` at 4 (at most 4)
   * - DR7
     - The toggle synchronizer's level after a ring reset depends on history,
       and a core reset between acknowledge and sample can tear a snapshot.
     - medium
     - A four-phase handshake runs continuously and carries the ring's values
       every round. Its held registers are never reset.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
   * - DR8
     - The ring budget fails by 3 ns in capture, and the scan budgets in func,
       when every budget binds in every mode.
     - medium
     - Each budget binds in its own mode. Ring ports are held by case analysis
       in capture and shift. Scan ports were first left untimed in func and
       capture, which left the partitions' ``scan_in`` pins unconstrained (run
       P3), so they now keep half the cycle there, with a second cycle for
       ``scan_in``.
     - mode SDCs of both levels, ``signoff run --early`` in CI. Whole sign-off
       in func, capture and shift passes on the partition (R8 with E9). On the
       top, sign-off's port-budget check counts the shift budgets of
       partitions 1 to 3 from the clock source, so it stays open (R7), and
       flat timing stands in for it.
   * - DR9
     - The first partition size gives 50.9 to 51.7% utilization, not 53%.
     - low
     - The bank channel is derived from the measured cell area, and the outline
       is fixed at RTL freeze.
     - CI floorplan check. The partition has 52.9% at the floorplan and 53.7%
       placed (P1), and 55.0% routed (R8 with E9).
   * - DR10
     - The SRAM view charges 2.82 mW of clock power whether an SRAM is accessed
       or held.
     - low
     - ``vrf_sram`` gates the SRAM clock with chip enable. Sign-off adds 1.05 mW
       per SRAM in the functional workload and 0.17 mW in shift.
     - sign-off power and IR in both workloads. The partition gives 27.7 mW
       and 0.650% in func and 11.1 mW and 0.225% in shift (R8 with E9), and
       the top 0.868% in func and 0.778% in shift (R7). The top's power is not
       in the records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - Partial-mask returns arriving every few cycles to an idle bank each take
       a free write slot and, for the merge read, the next issue slot. Each
       empty issue slot frees another write slot, so a ready three-source op
       never issues while the returns keep coming, far below the threshold.
     - high
     - Below the threshold a return's merge read never displaces a ready op.
       Past it, a bank gives up at most two consecutive slots for returns.
     - ``test=buffer``, ``test=merge``
   * - SR2
     - A return accepted in cycle 0 waits in the input register behind drains.
       An op reading its register, accepted in cycle 1, saw nothing
       outstanding and read the old value.
     - high
     - The input register is part of the scoreboard compare, so a return counts
       from acceptance. A return and an op of the same cycle count as the
       return first.
     - ``test=hazard``
   * - SR3
     - A return to r5 took a free write slot at edge 11 while an older ALU write
       to r5 landed at edge 15 and overwrote it.
     - high
     - A return drains only when no ALU write to its register is pending after
       its write slot, and only after every op of its bank accepted before it
       has issued. Writes to one register land in acceptance order.
     - ``test=hazard``
   * - SR4
     - With one collector entry, ops to banks 0 and 2 every other cycle keep
       bank 1's slot blocked for ever.
     - medium
     - From its third refusal for collector space until it issues, a bank gets
       the slot before its next slot left empty after every refusal. Acting on
       the first refusal would cost the issue rate at one entry (2 ops in 5
       cycles against 6 in 13).
     - fairness phases of ``test=latency``, in the testbench built with
       ``COLLECTOR_ENTRIES`` = 1 (CI, outside sign-off). Past the threshold a
       return can still take the slot that fairness kept free. The bound that
       holds (eight empty slots in a row, the op leaving 36 cycles after the
       bank's previous one) is in the specification, section Collector
       fairness, and the one-entry build checks it in its last ``test=latency``
       phase
   * - SR5
     - The plan did not say what a thread-group enable does. Gating issue lets a
       disabled group's op block its bank queue and then the op port.
     - medium
     - Enables act at acceptance only. An op of a disabled group is accepted and
       discarded and counts in ``dropped_ops``. Queued ops and held returns
       complete.
     - ``test=ring``
   * - SR6
     - The plan's alignment-stage count (ALU_LATENCY + 2) mod 4 is wrong for odd
       latencies. At 9 the data reaches the bank at its slot B edge.
     - medium
     - (2 - ALU_LATENCY) mod 4 stages, which is 10 - ALU_LATENCY for the
       supported 7 to 10.
     - testbench at ``ALU_LATENCY`` 7, 8, 9 and 10 (CI, outside sign-off)

Three rows are not yet covered on the layout that will be signed off, because
no top has been routed on R8's partition. The chain shift simulation (DR1) has
run only with R4's partition, the top's hold in shift (DR3) is open on R7, and
sign-off's port-budget check (DR8) does not read the top's shift budgets as
the constraints give them.
