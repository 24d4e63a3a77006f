..
   ---------------------------------------------------------------------------
   chert_ldec_l80_route_1.rst : first 80-lane top, scan input short of hold
   ---------------------------------------------------------------------------

=============================================================
chert_ldec_l80_route_1: first 80-lane top, a scan input short
=============================================================

1. Setup
========

The top was built by ``make chert_ldec_l80-gds`` on the partition of
ldec_partition_l80_route_2 (99.468 x 145.80 um, 14 macros), with the
spine 80.028 um wide and shifter strips of 10.26 um, into a die of
278.964 x 318.60 um. Its stages are those of the 160-lane top.

2. Results
==========

The flow met setup and hold at every stage, with no router violation.

===========================  ======================================
Figure                       Result
===========================  ======================================
Design area, placed          69,657 um2 (78%), overflow 0.092
Hold after the tree          +10.0 ps
Global route                 226 gcell edges over the adjusted
                             capacity, all with free tracks
Setup, hold (flow, final)    WNS 0.0 ps, hold +27.1 ps (SS) and
                             +10.5 ps (FF), one corner a session
ECO stage                    47 hold cells added on ingest inputs
Router violations            0
===========================  ======================================

The tree reached its sinks as listed below (late at SS, early at FF, from
placement estimates, in ps).

==============  =====  ============  ============
Sinks           Pins   Late          Early
==============  =====  ============  ============
DFI row         180    136 to 142    72 to 77
spine           5,919  356 to 474    181 to 243
RAMs            15     382 to 436    194 to 223
partitions      4      188 to 191    105 to 107
pclk            486    213 to 217    117 to 120
==============  =====  ============  ============

The timing-only sign-off run (``signoff_probe/chert_ldec_l80_1``) failed
slack on one endpoint::

   fail hold/func/FF: -0.003677 ns (at least 0), scan_in[19] to u_ingest.pin_data_q[38]$_DFF_P_/SI
   figures: setup_slack_ns=0.054067 hold_slack_ns=-0.003677

3. Cause and fix
================

The first flop of each top chain is the ingest register nearest its
``scan_in`` port, and at FF that register was clocked 27 ps after the mean
arrival that the port's delay counts from. The flow's hold repair, with
both corners in one session, had given the input one HB3 cell. The ECO
stage added hold cells only ahead of the ingest registers' data pins, so
it never looked at the scan input. The top's settings now list the chains'
first flops with the ingest inputs (chert_ldec_l80_route_2).
