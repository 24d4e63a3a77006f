..
   ---------------------------------------------------------------------------
   chert_ldec_views_1.rst : top on the partition's hand-off views
   ---------------------------------------------------------------------------

=============================================
chert_ldec_views_1: top on the hand-off views
=============================================

1. Setup
========

The partition flow wrote its hand-off views from its final database (the
abstract and the slow and fast Liberty), and the top was switched to them
and run again from synthesis through floorplan, placement, the clock tree
and global routing with the committed scripts. The top reads these views
by itself once the abstract exists, and takes the partition's size
(117.18 x 176.04 um) from it. The picture of the placement is
``chert_ldec_place.png``.

2. Results
==========

The lines below come from the stage reports at SS with the 5% derates.

::

   3_place  wns max -68.5    tns max -146.9    worst slack min 1.9   SLVT 6.1%
   4_cts    wns max 0.0      tns max 0.0       worst slack min 10.0  SLVT 7.5%
   5_1_grt  wns max -19.2    tns max -69.9     worst slack min 10.0  SLVT 21.1%
   [INFO GRT-9010] 2118 gcell edges exceed the adjusted capacity by 2594 tracks; all have free tracks.

At placement every path below -5 ps ends at a partition's ``scan_en`` pin,
which the flow times only because it leaves ``scan_en`` free. Without
those paths the worst is -4.9 ps at a destination slice of the shifter.
No global routing edge exceeds its real track count. The clock reaches
each group of sinks as follows (late at SS, early at FF).

==================  =======  ==============  ==============
Sinks               Pins     Late (ps)       Early (ps)
==================  =======  ==============  ==============
DFI row             180      136 to 149      71 to 81
spine registers     7,180    478 to 591      251 to 309
RAMs                15       530 to 562      277 to 290
partition pins      4        270 to 285      144 to 159
pclk registers      486      269 to 271      150 to 152
==================  =======  ==============  ==============

The views give the partition an insertion delay of 260 to 321 ps late, so
its registers stand 530 to 606 ps after the edge, beside the spine's 478 to
591 ps. The table below sets this run beside the one on views from a
scratch build of the partition.

=====================================  ============  ============  ============
Partition views                        Placement     Clock tree    Global route
                                       WNS (ps)      WNS (ps)      WNS (ps)
=====================================  ============  ============  ============
scratch build (``chert_ldec_grt_1``)   -122.9        0.0           -27.6
hand-off views of the partition flow   -68.5         0.0           -19.2
=====================================  ============  ============  ============

3. Not checked
==============

The partition flow's views have no typical corner. The shared clock tree
settings were being moved to LVT buffers while this run was made, so the
main tree's latencies above may not repeat. Detailed routing, extraction,
DRC and the power grid's drop were not run.
