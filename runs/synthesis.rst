First synthesis
===============

Both levels were synthesized with ``make synth-quadrant`` and ``make synth-top``
(ORFS, Yosys with the slang frontend, slow corner, 1 ns target). The partition
maps its eight SRAMs as macros. The top maps its four texture SRAMs as macros and
keeps ``vrf_quadrant`` as a black box. Flops map to DFFHQN, because DFFHQx4 is
barred and has no scan twin. The RTL was the state of the checkout at the time of
the run, with ``COLLECTOR_ENTRIES`` at 2.

Cell counts
-----------

Counts include the macros. Cell area is the standard cells alone, without the
SRAMs (1,517.6 um2 each in the Liberty view).

==============  ======  ==============  ===========  =====  ====  ==========
level           cells   standard cells  cell area    flops  ICGs  planned
==============  ======  ==============  ===========  =====  ====  ==========
``vrf_quadrant``  18,710  18,702          2,386 um2    3,850  23    21,000
``vrf_top``       29,840  29,832          4,593 um2    7,450  86    16,000
==============  ======  ==============  ===========  =====  ====  ==========

The lines from Yosys's ``stat`` (``reports/synth_stat.txt``)::

    18710 1.45E+04 cells
     3850  1122.66   DFFHQNx1_ASAP7_75t_L
        8 1.21E+04   fakeram7_64x256
    Chip area for top module '\vrf_quadrant': 14525.377900

    29840 1.07E+04 cells
      315   119.41   DFFASRHQNx1_ASAP7_75t_L
     7135 2.08E+03   DFFHQNx1_ASAP7_75t_L
        4 6.07E+03   fakeram7_64x256
    Chip area for top module '\vrf_top': 10663.452080

The partition is 11% under its plan, and its cell area is below the 2,800 to
3,000 um2 that the first floorplan assumed. The top is almost twice its plan.
Of its 29,840 cells, 21,116 are in ``vrf_texture_buffer``, mostly the metadata
and ordering state of the 64 entries. Both stay under sign-off's size bar of 1.5
times the locked counts (63,000 and 48,000).

Collector entries
-----------------

We synthesized the partition with each accepted value of ``COLLECTOR_ENTRIES``,
by setting ``VRF_COLLECTOR_ENTRIES`` on the command line. The top changes by
under 100 cells between them.

=================  ======  ===========
entries per slot   cells   cell area
=================  ======  ===========
1                  17,510  2,138 um2
2                  18,710  2,386 um2
3                  21,444  2,710 um2
=================  ======  ===========

Three entries come nearest the planned 21,000 cells and 2,800 to 3,000 um2. One
entry is out anyway, since it halves the issue rate.

Threshold voltages
------------------

The libraries are LVT, RVT and SLVT, with LVT first so that flops and clock
buffers are LVT. In the first run ABC took an SLVT cell wherever one had the
same area as the LVT cell, which gave the partition 40% SLVT against the limit
of 35%, for almost no slack. SLVT is now barred in synthesis (``DONT_USE_CELLS``
in the Makefile) and its libraries stay loaded, so timing repair can still use
it.

==============  ==========  =====  ===========  ==========
level           SLVT        SLVT   worst slack  cell area
==============  ==========  =====  ===========  ==========
``vrf_quadrant``  allowed   40.2%  +362 ps      2,397 um2
``vrf_quadrant``  barred     0.0%  +344 ps      2,386 um2
``vrf_top``       allowed   19.6%  -243 ps      4,634 um2
``vrf_top``       barred     0.0%  -211 ps      4,593 um2
==============  ==========  =====  ===========  ==========

Slack is from OpenSTA on the netlist in functional mode, with ideal clocks and
no wires, and the top read a timing model written from the partition's own
netlist.

Timing at synthesis
-------------------

The partition's worst path runs from ``command_write_texture`` through the write
data select and lane merge to the SRAM's ``wd_in`` pins, with 344 ps to spare.
The top misses by 211 ps (TNS -23.6 ns) on paths from the op input register
through the texture buffer's register match to ``entry_draining`` and
``drain_0_select``, 28 cells deep::

    u_sequencer/input_source_1[1]$_DFF_P_/QN       73.18
    ...
    u_sequencer/u_texture_buffer/_35681_/Y       1161.25
    u_sequencer/u_texture_buffer/entry_draining[50]$_SDFFE_PP0P_/D
    -210.94   slack (VIOLATED)

Placement adds wire delay on top of that, so this path needs an RTL change (a
register between the match and the drain decision) rather than repair.

Not checked here: hold, which waits for the clock tree, and the shift and capture
modes beyond reading their constraints, which load without warnings at both
levels.
