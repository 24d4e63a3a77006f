..
   ---------------------------------------------------------------------------
   flat_timing_l80_1.rst : 80-lane levels timed flat with the project's SDC
   ---------------------------------------------------------------------------

==========================================================
flat_timing_l80_1: both 80-lane levels timed flat
==========================================================

1. Setup
========

The top of chert_ldec_l80_route_3 was timed flat with its four partitions
(ldec_partition_l80_route_3), each partition with its own SPEF, in both
modes at SS and FF. The hand-off SDC, which the check reads by default,
did not exist, since ``make handoff`` needs both levels' full sign-off
reports. The run therefore read the project's SDC::

   make LANES=80 flat-timing FLAT_SDC_DIR=constraints \
     FLAT_OUT=build/chert_ldec_l80/flat_timing_project_sdc

2. Results
==========

Every driver without full parasitics drives nothing (545 of them, adders'
unused carries and RAM bits that nothing reads), and none drives a timed
net. The figures of each session are listed below.

======  ======  ===============  ===============  ======
Mode    Corner  Setup WNS (ps)   Hold WNS (ps)    Result
======  ======  ===============  ===============  ======
func    SS      +29.6            +24.4            PASS
func    FF                       +8.0             PASS
shift   SS      +4,399.1         +24.4            PASS
shift   FF                       +8.0             PASS
======  ======  ===============  ===============  ======

3. Not checked
==============

With the project's SDC the top's ports count from a mean over every
register, the partitions' too, where sign-off and the hand-off SDC take
the top's own. At 160 lanes that moved the mean about 60 ps and turned
ingest hold negative, so this run does not stand for the check as
``make signoff`` runs it. The run with the hand-off SDC was not made.
