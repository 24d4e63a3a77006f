..
   ---------------------------------------------------------------------------
   chert_ldec_route_1.rst : first detailed route of the top level
   ---------------------------------------------------------------------------

==============================================
chert_ldec_route_1: first top detailed route
==============================================

1. Setup
========

Both levels were built from synthesis in a scratch folder with the
committed scripts: the partition through its GDS and hand-off views, then
the top through floorplan, power grid, scan swap, placement, clock tree,
global and detailed routing, fill, extraction and the GDS merge. The
partition's GDS is merged into the top's as a macro, and the kit's RAMs and
register files stay empty cells. Signals route on M2 to M7, and M8 and M9
carry only the supply mesh. The picture of the routed top is
``chert_ldec_route.png``.

The runs below took the router's hook for nets into blocks (section 3) from
a scratch copy of the hook file. The committed hook file does not define it
yet, and a clean build with it routes without violations but misses setup
(last row of the table in section 3).

2. Results
==========

The lines below come from the stage reports at SS with the 5% derates,
global routes at the route stage and extracted parasitics at the final one.

::

   3_place  wns max 0.0   tns max 0.0   worst slack min -0.1  vt share SLVT 10.2%
   4_cts    wns max 0.0   tns max 0.0   worst slack min 10.1  vt share SLVT 9.0%
   5_1_grt  wns max 0.0   tns max 0.0   worst slack min 10.1  vt share SLVT 12.0%
   6_final  wns max 0.0   tns max 0.0   worst slack min 9.7
   worst setup endpoint  u_frame_staging.g_ram[7].u_sram.u_macro/wd_in[11]  slack 32.78

These figures are from the layout after the sign-off fixes of
``chert_ldec_signoff_1``, which moved a few cells at the reset
synchronizers and on ``scan_mode``'s nets.

The router left no violation, and its report file is empty. The table
below gives the routed layout's main figures.

======================  ==================================
Figure                  Value
======================  ==================================
Die                     312.23 x 383.40 um (119,708 um2)
Instances               62,666 before fill
Signal wire             927,209 um (M5 249,345, M3 181,677)
Vias                    708,548
Setup slack (SS)        +32.8 ps
Hold slack (SS, FF)     +9.7 ps
Router violations       0
======================  ==================================

3. Causes and fixes
===================

**Buffers on nets into blocks.** The first global route added 14,174
buffers in two slew repairs, and took setup from met at the clock tree to
-19.2 ps. Of the nets that the global router took over a partition there
were only 75, so the buffers were not on wires over the partitions. They
stood in the spine, on nets into the partitions' and RAMs' pins, and came
from a crosstalk margin that the router adds to such nets of its own
accord. No Liberty or SDC limit asks for it: with it turned off, the same
clock tree database needed one slew buffer and met setup. The top's global
route stage now calls ``repair_to_limits_only`` ahead of its repairs. The
procedure does nothing by default, and the tool's hook file is to turn the
margin off there.

**Partition seam.** The upper partitions stood 24 nm above the lower pair,
and their supply rails and edge shapes met across the seam::

   violation type: Short
        srcs: inst:u_partition_0 inst:u_partition_2
   violation type: Metal Spacing
        srcs: inst:u_partition_0 inst:u_partition_2
        bbox = (0.0000, 189.0090) - (38.2860, 189.0150) on Layer M1

A gap of four rows cleared those but moved the upper pair off the M6 strap
period. The spine's M6 straps then ran into the partitions' reserved M6
windows, and their vias to M7 clashed with those of the partitions' own
supply pins (20 cut spacing faults on V6 and one on M6). The gap is now one
strap period (5.4 um), so both pairs line up with the spine's straps.

**RAM pairs.** The staging and write-buffer RAMs stood back to back with no
gap, and their M4 obstructions broke spacing along the shared edge. The
east column now stands five sites off.

**Edge pins.** Pins on the top and bottom edges fell on tracks under the
ends of the M5 straps, which stop short of the die edge (14 spacing faults
to VDD). A pin on such a track now moves east to the next clear one.

**Placement.** The common placement stage timed ``scan_en``'s setup paths,
which both sign-off modes hold by case analysis. The top's own stage cuts
them as its later stages do, and placement went from -68.5 ps to met.

**Clean build.** In an empty build folder the make rules chose the early
partition views, because the partition's own abstract did not exist yet
when make read them. The early abstract blocks every layer over the
partitions, and the first global route stopped with congestion in the
spine beside the staging RAMs. The floorplan now always waits for the
partition flow's own views.

The table below gives each step on the way.

=====================================  ==========  =========  ==========  ==========
Run                                    Global      Slew       Router      Extracted
                                       route WNS   buffers    violations  WNS
=====================================  ==========  =========  ==========  ==========
committed flow at the start            -19.2 ps    14,174     147         not run
margin off, same clock tree            met         1          not routed  not run
and seam 1.08 um, RAM gap, edge pins   met         2          21          not run
and seam one M6 strap period           met         1          0           met
same, committed hook file (margin on)  -92.2 ps    16,777     0           -34.3 ps
=====================================  ==========  =========  ==========  ==========

4. Not checked
==============

DRC, LVS, antennas, the power grid's drop and the shift mode's timing were
not run on this layout. The partition has no typical view from its own
flow, so one was written from its final database for sign-off. The
committed flow reproduces these figures only once the hook file turns the
router's margin off.
