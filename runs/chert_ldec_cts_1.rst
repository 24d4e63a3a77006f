..
   ---------------------------------------------------------------------------
   chert_ldec_cts_1.rst : first clock tree of the top level
   ---------------------------------------------------------------------------

=========================================
chert_ldec_cts_1: first top clock tree
=========================================

1. Setup
========

The clock tree stage of the top (``flow/chert_ldec.cts.tcl``) ran on the
placement of ``chert_ldec_place_2`` with the partition views written from
the partition's own clock tree. It builds the main tree from the clock pin
at the bottom centre, then the DFI branch, hangs each RAM on the register
tree two levels above its leaves, stitches the scan chains along the
leaves, reads the SDC again with ``clock_tree_built`` set and repairs setup
and then hold at both corners with a 10 ps margin.

2. Results
==========

The lines below come from the stage report at SS with the 5% derates,
placement estimates and propagated clocks.

::

   wns max 0.0
   tns max 0.0
   worst slack min 10.0
   vt share RVT 71.9% LVT 18.8% SLVT 9.3%
   [INFO RSZ-0032] Inserted 313 hold buffers.

The clock arrives at each group of sinks as follows (late at SS, early at
FF, derates included).

==================  =======  ==============  ==============  ===============================
Sinks               Pins     Late (ps)       Early (ps)      Note
==================  =======  ==============  ==============  ===============================
DFI row             178      131 to 143      68 to 79        own branch, 12 SLVT buffers
spine registers     7,180    556 to 692      271 to 331      556 is the early reset flop
RAMs                15       617 to 651      296 to 318      two levels above the leaves
partition pins      4        277 to 294      140 to 153      views add 355 to 414 late
pclk registers      486      343 to 348      176 to 186      tree of its own
==================  =======  ==============  ==============  ===============================

The clock pin itself is reached 26 ps after the edge, because the SDC
drives it with a BUFx4, so the DFI row sees the edge 105 to 117 ps after the
pin. The worst DFI output (``dfi_wrdata[83]``) then meets its 455 ps
budget with 41 ps to spare.
The partitions' registers stand 632 to 708 ps after the edge, beside the
spine's 620 to 692.

3. Causes and fixes
===================

The first tree was built against the views written from the partition's
placement. Their clock pin carried the whole unbuffered clock net
(``capacitance : 2421.8689``), so the partition pins arrived at 2,000 ps
and the tree reported 2,119 ps of skew. Views written from the partition's
own clock tree (11.3 fF at the clock pin, with its insertion delay) cured
that. The early view script now reads the partition's clock tree database
where it exists, which gave 10.6 fF and 370 to 430 ps of insertion delay.

The DFI branch built from the common RVT buffers reached the row at 240 ps,
above the plan's 120 ps from the pin. SLVT buffers and clusters wide enough
for two byte lanes give two levels below the root, at 143 ps.

``dfi_init_complete`` was captured by a register on the main tree, 560 ps
after the pin. With no minimum delay at the port, hold repair strung 20
delay cells on it and setup then missed by 200 ps. That register feeds only
a synchronizer into ``pclk``, so it now stands in the DFI command group and
is clocked by the early branch, where four delay cells close its hold.

Every path from the synchronized core reset to the DFI command registers
missed once the row was clocked early::

   u_dfi_outputs.dfi_address[16]$_DFF_P_/D  911.39  961.33  -49.93 (VIOLATED)

The last stage of the core reset synchronizer now takes its clock two
levels up its branch, 140 ps sooner, and its worst hold slack at FF went
from 61 to 18 ps. The proper fix is a reset register of the row's own in
``dfi_outputs``, which has been asked of its owner.

``scan_en`` is free in the flow, so its paths to the far ``pclk`` flops
were timed against the mean clock arrival as input delay and missed by
208 ps. Both sign-off modes hold ``scan_en`` by case analysis, so the stage
sets a false path for setup from it before repair.

The table below gives the runs in order.

=====================================  ===========  ===========  ==========
Run                                    WNS (ps)     DFI row      Hold
                                                    late (ps)    buffers
=====================================  ===========  ===========  ==========
views from the partition's placement   -3,613       254          not counted
views from the partition's tree        -208.6       227          408
SLVT DFI branch, scan_en setup cut     -44.8        150          409
write buffer low in the spine          -43.6        162          369
DFI clusters for two levels            -49.9        149          367
core reset launched two levels early   0.0          143          313
=====================================  ===========  ===========  ==========

4. Not checked
==============

Clock skew and latency are from placement estimates. The shift mode, the
four-state check and sign-off's clock checks were not run on this tree.
The chains mix registers of the DFI branch with those of the main tree
where a leaf order puts them side by side, and the hold buffers of those
shift paths are counted above.
