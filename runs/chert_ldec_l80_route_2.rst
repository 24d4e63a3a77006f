..
   ---------------------------------------------------------------------------
   chert_ldec_l80_route_2.rst : ECO on the chains' first scan inputs
   ---------------------------------------------------------------------------

=======================================================
chert_ldec_l80_route_2: hold cells on the chains' heads
=======================================================

1. Change
=========

The ECO stage can list the scan pins that a ``scan_in`` port drives through
buffers and hold cells with the ingest inputs, when a level's settings ask
for it (``eco_scan_heads``). The 80-lane top does. The top was rebuilt
from its ECO stage on the layout of chert_ldec_l80_route_1.

2. Results
==========

The ECO stage listed five chain heads and gave the failing one a cell::

   eco: 5 scan chain heads listed with the ingest inputs
   eco: u_ingest.pin_data_q[38]$_DFF_P_/SI hold 13.0 ps (FF), adds HB1xp67,
        hold then 26.0 ps (FF), setup 469.1 ps (SS)
   eco: 48 hold cells added

The timing-only sign-off run (``signoff_probe/chert_ldec_l80_2``) passed::

   PASS  slack        36 of 36 items passed, 257 s
   figures: setup_slack_ns=0.054067 hold_slack_ns=0.003294

Setup was +54.1 ps at SS and hold +3.3 ps at FF, on ``ingest_data[31]``.
The flow check passed every item and routing left no violation.

3. Not checked
==============

The partition under this top kept the two unread FIFO macros and failed
its own sign-off on them (ldec_partition_l80_route_2), so the top was
built again on the refitted partition (chert_ldec_l80_route_3). The 160-lane
top does not set ``eco_scan_heads``, and its ECO stage is unchanged.
