Synthesis
=========

Both levels are synthesized with ``make synth-quadrant`` and ``make synth-top``
(ORFS with the slang frontend, slow corner, 1 ns target for ABC). The partition
maps its eight SRAMs as macros. The top maps its four texture SRAMs as macros and
keeps ``vrf_quadrant`` as a black box. Flops map to DFFHQN, because DFFHQx4 is
barred and has no scan twin. Synthesis is flat, except that the top keeps its
clock muxes, reset synchronizers and command registers as modules. The RTL was
the checkout's state at the time of each run, with ``COLLECTOR_ENTRIES`` at 2.

Cell counts
-----------

Cells include the macros (and, at the top, the four partitions). Cell area is the
standard cells alone, without the SRAMs (1,517.6 um2 each in the Liberty view).
Slack is OpenSTA's on the netlist in functional mode, with ideal clocks and no
wires. The top's slack here counts the partition's first placed timing view. The
comparisons further down read a view written from the partition's netlist
instead, so they show the top's own paths.

==================  ======  ===========  =====  ====  =====  ===========  =======
level               cells   cell area    flops  ICGs  SLVT   worst slack  planned
==================  ======  ===========  =====  ====  =====  ===========  =======
``vrf_quadrant``    15,283  2,158 um2    3,850  23    0%     +341 ps      21,000
``vrf_top``         29,880  4,558 um2    7,459  86    14.8%  -13 ps       16,000
==================  ======  ===========  =====  ====  =====  ===========  =======

The lines from Yosys's ``stat`` (``reports/synth_stat.txt``)::

    15283 1.43E+04 cells
     3850  1122.66   DFFHQNx1_ASAP7_75t_L
        8 1.21E+04   fakeram7_64x256
    Chip area for module '\vrf_quadrant': 14296.865560

    29880 1.06E+04 cells
        4    1.516   DFFASRHQNx1_ASAP7_75t_L
     7455 2.17E+03   DFFHQNx1_ASAP7_75t_L
        4 6.07E+03   fakeram7_64x256
        4        -   vrf_quadrant
    Chip area for top module '\vrf_top': 10631.128220

The partition is 27% under its plan, and its cell area is below the 2,800 to
3,000 um2 that the first floorplan assumed. The top is almost twice its plan. In
the hierarchical run about 21,000 of its cells were in ``vrf_texture_buffer``,
mostly the metadata and ordering state of the 64 entries. Both stay under sign-off's size bar of 1.5
times the locked counts (63,000 and 48,000).

Flat against hierarchical
-------------------------

The first runs kept every module, so that cells would carry their module's name.
That cost the partition 3,400 cells, mostly inverters behind flop outputs that
leave a module, and the top lost 200 ps on paths from the sequencer into the
texture buffer.
Flat synthesis then merged the four command register sets of the top into one,
since they hold equal values, so ``vrf_command_register`` is kept whole now, as
are ``vrf_clock_mux`` (flat, the five clock muxes shared one gate on ``clk``) and
``vrf_reset_sync``. Each pair below was run on the same RTL.

==================  ============  ======  ===========  ===========
level               hierarchy     cells   cell area    worst slack
==================  ============  ======  ===========  ===========
``vrf_quadrant``    every module  18,710  2,386 um2    +344 ps
``vrf_quadrant``    flat          15,283  2,158 um2    +341 ps
``vrf_top``         every module  30,317  4,592 um2    -205 ps
``vrf_top``         flat          29,516  4,499 um2    -7 ps
==================  ============  ======  ===========  ===========

The flat top in this table still had the merged command registers. Keeping them
whole left the top's own worst slack at -7 ps.

Threshold voltages
------------------

The libraries are LVT, RVT and SLVT, with LVT first so that flops and clock
buffers are LVT. ABC takes an SLVT cell wherever it has the same area as the LVT
one. In the partition that gave 35.8% SLVT, over the limit of 35%, for slack the
partition does not need, so the partition's synthesis bars SLVT and leaves it to
timing repair. The top keeps it.

==================  =======  =====  ===========
level               SLVT     share  worst slack
==================  =======  =====  ===========
``vrf_quadrant``    allowed  35.8%  +396 ps
``vrf_quadrant``    barred   0%     +341 ps
``vrf_top``         allowed  15.6%  -7 ps
``vrf_top``         barred   0%     -37 ps
==================  =======  =====  ===========

Collector entries
-----------------

We synthesized the partition with each accepted value of ``COLLECTOR_ENTRIES``,
by setting ``VRF_COLLECTOR_ENTRIES`` on the command line (flat, SLVT barred).
The top changed by under 100 cells between two and three entries.

=================  ======  ===========  ===========
entries per slot   cells   cell area    worst slack
=================  ======  ===========  ===========
1                  14,083  1,911 um2    +341 ps
2                  15,283  2,158 um2    +341 ps
3                  18,017  2,484 um2    +340 ps
=================  ======  ===========  ===========

Three entries come nearest the planned 21,000 cells and 2,800 to 3,000 um2. One
entry is out anyway, since it halves the issue rate.

Timing at synthesis
-------------------

The partition's worst path runs from ``command_write_texture`` through the write
data select and lane merge to the SRAMs' ``wd_in`` pins. In shift and capture
mode its slack is the same.

The top misses by 7 ps on its own, from the ``texture_mask`` port through the
all-lanes test straight into the 64 entries' ``partial`` flags (fanout 64, not
yet buffered)::

    550.00  550.00 v input external delay
     54.29  604.29 v texture_mask[26] (in)
    ...
    153.14  945.87 v _48243_/Y (AO221x1_ASAP7_75t_SL)
             -6.77   slack (VIOLATED)

This input is not registered at the boundary. With the partition's placed view
the worst path becomes the command register into the partition's
``command_write_mask`` pins (-13 ps), because the view still needs 632 ps of the
cycle behind those pins where its budget is 620.

Not checked here: hold, which waits for the clock tree, and any effect of wires.
