..
   ---------------------------------------------------------------------------
   ldec_partition_place_2.rst : placement with fanout limit and setup repair
   ---------------------------------------------------------------------------

=====================================================
ldec_partition_place_2: fanout limit and setup repair
=====================================================

1. Setup
========

The RTL and outline were those of ``ldec_partition_place_1`` (123.12 x
184.14 um). Three changes were made to the flow and constraints:

* The scan ports went back to the 580 ps spine budget in the functional
  mode. The 4 ns output delay against the 833 ps clock left a 3.4 ns miss
  at ``scan_out[0]`` that no repair could close, and the repair spent its
  effort there.
* A fanout limit of 24 was set for placement, so repair builds buffer trees
  on ``rst_n``, ``scan_en`` and the broadcast control nets.
* Setup repair was added behind design repair at placement.

2. Results
==========

The figures below are at SS with the 5% derates and 25 ps of uncertainty,
on placement estimates with ideal clocks.

=====================  ===============  ===============
Figure                 place_1          place_2
=====================  ===============  ===============
WNS                    -156.0 ps        -83.0 ps
TNS                    -356.6 ns        -246.4 ns
Worst hold             -9.8 ps          -8.7 ps
Design area            12,839 um2       12,753 um2
SLVT share             9.6%             8.4%
=====================  ===============  ===============

The worst remaining paths are listed below.

::

   u_control.p2_edge_late[4] -> g_lane[2].u_lane.posterior_new[0]   -83.0 ps  (27 cell levels)
   rst_n -> g_lane[10].u_lane.old_message[20]                       -44.5 ps
   endpoints that miss: 7,819, of which 7,600 are lane message registers behind rst_n

3. Cause and fix
================

The reset still reached every lane register from the port. The buffer
tree took 230 ps of the 253 ps left after the 580 ps input budget, so the
miss moved from -156 ps to about -45 ps but could not close in the flow.
The phase-2 sum still ran from the broadcast edge index through 27 levels.
Both were fixed in the RTL afterwards (a lane-clear register, a narrower
message path and a register behind the edge index). On that RTL the same
flow placed the partition with 0.0 ps WNS and 0.0 ns TNS at placement, 54%
utilization and 3.5% SLVT.

4. Not checked
==============

No clock tree or routing was run in this record. The hold figure is on
ideal clocks.
