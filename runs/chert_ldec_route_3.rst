..
   ---------------------------------------------------------------------------
   chert_ldec_route_3.rst : clean build with the new top grid and DFI pins
   ---------------------------------------------------------------------------

=====================================================
chert_ldec_route_3: both levels with the new top grid
=====================================================

1. Setup
========

Both levels were built by ``make chert_ldec-gds ldec_partition-views`` from
commit ae83a3d into an empty build folder. The top was then built again
from its clock tree with the changes of commits d7393e1 and 24b4193 below,
and its final layout is that of commit 24b4193. The partition's layout is that of
``chert_ldec_route_2``, because nothing of its RTL or flow changed; only its
abstract was written anew. The picture of the routed top is
``chert_ldec_route_3.png``, and ``chert_ldec_small.png`` is the same picture
scaled by ``make readme-picture``.

2. Changes since chert_ldec_route_2
===================================

* **Top grid.** The M8 and M9 straps repeat every 5 um on each rail (1.4 um
  wide) in place of once a bump pitch, and M5 straps stand every 1.8 um over
  the spine's RAMs as in the partition.
* **Bump model.** Each bump is a 16 um pad centred on a crossing of its
  rail's M8 and M9 straps, fed at the nine crossings under it
  (``scripts/bump_sources.py`` writes the list into the sign-off
  configuration). The single feed point of a VSS bump lay 2.5 um from the
  nearest VSS M8 strap, and each such bump's 17 mA crossed that length of M9,
  which raised every VSS node by about 7 mV.
* **Partition supply pins.** The abstract gives each M6 supply strap as
  2.7 um segments. The drop analysis draws a block's current at the centre
  of each pin shape, so the whole straps took each partition's 191 mA at
  their mid-points, 10 mV above the nearest top straps.
* **DFI pins in scan mode.** The DFI outputs hold fixed values while
  ``scan_mode`` is high (RTL commit f693229), so the shift mode counts them
  from the mean clock arrival like every other port.
* **Hold cells at global route.** They keep 30 ps of setup in hand. A first
  build with the stage's 5 ps margin padded the ingest inputs with up to six
  hold cells each, their routed delay came 25 ps over the estimate, and the
  flow missed setup by 15.5 ps on ``u_ingest.pin_data_q[46]``.
* **ECO on the routed top.** With 30 ps kept, a partial sign-off run of
  the clean build still missed setup on three ingest inputs (-5.1 ps on
  ``ingest_data[34]``, 9 ps in all). The cause is the flow's two-corner
  sessions: with both corners loaded, an input's reference arrival at FF
  came 40 to 65 ps earlier than with the fast corner alone, as sign-off
  times it, so hold repair padded the inputs for a miss that sign-off does
  not see. The new stage 5_3_eco lists the ingest inputs with less than
  30 ps of setup in a slow-corner session (27 of 68) and takes hold cells
  off them in a fast-corner session while 50 ps of hold stays at both
  corners (30 cells). It then routes the changed nets again, with no router
  marker. The final stage now also reports slack one corner a session, and
  the flow check reads those reports. A first version that judged FF alone
  left ``u_ingest.pin_data_q[58]`` at -10.4 ps of hold at SS, which the
  flow check caught.
* **Ingest leaves.** A partial sign-off run of that layout failed the clock
  check: the ingest registers came up to 45.5 ps after the mean arrival at
  SS, against the port skew limit of 41.65 ps (45 of 73 port registers
  over). Their six leaf buffers now take their input one level higher up
  their branch. With the registers earlier, hold repair pads the ingest
  inputs less, and the ECO stage finds one input short of setup and takes
  one hold cell off it.

3. Results
==========

The flow figures come from the final stage's reports with the 5% derates
and extracted parasitics, one corner a session. Sign-off's own figures for
the final layout are in chert_ldec_signoff_3. Power and drop come from a
partial sign-off run (``--only power,ir``) on the first scratch build of
these changes, which had the same grid and differed only in the hold cells
of its global-route stage, with the partition's power given as 134.05 mW.

==========================  ==================  ==================
Figure                      chert_ldec_route_2  chert_ldec_route_3
==========================  ==================  ==================
Setup slack (flow, SS)      +29.7 ps            met (WNS 0)
Hold slack (flow, SS, FF)   +9.8 ps             +9.8 ps
Utilization                 80%                 80%
Router violations           0                   0
Flow check                  0 failed            0 failed
Power (TT)                  650.9 mW            650.3 mW
Static drop, VDD            7.18%               1.22%
Static drop, VSS            20.33%              1.31%
==========================  ==================  ==================

The route_2 drop figures come from its full sign-off run. A scratch build
with the 5 um mesh and RAM straps but single feed points and whole
partition straps had dropped 3.72% and 3.57%, worst at the partitions'
terminals. The worst points now are the staging RAMs of the spine
(8.5 mV on VDD, 9.1 mV on VSS), and the partitions' terminals lie 2 to
3 mV below the supply. The IR check's own lines were these. ::

   PASS  ir           2 of 2 items passed, 1491 s
           note: static, with ideal supplies: VDD at the 504 points of power.sources;
           VSS at the 504 points of power.sources

4. Not checked here
===================

The pad model stands for a bump that is not drawn: no pad layer or bump
opening is in the GDS, and the drop outside the block is not counted.
Sign-off of this layout is recorded in ldec_partition_signoff_3 and
chert_ldec_signoff_3.
