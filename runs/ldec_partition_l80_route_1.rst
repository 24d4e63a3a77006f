..
   ---------------------------------------------------------------------------
   ldec_partition_l80_route_1.rst : router violations at the register files
   ---------------------------------------------------------------------------

===================================================================
ldec_partition_l80_route_1: router violations at the register files
===================================================================

1. Setup
========

The outline was 99.468 x 145.80 um. The west column of posterior and FIFO
pairs stood at x = 54.906 um (FIFOs at 63.334 um), an 8 um channel east of
it, and the east column at 79.722 um. The partition went from synthesis
through global and detailed routing with the common flow.

2. Failure
==========

Global routing warned of congestion over the west column, where only M6
runs east and west over the register files::

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill,
   up to 145% near (60.4, 45.6) um.

Detailed routing stopped after eight rounds::

   [WARNING DRT-9910] 406 violations are left after 8 rounds; this layout does not close.

All of them lay on M4 at the pin edges of the west column: 305 within
0.1 um of x = 71.65 um, the FIFOs' east pin edge, and 69 at x = 54.95 um,
the posteriors' west pin edge. They were corner, end-of-line and metal
spacing between signal stubs and the register files' M4 supply rails. ::

   Corner Spacing    (71.6460, 5.2080) on M4   net:_07850_ net:VSS
   Corner Spacing    (54.9470, 22.6080) on M4  net:VDD net:net2883

The east column's pins, at 79.722 um, had none.

3. Cause and fix
================

The pin-track rule of the 160-lane partition held at both edges: the
posteriors' pin centres stood 6 nm west of an M5 track and the FIFOs'
6 nm east of one. What differed was the position against the partition's
M5 straps, every 2.7 um from 0.3 um. Straps and tracks repeat together
every 10.8 um, and the 160-lane posteriors stand at 59.994 um, 5.994 um
past a multiple of it, where this column stood at 0.906 um past one.
The west column was moved to 49.194 um, 5.994 um past 43.2, which routed
with no violation (ldec_partition_l80_route_2). The floorplan script now
places every register-file column on that grid.

4. Not checked
==============

Why the router fails at the other positions was not found. Only the two
positions above were tried.
