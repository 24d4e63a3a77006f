..
   ---------------------------------------------------------------------------
   ldec_partition_final_1.rst : refitted outline, routed partition and GDS
   ---------------------------------------------------------------------------

====================================================
ldec_partition_final_1: refitted outline through GDS
====================================================

1. Outline
==========

The outline is set from the area that the first clean route at the first
estimate (123.12 x 184.14 um, 22,671 um2) actually used. That run's design
area, cells and macros together, grew as listed below.

===============================  ===========  ===========
Stage                            Area (um2)   Share
===============================  ===========  ===========
placed and repaired              12,346       54.5%
after the tree and hold repair   12,729       56.1%
after repair on global routes    12,857       56.7%
===============================  ===========  ===========

The 14 macros take 4,254 um2 of it. For the routed block to stand at 62%,
the core must be 12,857 / 0.62 = 20,737 um2. The long edge must hold five
lane groups of 33.6 um macros, at least 175 um, and is made a whole number
of the 5.4 um strap period, so that the reserved M6 windows are exactly a
third of the tracks: 33 periods give 178.20 um (660 rows). The width is
then 20,737 / 178.20 = 116.4 um, taken down to 2,150 sites, 116.10 um, so
that the block lands just above 62% rather than below. The aspect ratio is
1.535, within 5% of 3:2. The growth from placement to routing was 4.1%
here, inside the 8 to 24% that the plan allowed, because timing nearly
closed.

2. Setup
========

The RTL was that of commit 10c1b9f, which has the lane-clear register.
The flow buffers the ports, places with a fanout limit and setup repair,
builds the tree with own RAM clock drivers and leaf-ordered scan chains,
repairs on global routes with a 10% slew margin, routes M2 to M6 in detail,
then places fill, extracts and merges the GDS.

3. Results
==========

The figures below come from the flow's final report on extracted
parasitics, the project's checks and a sign-off run of the slack and
electrical checks alone.

===========================  =====================================
Figure                       Result
===========================  =====================================
Outline                      116.10 x 178.20 um
Routed utilization           62.3% (cells 8,644 + macros 4,254 um2)
Router violations            0
Global route overflow        0
Setup WNS, SS (sign-off)     -127.8 ps, 279 of 29,206 endpoints
Setup WNS, TT (sign-off)     -20.1 ps, one endpoint
Hold WNS (sign-off)          +9.1 ps
Electrical (sign-off)        13 of 13 items pass
Hold into the RAMs, FF       +16.3 ps
Setup into the RAMs, SS      +13.6 ps
SLVT share                   4.4%
Hold buffers                 about 3,400
Clock latency (tree)         347 to 368 ps, 21 ps skew
M6 tracks free in the LEF    36.7% (reserved third 33.3%)
===========================  =====================================

The first sign-off run on this outline also failed on slew and on port
buffers.

::

   fail slew/func/SS: 1 pins over; worst hold9068/Y 0.3343 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[1]

Ports are now buffered before placement, and design repair follows each
hold repair with a 10% slew margin, which cleared the slew failure and
``rst_n``. The stitch attached ``scan_out[1]`` to a flop output that also
feeds logic, and each chain now ends in a buffer of its own at the pin.

4. Remaining failures
=====================

All setup misses start at input ports, 219 of them at ``rst_n``. The worst
ends at the message store's clock-gate enable, which is clocked about
210 ps ahead of the registers, and the others at ``lane_clear``,
``u_control.message_load`` and the message store's access registers. The
raw port still fans out to the message store and the control, so even the
lane-clear register sits behind a buffer tree. Registering ``rst_n`` once
at the edge and clearing the message store and control from that register
is an RTL change.

The other 82 misses, up to -53 ps, are ``lane_wdata`` inputs into their
``lane_word`` registers. These registers are clocked up to 60 ps before or
after the mean arrival that the port delays count from, and hold repair
on global-route estimates put four or five buffers on each input. After
extraction the same inputs hold by 41 ps at FF, so the padding is more
than hold needs and costs setup. The port registers must be clocked near
the mean, which the tree does not yet do.

5. Not checked
==============

Only the slack and electrical checks of sign-off were run. DRC, LVS,
antennas, the power grid, IR drop, clocks and port skew were not. The RAM
timing rests on typical-only views and is an estimate.
