RTL timing and size of the top
==============================

We changed the RTL of the top in three steps and synthesized it after each one
with ``make synth-top`` (ORFS, slang frontend, flat, ``COLLECTOR_ENTRIES`` at 3).
Slack is OpenSTA's on the netlist in functional mode, with ideal clocks and no
wires. The netlist view of the partition was written from the partition's
synthesized netlist, so it shows the top's own paths. The placed view is the
partition's ``abstract_ss.lib`` from its latest placement. The partition's RTL
did not change, so it was not synthesized again.

Results
-------

Cell area is the standard cells alone, without the four texture SRAMs. Flops
include the four reset synchronizer flops.

=============================  ======  =========  =====  ===============  ===============
``vrf_top``                    cells   cell area  flops  slack, netlist   slack, placed
                                                         view             view
=============================  ======  =========  =====  ===============  ===============
before                         29,915  4,560 um2  7,459  -6.8 ps          -6.8 ps
inputs registered              29,948  4,588 um2  7,496  +60.3 ps         not run
bank compare shared            29,793  4,539 um2  7,498  +128.8 ps        +72.5 ps
commands held inverted         29,639  4,529 um2  7,498  +134.7 ps        +111.8 ps
=============================  ======  =========  =====  ===============  ===============

For the per-module split we ran Yosys flat on each module of the sequencer with
the same ABC script, so its totals differ a little from the ORFS runs. The
command register's count is the one ORFS reports for its kept module.

=======================================  ======  ======
module                                   before  after
=======================================  ======  ======
``vrf_texture_buffer``                   19,894  19,880
``vrf_op_queue`` (each of four)          639     639
``vrf_sequencer`` without those          3,362   3,174
``vrf_command_register`` (each of four)  139     127
=======================================  ======  ======

The top is still near twice its planned 16,000 cells. The texture buffer holds
64 entries of metadata in about 3,600 flops, and its two 64-entry compares, the
read-out of the drained entry and the row compares for drain eligibility make up
most of its logic. None of these is duplicated, so the remaining gap is a matter
of architecture rather than of RTL clean-up.

Inputs registered
-----------------

The worst path ran from the ``texture_mask`` port through the all-lanes test into
the ``partial`` flags of all 64 entries, because the free entry took its metadata
straight from the port::

    550.00  550.00 v input external delay
     54.29  604.29 v texture_mask[26] (in)
    153.14  945.87 v _48066_/Y (AO221x1_ASAP7_75t_SL)
             -6.77   slack (VIOLATED)

Now every texture and op port goes into its input register and nowhere else.
Only the transfer term (valid and ready) reaches the input clock gates and valid
flops. The return's group, register and mask sit in the texture input register
for one cycle, and the entry loads them from there. In that cycle the input
register stands in for the fresh entry in the candidate, bypass, eligibility
and link compares, so a return still takes part in the scoreboard from its
acceptance. Its ``ops_ahead`` is loaded one cycle later as well, from the queue
count of its bank at that time. That count is exactly the old count less an
issue into the bank in between, which is the decrement the old entry would
have taken, so a return and an op accepted in one cycle still count as the
return first.

``texture_ready`` and ``op_ready`` depended on the acceptance in the cycle before.
We now register both outcomes (with and without an acceptance, and for ops the
bank that would lose its last place) and let the registered acceptance pick
one. ``op_ready`` first came out at +60 ps because it took the bank from the op
input register, whose flops have a large fanout. A flop of its own for the
offered op's bank fixed that. The ports now have a lot of margin::

    texture_mask*  402.8 ps  u_sequencer.u_texture_buffer.new_mask[0]$_DFF_P_/D
    texture_valid  329.5 ps  u_sequencer.u_texture_buffer.u_input_clock_gate.u_icg/ENA
    op_valid       378.1 ps  u_sequencer.u_input_clock_gate.u_icg/ENA

The same change dropped the per-entry test against the entry's own index in
the link compare, which can never hit because a free entry is never valid.

Texture buffer compares
-----------------------

The next candidate, the rows of the pending ALU writes and the entries that count
for drain eligibility all belong to the next decision's bank, and the last
issue and the bypass candidate belong to banks at fixed distances from it. Each
entry therefore computes its bank's lag behind the next decision's bank once,
and every compare takes the bank from that lag instead of comparing the group's
low bits again. This saved 186 cells in the texture buffer. The bypass hazard is
only used while the op input register holds the decision bank's op, and the
issued bank relies on the sequencer's assertion that stage 0 holds bank A.

We also tried three other changes and left them out. Reading out the drained
entry by its encoded index cost 3,700 more cells than the one-hot AND-OR it
replaced. One priority encoder fewer in the drain choice saved 64 cells but moved
the issue decision ahead of the encoder. ``ops_ahead`` can't be narrower than
3 bits, because a return can arrive behind a full queue of four ops.

Command path
------------

The partition's placed view needs 607 ps behind ``command_write_mask`` and
635 ps behind ``command_write_texture``, plus about 60 ps of its own clock
tree. That time is inside the partition, where the mask selects the lane merge
of four banks (128 loads per pin) and ``command_write_texture`` selects the new
data ahead of that merge. No RTL change inside the partition shortens it
without a different port contract. Folding both selects into one AND-OR per bit
would take one gate off the ``command_write_texture`` path but add one to the
mask path.

The top's half of the path can be shortened. The kit's flops only have QN, so
every command register drove its partition pin through an inverter. The command
register now holds its values inverted, so QN drives the pin directly, and the
inverters move to the D side, where synthesis absorbs them::

    before  49.77   49.77 v command_write_mask[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
           178.30  228.07 ^ _101_/Y (INVx1_ASAP7_75t_R)
    after  188.74  188.74 ^ write_mask_n[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)

That is 39 ps earlier at the pins. After placement, repair will resize these
drivers in any case, so the real gain there is one inverter stage.

Checks
------

After each step ``tb/run_bench.sh`` passed all 12 runs, as did ``-l 7`` and
``-l 10``, and sign-off's ``bench`` check passed 20 of 20 items. We also ran the
old and new RTL side by side on random op and return traffic (five mixes of
40,000 cycles each, with random core resets, at latencies 7 to 10 and with one
and three collector entries). Every output and the command registers of two
quadrants were identical in every cycle.

These were not clean, with the old RTL as well as the new:

* With ``-D VRF_COLLECTOR_ENTRIES=1`` six runs fail (``workload``, ``latency``,
  ``buffer``, ``reset_core``, ``reset_ring`` and ``reset_both``). The old RTL
  fails the same runs with the same messages and cycles, for example
  ``issue rate 40.03% below 99.5%``. One entry halves the issue rate, so the
  cases' expectations don't hold for it.
* Sign-off's ``design`` check fails with ``1 macros of the RTL are missing from
  "macros": vrf_quadrant``, which concerns the design description, not the RTL.

Not checked here: hold, wires, and the partition's timing after placement with
this netlist of the top.
