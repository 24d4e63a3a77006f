..
   ---------------------------------------------------------------------------
   ldec_partition_final_2.rst : routed partition with the registered reset
   ---------------------------------------------------------------------------

====================================================
ldec_partition_final_2: registered reset at the edge
====================================================

1. Setup
========

The flow and outline are those of ``ldec_partition_final_1`` (116.10 x
178.20 um), with the clock tree's options taken from the tool hook. The
RTL is commit ed42693, which registers ``rst_n`` at the partition edge and
clears every unit from that register, so the pin drives a few flops
instead of a buffer tree into the block.

2. Results
==========

The table below compares the two runs on the same flow. Sign-off figures
come from its slack and electrical checks alone.

===============================  =================  =================
Figure                           final_1            final_2
===============================  =================  =================
Setup WNS, SS (flow, extracted)  -129.5 ps          -0.5 ps
Setup WNS, SS (sign-off)         -127.8 ps          -3.6 ps
Endpoints that miss (sign-off)   279                3
Setup WNS, TT (sign-off)         -20.1 ps           met
Hold WNS (sign-off)              +9.1 ps            +7.3 ps
Electrical (sign-off)            13 of 13           13 of 13
Routed utilization               62.3%              62.1%
Router violations                0                  0
SLVT share                       4.4%               4.5%
Hold buffers                     about 3,400        about 4,000
Hold into the RAMs, FF           +16.3 ps           +10.0 ps
Setup into the RAMs, SS          +13.6 ps           +130.0 ps
Clock latency (tree)             347 to 368 ps      371 to 393 ps
===============================  =================  =================

The reset paths are gone. The three remaining misses are ``lane_wdata``
inputs into their ``lane_word`` registers.

::

   lane_wdata[234] -> lane_word[234]    -0.5 ps in the flow
     clock network delay of the port delay's reference   380.4 ps
     clock network delay at lane_word[234]               320.4 ps
     three hold cells behind the input                   151.2 ps

3. Cause
========

The port register is clocked 60 ps before the register that the port
delays count from, so its input keeps 60 ps less than the 253 ps that the
budget leaves. The hold repair on global-route estimates padded the same
input with three cells, while the extracted layout holds it by 22 ps at
FF, 12 ps more than the flow's margin. Both come from port registers that the tree does not clock near
the mean arrival, which the sign-off clock check also asks for (5% of the
period). The tree has no control for that yet. A trial that aimed setup
repair on global routes 20 ps past the target, in place of 5 ps, ended at
-2.8 ps with the padding in place, so the margin was kept.

4. Not checked
==============

The sign-off checks other than slack and electrical were not run on this
layout, the clock check among them. Flat timing with the top was not run.
