..
   ---------------------------------------------------------------------------
   flat_timing_2.rst : both levels timed flat on the clean build
   ---------------------------------------------------------------------------

======================================================
flat_timing_2: both levels timed flat, clean build
======================================================

1. Setup
========

``make flat-timing`` ran as in ``flat_timing_1`` on the layouts of
``chert_ldec_route_2`` (commit 171830d): the top's and the partition's final
netlists linked together, the top's SPEF and the partition's SPEF read once
for each instance, one session for each corner.

2. Results
==========

Each corner took about 20 s. The lines below come from the reports. ::

   flat timing at slow (SS)
   Found 396 unannotated drivers.
   Found 0 partially unannotated drivers.
   setup WNS      28.7 ps  TNS        0.0 ps
   hold  WNS      18.6 ps  TNS        0.0 ps
   PASS: flat timing at slow
   flat timing at fast (FF)
   hold  WNS       9.4 ps  TNS        0.0 ps
   PASS: flat timing at fast

The count of unannotated drivers is that of flat_timing_1, where they were
unused carry outputs of adders with no load; they were not listed again in
this run. The worst setup endpoint is the same posterior
register in lane 5 of all four partitions
(``g_lane[5].u_lane.posterior_new[6]``, +28.7 ps). The worst hold path at
FF runs between two ``bank_rdata`` port registers of every partition along
the scan chain (+9.4 ps), and at SS into the shifter's source register
``u_source_0.rotated[219]`` (+18.6 ps).

The table compares the two runs.

=====================  ==============  ==============
Figure                 flat_timing_1   flat_timing_2
=====================  ==============  ==============
Setup WNS, SS          +25.9 ps        +28.7 ps
Hold WNS, SS           +23.4 ps        +18.6 ps
Hold WNS, FF           +9.7 ps         +9.4 ps
=====================  ==============  ==============

3. Not checked
==============

The shift mode was not timed flat. Paths through the RAMs use their
typical-only views.
