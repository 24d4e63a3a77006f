..
   ---------------------------------------------------------------------------
   chert_ldec_place_1.rst : first placement of the top level
   ---------------------------------------------------------------------------

=======================================
chert_ldec_place_1: first top placement
=======================================

1. Setup
========

The top RTL at commit 617cdd0 was synthesized at SS with the RVT, LVT and
SLVT libraries, the partition as a black box, and laid out through
floorplan, power grid, scan swap, timing-driven global placement, design
repair and setup repair. The DDR4 scheduler and the DFI output row were not
written yet. Nothing read the write buffer, so synthesis removed its four
RAMs, and the bottom edge row had no registers to hold. The run therefore
placed 15 of the 19 top macros and left out the write-buffer count check and
the DFI row region of the floorplan script. Scan chains are stitched at the
clock tree stage and were not stitched here.

The partition stood in as early views written from its placed database:
an abstract that blocks M1 to M6 over its outline, and Liberty models from
placement estimates with ideal clocks. Every figure at a partition port
rests on these views and is an estimate. The picture of the placed top is
``chert_ldec_place.png`` (supply mesh and region boxes hidden).

2. Outline
==========

The outline is derived from the partition view and the spine as follows.

======================  ===========  ========================================
Figure                  Value        Derivation
======================  ===========  ========================================
partition               123.12 x     partition outline, long edge vertical
                        184.14 um
spine width             80.03 um     1,482 sites, the plan's 80 um
edge rows               10.8 um      40 rows each at the top and bottom edge
die width               326.27 um    2 x 123.12 + 80.03
die height              389.88 um    2 x 184.14 + 2 x 10.8
shifter strip           14.58 um     a slice of about 4,400 cells (1,200 um2)
                                     fills 14.58 x 184.14 um to 45%
bump mesh               45 um        M8 and M9 straps 1.6 um wide, VDD M9 at
                                     x = 11.25 + 45k, VSS half a pitch east
======================  ===========  ========================================

3. Synthesis
============

The flat netlist has 30,792 cells, 6,680 registers and 8,222 um2 of cell
area. A second run that keeps every module apart gives the counts per unit
below, against the plan's estimates. It adds up to more than the flat
netlist.

=================  =======  =================  ==============================
Unit               Cells    Plan estimate      Note
=================  =======  =================  ==============================
cyclic_shifter     19,378   12,000             4 x 2,575 source rotators,
                                               4 x 1,875 destination selects,
                                               1,582 unload select
layer_sequencer    5,179    4,500
core_regs          2,914    2,500 (with        counters and core-side
                            apb_regs and       registers
                            scrub log)
apb_regs           1,954
unload             2,498    2,500
ingest             942      1,000
frame_staging      415      800
spine_pipeline     398      3,500              most pipeline registers sit
                                               inside the shifter slices
write_buffer       33       600                RAMs removed, nothing reads
                                               them yet
glue and resets    244
total              33,955   31,000             without scheduler, SEC-DED
                                               and DFI row (3,600 planned)
=================  =======  =================  ==============================

The shifter is 62% over its estimate. With the scheduler, SEC-DED and DFI
row at their planned 3,600 cells the top will stand near 37,500 cells
kept apart, about 21% over the plan's 31,000.

4. Results
==========

The following lines come from the placement report at SS with the 5%
derates, from placement estimates with ideal clocks.

::

   wns max 0.0
   tns max 0.0
   worst slack min -6.1
   vt share RVT 74.8% LVT 13.0% SLVT 12.2%
   [INFO DPL-0007] Movable instances area: 5691.30 um^2
   clk period_min = 750.77 fmax = 1331.97

The worst paths of the clk group are listed below.

=====================================================  =======  ==========================================
Path                                                   Slack    Content
=====================================================  =======  ==========================================
``u_partition_2`` to ``scan_out[15]``                  +59 ps   300 um from the partition's control pins
                                                                to the top edge
``dfi_init_complete`` to ``stat_init_complete``        +64 ps   455 ps port budget, then two cells
partition ``bank_rdata`` to ``u_source_1.rotated``     +108 ps  136 ps out of the view, 186 ps of
                                                                buffers, six rotator levels
staging RAM to ``u_destination_1.lane_wdata``          +92 ps   load path from the centre column to the
                                                                strip beside the partition
``u_destination_0.lane_wdata`` to ``u_partition_0``    +416 ps  destination register to the partition pin
=====================================================  =======  ==========================================

The top's cells take 5,691 um2, 18% of the 32,276 um2 that the core leaves
beside the partitions. The spine holds them in its upper two thirds, and
the lower third waits for the write buffer, unload, SEC-DED and scheduler.
The shifter registers stand in their strips within about 40 um of
mid-height, because every destination slice takes all four sources.

The early sign-off run on this placed DEF, with the early partition views,
gave SIGNOFF PARTIAL: lock, placement (taps), constrained, exceptions and
sdc passed, with the 6,644 scan inputs noted as not yet driven. It ran from
a copy of the project whose bench pending list was merged into
signoff/pending, because the command stops with SIGNOFF ERROR while the
project keeps two pending lists.

::

   PASS  constrained  19 of 19 items passed, 141 s
   PASS  exceptions   3 of 3 items passed, 141 s
   PASS  sdc          21 of 21 items passed, 141 s
   SIGNOFF PARTIAL chert_ldec (not signed off): 5 passed

5. Causes and fixes
===================

Two faults were found and fixed on the way to this run.

The functional constraints gave every scan port 4 ns against clk, which an
833 ps cycle cannot hold at a chain's first and last flop. Placement showed
-3,758 ps at ``scan_out[8]``, and repair strung eleven buffers on that
path. The clk chains now get 100 ps in and 150 ps out, and the pclk chain
keeps 4 ns on pclk. The early run then failed the sdc check for want of a
port entry for the scan ports in the functional mode, and for an output
delay on ``dfi_init_complete`` in the shift constraints. Both were added or
mended in the top's own files.

The scan swap replaces each flop by a new instance of the same name, and
the new instance belongs to no region. The shifter regions were then empty
boxes, which the placer treated as fences, so the shifter registers stood
just outside their strips. A swap that hands each flop's group to its
replacement puts them inside. That change belongs in the common scan swap
script and was only applied to this run's copy of it. The table below
gives the three runs. The first two were synthesized from the RTL before
commit 617cdd0, which decodes the shifter's selects a cycle ahead.

==============================  ===================  ===================  ===================
Run                             WNS (ps)             TNS (ns)             Shifter registers
==============================  ===================  ===================  ===================
scan ports at 4 ns              -3,758               -146.3               outside the strips
scan budgets mended             0 (+68 worst path)   0                    outside the strips
regions kept through the swap   0 (+59 worst path)   0                    inside the strips
==============================  ===================  ===================  ===================

6. Not checked
==============

The write buffer, scheduler, SEC-DED and DFI row were not placed, so the
lower spine, the DFI row's region and the DFI port budget against the clock
pin are untried. The figures at partition ports rest on early views with
ideal clocks. Clock tree, scan stitch, hold repair, routing, parasitics,
the power grid's drop and the M5 and M6 straps' via rules above the RAMs
were not reached.
