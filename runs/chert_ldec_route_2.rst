..
   ---------------------------------------------------------------------------
   chert_ldec_route_2.rst : clean build of both levels with the committed flow
   ---------------------------------------------------------------------------

==================================================
chert_ldec_route_2: both levels from a clean build
==================================================

1. Setup
========

Both levels were built by ``make chert_ldec-gds ldec_partition-views`` from
commit 171830d into an empty build folder: the partition through GDS and its
three timing views, each from a session with its corner alone, then the top
on those views. Every stage ran from the committed scripts, so this is the
layout that the sign-off runs of that commit read. The picture of the routed
top is ``chert_ldec_route_2.png`` and that of the partition
``ldec_partition_route_2.png``.

2. Changes since chert_ldec_route_1
===================================

The first clean build of this session showed what the earlier records had
from scratch copies only. Each fix below went into the committed flow.

* **Router noise cures.** The hook that turns off the router's own noise
  cures at the top's global route was not in the committed hook file. Built
  without it, the top left 61 router violations in the spine and its
  extraction stopped on 84 shorts. With the hook the route is clean.
* **RAM clock leaves.** Each top RAM is hung on the nearest leaf of the
  tree, and the nearest leaf of any clock put the edge table RAM on
  ``pclk``. Sign-off's crossing check then found 583 unlisted crossings. The
  leaf must now come from the RAM's own clock port.
* **Reset bypass.** The scan-mode bypass of the reset synchronizers mapped to
  a gate that kept a term of the raw pin under the functional case value,
  so the raw reset reached 1,248 flops and the partitions' reset pins. Scan
  mode now holds the synchronized reset inactive (RTL commit 8c59e18).
* **Scan order.** A chain ran from the DFI row, which the tree reaches early,
  into a late flop, and the shift path needed eleven hold buffers and missed
  the flow's setup by 8.2 ps. The DFI row's flops now come last in the order.
* **Hold repair.** Hold buffers on the partition's inputs took its setup to
  -2.3 ps after extraction. Hold repair now keeps the route stage's setup
  margin.
* **Partition grid.** Denser M5 straps over the rows and the RAMs (run
  ldec_partition_grid_1).

3. Results
==========

The figures below come from the stage reports at SS with the 5% derates,
with extracted parasitics at the final stage.

==========================  ======================  ======================
Figure                      ldec_partition          chert_ldec
==========================  ======================  ======================
Die                         116.10 x 178.20 um      312.228 x 383.40 um
Setup slack (flow, SS)      +0.3 ps                 +29.7 ps (clk)
Hold slack (flow, SS, FF)   +9.4 ps                 +9.8 ps
Utilization                 61%                     80% (partitions in)
Signal wire                 375,820 um              970,943 um
Vias                        476,251                 768,845
Instances after routing     51,717                  66,079 with 678 hold
                                                    buffers
Router violations           0                       0
Flow check                  0 failed                0 failed
==========================  ======================  ======================

The flow check found no unconstrained endpoint, constraint warning,
unmatched constraint, illegal cell, open or unconnected supply at either
level. The top's SLVT share is 13.3% of its cells and the partition's 2.9%.

4. Not checked here
===================

Sign-off of this layout is recorded in ldec_partition_signoff_2 and
chert_ldec_signoff_2.
