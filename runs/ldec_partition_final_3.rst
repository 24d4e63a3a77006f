..
   ---------------------------------------------------------------------------
   ldec_partition_final_3.rst : LVT clock tree, setup met at SS
   ---------------------------------------------------------------------------

==============================================
ldec_partition_final_3: LVT clock tree
==============================================

1. Cause
========

The last misses of ``ldec_partition_final_2`` were three ``lane_wdata``
inputs, which looked clocked 60 ps ahead of the mean arrival. Most of that
was not skew. With the derates, the port delay's reference register is
taken late (x1.05) and the capture register early (x0.95), and the two
share only the first levels of a tree with 370 to 390 ps of insertion
delay. A probe of the clock tree stage found the capture register 24 ps
after the mean by its late arrival, and the derates took about 37 ps from
the path. Delaying early input registers with buffers of their own was
tried first and found none more than 20 ps ahead of the mean, so it was
dropped.

2. Fix
======

The tree is built of LVT buffers (BUFx4, BUFx8 and BUFx12 with a BUFx16f
root, and the RAMs' own drivers), which cuts the insertion delay and with
it the share that the derates take. LVT cells are free under the
specification.

3. Results
==========

The table below compares the runs before and after on the same RTL
(commit ed42693) and outline. Sign-off figures come from its slack and
electrical checks, which pass in both modes at all three corners.

===============================  =================  =================
Figure                           RVT tree           LVT tree
===============================  =================  =================
Clock latency (tree)             371 to 393 ps      254 to 288 ps
Setup WNS, SS (flow, extracted)  -0.5 ps            0.0 ps
Worst port input path            -0.5 ps            +9.3 ps
Hold WNS (flow, extracted)       +6.7 ps            +9.7 ps
Setup WNS, SS (sign-off)         -3.6 ps            +22.3 ps
Setup WNS, TT (sign-off)         met                +91.8 ps
Hold WNS, FF (sign-off)          +7.3 ps            +8.2 ps
Electrical (sign-off)            13 of 13           13 of 13
Hold buffers                     about 4,000        about 2,700
Routed utilization               62.1%              61.4%
Router violations                0                  0
SLVT share                       4.5%               3.0%
===============================  =================  =================

The routed utilization fell with the hold buffers, and stays within the
62 +- 1% that the floorplan check holds it to, so the outline was kept.
Sign-off's clock check passes all 10 items on this layout, the spread of
the port registers about the mean arrival and the clock slew among them.
The same run failed only on the stale pending row for setup, which was
then removed.

4. Not checked
==============

Flat timing with the top, and the sign-off checks beyond slack,
electrical and clocks (DRC, LVS, antennas, grid, IR drop, equivalence
among them), were not run on this layout.
