Placement at 1.0 GHz
====================

Both levels are placed by our own stages (``make place-quadrant``, ``make
place-top``): floorplan, pins, power grid, scan swap and stitch, then timing-driven
global placement, setup repair and detailed placement at SS in func mode, with
5% OCV, 10% on the SRAM views, 30 ps of setup uncertainty and ideal clocks.
Capture and shift constraints are read and checked in sessions of their own
before func places. The figures are OpenSTA's, with the flow's placement
parasitics (``setRC.tcl``).

P1: partition
-------------

Commit 1997c0b (``COLLECTOR_ENTRIES`` 3, netlist of run S2). The core is 187.92 by
154.17 um, sized from the measured cell area with scan flops (2,804 um2) and
taps (76 um2) beside 12,449 um2 of SRAM. The bank channels come out at 27.35 um.

==========================================  ==========  ==========
step                                        WNS         TNS
==========================================  ==========  ==========
timing-driven global placement              -20.2 ps    -0.20 ns
setup repair and detailed placement         -17.3 ps    -0.28 ns
==========================================  ==========  ==========

Utilization is 52.9% at the floorplan and 53.7% placed (``Design area 15550 um^2
54% utilization``). 4,362 flops took SDFH, in four chains of 1,091, 1,091, 1,090
and 1,090. Three cells are SLVT.

The worst paths run from the command inputs (350 ps of the top's budget)
through the write-mask fan-out to the SRAMs' ``wd_in`` pins::

    350.0  350.0 v input external delay
     76.0  426.0 v command_write_mask[1] (in)
    171.3  737.5 v place6011/Y (BUFx2_ASAP7_75t_L)     fanout 24
     84.6  822.1 v place6010/Y (BUFx3_ASAP7_75t_L)     fanout 24
     14.4  937.3 ^ g_bank[0].u_bank.g_sram[1].u_sram.u_ram/wd_in[46]
                  -17.3   slack (VIOLATED)

Each mask bit selects 32 bits in each of four banks' merges, so it fans out to
128 mux selects across the quadrant's width. The placement-stage repair buffers
it with BUFx2 and BUFx3 at fanout 24, which is where the time goes. The miss is
inside the -50 ps goal. The top now stores its command registers inverted, which
gives the partition 39 ps more behind these pins (run S4), and the next placement
run will show it.

Not judged here: hold (no clock tree yet), congestion (no global route), and one
slew over the 320 ps limit on an inverted ``scan_enable`` net (667 ps), which a
repair against the shift constraints must fix.

P2 and P3: top, first runs
--------------------------

P2 was a trial on the netlist of run S3, with the partition's placed abstract
from P1. The die is 799.20 by 230.09 um with the partitions in a row 5.18 um
above the south edge and channels of 12.1 um. 16 chains of 1,558 to 1,559 flops
(0.06% spread) each run through one partition and then the top. Setup after
repair was -112 ps at the ``texture_ready`` output, which the registered input
paths of run S4 address.

P3 stopped the flow's constraint check: in func and capture the 16 partition
``scan_in`` pins were unconstrained endpoints, because the top's SDC put false
paths on its ``scan_in`` ports. The SDC now gives those ports half the cycle, like
every other port, with a second cycle to reach the partitions. The first run
with that budget and a single cycle missed by 213 ps from ``scan_in[15]`` to
``u_quadrant3/scan_in[3]``, about 700 um east of the pin::

    500.0  500.0 v input external delay
    147.6 1071.1 v u_quadrant3/scan_in[3] (vrf_quadrant)
                 -213.3   slack (VIOLATED)

That path matters only in shift, so it gets the multicycle with the clock
controller's protocol as its reason.

P4 and P5: top with registered inputs
-------------------------------------

P4 placed the netlist of run S4 (every top input registered before use). It
missed by 114.6 ps at ``texture_ready``, but no longer inside the sequencer: the
path started at the core reset synchronizer, which sits at the west end with the
ring and clock logic, and ran about 400 um through the reset gating of the ready
output to its pin at the mouth of the middle channel::

    49.8   49.8 ^ u_core_reset_sync/stage2_n/QN (DFFASRHQNx1_ASAP7_75t_SL)
   112.8  112.8 v u_core_reset_sync/_5_/Y (AO21x2_ASAP7_75t_SL)
    ...   (three BUFx12f repeaters, then the gate and two more buffers)
    19.4  534.6 v texture_ready (out)
                -114.6   slack (VIOLATED)

The three gated outputs (``op_ready``, ``texture_ready``, ``operand_valid``) now
take a synchronizer of their own, ``u_port_reset_sync``, which the placer puts
beside them. It releases on the same two edges as the core's, and the outputs are
also held low until the first ring transfer has landed, so the two
synchronizers can never open a port before the logic behind it.

P5 is that change (commit e08d825):

=====  ==========  ==========
run    WNS         TNS
=====  ==========  ==========
P4     -114.6 ps   -0.32 ns
P5     -16.6 ps    -0.06 ns
=====  ==========  ==========

The worst path is now ``texture_mask[29]`` into the texture input register, 550 ps
of input budget plus about 360 ps of buffered wire from the south pin to the top
strip, which is the texture bus's known climb. 3,972 of about 47,000 cells are
SLVT (8.4%). The shift-mode ``scan_enable`` tree still has one slew of 1,092 ps
over the 320 ps limit at its root buffer, fed 400 um from the west port, which the
repair against the shift constraints must fix.

The top's placed picture is ``vrf_top_place.png`` in this folder. At the block's
scale the standard cells do not show, so it shows the floorplan: the partitions
in a row on the south edge and the four texture SRAMs above them.

P6 and P7: slew on held nets
----------------------------

The slews left over in P1 and P5 were on nets that func holds by case analysis:
``scan_enable`` in both levels, and ``test_mode`` and ``scan_clock_select`` in the
top. ``repair_design`` passes over any net whose driver is constant, so the long
wire from the top's west port to ``scan_enable_tier3_0`` and the partition's
inverted enable (``_14135_``, driven by ``_27656_``) were never buffered. Read
with ``-violators``, P5's placement also had 44 more pins over the limit, from
``test_mode`` at 396 ps to live nets that legalisation had pushed up to 412 ps.
The stage's own report shows only the worst pin, so these had not been seen.

The placement script now looks up the held inputs after the ``scan_enable`` tree
is built, takes their case analysis off around each ``repair_design`` and sets it
again afterwards. Timing repair still runs with the func holds in place. After
the first legalisation the nets are repaired once more, this time with a 10% slew
margin, and the new buffers are legalised. The top's port wire now carries three
repeaters (``wire18058`` to ``wire18060``) ahead of the tree's root.

Both levels were placed again with ``make place-quadrant`` and then ``make
place-top``. The top was placed from its existing scan database. Slews were read
in new sessions on ``place.odb`` with each mode's SDC and the flow's placement
parasitics (``report_check_types -max_slew -max_capacitance -violators``). They
are the same in every mode, because every input keeps the same driving cell and
OpenSTA computes slews on held nets too.

============  =======  =====================================  =========================
level         mode     worst slew before (P1, P5)             worst slew after (P6, P7)
============  =======  =====================================  =========================
vrf_quadrant  func     666.6 ps, ``_27707_/C``                282.8 ps, ``place5634/A``
vrf_quadrant  capture  666.6 ps, ``_27707_/C``                282.8 ps, ``place5634/A``
vrf_quadrant  shift    666.6 ps, ``_27707_/C``                282.8 ps, ``place5634/A``
vrf_top       func     1,092.0 ps, ``scan_enable_tier3_0/A``  315.9 ps, ``place16603/A``
vrf_top       capture  1,092.0 ps, ``scan_enable_tier3_0/A``  315.9 ps, ``place16603/A``
vrf_top       shift    1,092.0 ps, ``scan_enable_tier3_0/A``  315.9 ps, ``place16603/A``
============  =======  =====================================  =========================

Before, in shift mode::

    _27707_/C                             320.00  666.63 -346.63 (VIOLATED)
    scan_enable_tier3_0/A                 320.00 1092.00 -772.00 (VIOLATED)
    u_port_reset_sync/_5_/A2              320.00  396.18  -76.18 (VIOLATED)

After, from the stages' own reports (the ``-violators`` listings are empty in
all three modes)::

    place5634/A                           320.00  282.79   37.21 (MET)
    place16603/A                          320.00  315.91    4.09 (MET)

Setup at SS in func did not get worse:

============  ==========  ==========  ==========  ==========
level         WNS before  WNS after   TNS before  TNS after
============  ==========  ==========  ==========  ==========
vrf_quadrant  -17.3 ps    -17.3 ps    -0.28 ns    -0.28 ns
vrf_top       -16.6 ps    -15.5 ps    -0.06 ns    -0.09 ns
============  ==========  ==========  ==========  ==========

The top gained 165 cells (131,464 um2 of design area against 131,415). Its worst
path is still the texture bus's climb, now ending at ``input_data[430]``. The top's
slew margin is only 4 ps, so any later move of ``place16603`` should be checked.
Shift-mode setup is unchanged (-17.3 ps in the partition, met in the top). Hold
was not judged here.
