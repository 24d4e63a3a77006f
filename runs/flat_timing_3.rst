..
   ---------------------------------------------------------------------------
   flat_timing_3.rst : both levels timed flat with the new top grid
   ---------------------------------------------------------------------------

===================================================
flat_timing_3: both levels timed flat, new top grid
===================================================

1. Setup
========

``make flat-timing`` ran as in ``flat_timing_2`` on the final layouts of
``chert_ldec_route_3`` (commit 24b4193, after the ECO stage): the top's and
the partition's
final netlists linked together, the top's SPEF and the partition's SPEF
read once for each instance, one session for each corner.

2. Results
==========

The lines below come from the reports. ::

   flat timing at slow (SS)
   Found 386 unannotated drivers.
   Found 0 partially unannotated drivers.
   setup WNS      18.6 ps  TNS        0.0 ps
   hold  WNS      23.7 ps  TNS        0.0 ps
   PASS: flat timing at slow
   flat timing at fast (FF)
   hold  WNS       9.4 ps  TNS        0.0 ps
   PASS: flat timing at fast

The worst setup endpoint is again the posterior register in lane 5 of
every partition (+28.7 ps). Before the ingest leaves moved and the ECO
stage, a run on the layout of commit ae83a3d had its worst setup at an
ingest input register (``u_ingest.pin_data_q[34]``, +18.6 ps). The worst
hold path at FF still ends at a partition's ``bank_rdata`` port register
(+9.4 ps).

=====================  ==============  ==============
Figure                 flat_timing_2   flat_timing_3
=====================  ==============  ==============
Setup WNS, SS          +28.7 ps        +28.7 ps
Hold WNS, SS           +18.6 ps        +20.9 ps
Hold WNS, FF           +9.4 ps         +9.4 ps
=====================  ==============  ==============

3. Not checked
==============

The shift mode was not timed flat. Paths through the RAMs use their
typical-only views. The unannotated drivers were not listed again.
