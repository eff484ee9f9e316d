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
