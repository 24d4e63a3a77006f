..
   ---------------------------------------------------------------------------
   chert_ldec_l80_route_3.rst : 80-lane top on the refitted partition
   ---------------------------------------------------------------------------

=============================================================
chert_ldec_l80_route_3: 80-lane top on the 12-macro partition
=============================================================

1. Setup
========

The top was built again by ``make chert_ldec_l80-gds`` on the partition of
ldec_partition_l80_route_3 (92.610 x 145.80 um), with the ECO change of
chert_ldec_l80_route_2. The die is 265.248 x 318.60 um (84,508 um2), and
the bump feed points of the sign-off configuration were written for it by
``scripts/bump_sources.py --level chert_ldec_l80 --die-def
build/chert_ldec_l80/6_final.def`` (42 VDD and 35 VSS bumps).

2. Results
==========

The flow figures come from the stage reports at SS with the derates, the
final ones one corner a session. The sign-off figures come from the
timing-only run ``signoff_probe/chert_ldec_l80_3``, which passed all five
checks.

===========================  ===============================================
Figure                       Result
===========================  ===============================================
Design area, placed          65,633 um2 (78%), overflow 0.095
Hold after the tree          +10.0 ps
Global route                 201 gcell edges over the adjusted capacity,
                             all with free tracks
Setup WNS, TNS (flow)        0.0 ps, 0.0 ns at every stage
Hold (flow, final)           +24.4 ps at SS, +9.7 ps at FF
ECO stage                    0 of 73 inputs short of setup, 16 hold
                             cells added, 5 chain heads listed
Router violations            0 (route and ECO)
Setup, sign-off, SS          +40.1 ps
Setup, sign-off, FF          +252.5 ps
Hold, sign-off, SS           +24.4 ps
Hold, sign-off, FF           +9.4 ps (u_spine_pipeline.source_shift[13]
                             to u_ddr4_scheduler.faw_q[1])
SLVT share                   4.2% (own check)
Flow check                   0 failed
===========================  ===============================================

The tree reached its sinks as listed below (late at SS, early at FF, from
placement estimates, in ps).

==============  =====  ============  ============
Sinks           Pins   Late          Early
==============  =====  ============  ============
DFI row         180    134 to 141    71 to 78
spine           5,919  371 to 466    199 to 249
RAMs            15     398 to 426    214 to 229
partitions      4      209 to 213    116 to 119
pclk            486    213 to 216    117 to 123
==============  =====  ============  ============

The own checks on this build, with ``LANES=80``, passed. ::

   equiv-top         Verdict: EQUIVALENT (exit 0), four threads
   scan-shift-top    PASS: scan_shift chert_ldec_l80: 21 chains pass, 0 fail
   reset-xcheck      1764 clk and 149 pclk cycles checked, 0 unknown samples
   slvt-share        4.2% of the cells (partition 6.4%)
   check_flow        0 failed

The pictures are ``chert_ldec_l80_place.png`` and
``chert_ldec_l80_route.png``.

3. Not checked
==============

Flat timing, the hand-off views and the top's full sign-off are recorded
apart, where they were run. Hold at FF inside the partition (+3.3 ps)
leaves less than the 4 to 6 ps that flat timing has read worse than the
block alone on this kit.
