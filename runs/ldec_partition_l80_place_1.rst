..
   ---------------------------------------------------------------------------
   ldec_partition_l80_place_1.rst : first outline of the 80-lane partition
   ---------------------------------------------------------------------------

=================================================
ldec_partition_l80_place_1: first outline, placed
=================================================

1. Setup
========

The 80-lane partition was synthesized by ``make ldec_partition_l80-synth``
on its own SDC and taken through placement on a first outline of
96.606 x 145.80 um. Synthesis ran with the flag that keeps macros which
nothing reads, so that FIFO macros 3 and 4 stayed in the netlist. The
macros stood in two columns, the west one at x = 46.0 um with four
posterior and FIFO pairs, the east one with the fifth pair above the
message RAMs, the RAMs mirrored with their pins east.

2. Outline
==========

The height is 27 strap periods, 145.80 um, the least whole number of
periods that holds four register files of 33.6 um with their halos
(142.4 um). The width came from the synthesized area. The synthesis lines
were these. ::

   Note: [FLOW-040] 21876 cells, 7503 of them registers, area 7698.9
   4     1375.940   fakeram7_128x64
   10    2751.880   fakeregfile_128x64

The cells take 3,571 um2. The 160-lane partition grew by a factor of 1.25
from synthesis to sign-off (6,662 to 8,335 um2), which predicts 4,467 um2
of cells. With the macros' 4,254 um2 the block comes to 8,721 um2, and
62% needs 14,066 um2, 96.48 um at this height, taken to 1,789 sites.

3. Results
==========

The placed block is summarized below, from the stage report at SS with
the derates.

==========================  ====================
Figure                      Result
==========================  ====================
Design area                 8,635 um2, 61%
Setup WNS, TNS              0.0 ps, 0.0 ns
Hold, before the tree       -11.0 ps
Global placement overflow   0.099
SLVT share                  6.4%
==========================  ====================

The picture showed the lanes packed into the 46 um west of the macros and
the channel and the east strip almost empty, because the message store's
logic followed the lanes rather than its RAMs' pins. The 160-lane block
grew by 4.1% from placement to global routing (12,346 to 12,857 um2), which
predicts 8,990 um2 here, and 8,990 / 0.62 = 14,500 um2 gives a width of
99.45 um. The next run widened the outline to 99.468 um (1,842 sites),
moved the columns east and turned the message RAMs to face west into the
channel, leaving 3 um at the east edge.

4. Not checked
==============

No route was made on this outline, and its picture was not kept.
