..
   ---------------------------------------------------------------------------
   ldec_partition_place_1.rst : first placement of the partition
   ---------------------------------------------------------------------------

============================================
ldec_partition_place_1: first full placement
============================================

1. Setup
========

The first partition RTL was synthesized at SS with the RVT, LVT and SLVT
libraries and laid out at the first outline of 123.12 x 184.14 um, through
floorplan, power grid, scan swap, timing-driven global placement, scan stitch,
design repair and legalization. No timing repair, clock tree or routing was
run. The picture of the placed block is ``ldec_partition_place.png``.

Synthesis gave the cell counts below. The per-unit figures come from a second
run that keeps every module apart, so they add up to more than the flat
netlist.

====================  ======  =======  =================
Unit                  Copies  Cells    Plan estimate
====================  ======  =======  =================
check_lane            40      43,800   44,000
message_store         1       2,587    4,000
posterior_bank        1       335      1,500
partition_control     1       301      3,000
v2c_fifo              1       72       1,500
glue and port regs    1       1,518    5,000
total (kept apart)            48,613   63,000
total (flat netlist)          41,606
====================  ======  =======  =================

The flat netlist has 14,543 registers and 11,132 um2 of cell and macro
area. After placement 9.6% of the cells are SLVT, 25.2% LVT and 65.2% RVT.

2. Results
==========

The floorplan check passed every item. The following lines come from the
placement report and the check.

::

   wns max -156.0
   tns max -356613.9
   worst slack min -9.8
   Design area 12839 um^2 57% utilization.
   PASS  placed utilization   56.6% (cells 8585 + macros 4254 um2)
   PASS  M6 reservation       33.2% of M6 tracks blocked for the top
   PASS  scan chains          4 chains (3635, 3636, 3636, 3636 flops)

3. Failing paths and cause
==========================

Three groups of paths miss the clock.

=========================================  ========  ===============================================
Path                                       Slack     Cause
=========================================  ========  ===============================================
``rst_n`` to every lane register           -156 ps   the reset is not registered at the partition edge
                                                     and fans out to 14,500 flops inside the 253 ps
                                                     left by the 580 ps input budget
``u_control.p2_edge_late`` to              -104 ps   the phase-2 edge index fans out to 40 lanes and
``g_lane[*].u_lane.posterior_new``                   then passes the E_new select, the add and the
                                                     saturation in one stage (27 cell levels)
last chain flop to ``scan_out[*]``         -58 ps    the scan outputs carried the 580 ps functional
                                                     budget although they are idle in that mode
=========================================  ========  ===============================================

4. Fixes
========

The scan ports now carry the idle 4 ns budget in the functional mode, like
the top's scan ports. The reset and the phase-2 path need RTL changes in the
partition: a reset register at the edge (one copy per lane group), and a
register between the broadcast edge index and the lane arithmetic or one
copy of the index per lane group. Timing repair at placement was not yet run,
so part of the register-to-register miss may still close in the flow.

5. Not checked
==============

Clock tree, routing, parasitics, the hold repair of the shift paths and the
final utilization were not reached. The outline stays at the first estimate
until timing repair and the tree show the area growth.
