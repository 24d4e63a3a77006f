..
   ---------------------------------------------------------------------------
   ldec_partition_grid_1.rst : partition power grid for the drop limit
   ---------------------------------------------------------------------------

=================================================
ldec_partition_grid_1: partition grid and IR drop
=================================================

1. Setup
========

The partition's static drop failed sign-off in ``ldec_partition_signoff_1``
at 1.20% (VDD) and 1.15% (VSS) against 0.8%. Two grids were built in scratch
folders with the committed flow of that time and the grid changes below,
each through GDS, and the sign-off command's power and IR checks ran on each
with the partition's configuration pointed at the scratch folder. The
workload run gave 134.0 mW in every case.

2. Causes
=========

The worst drop sat at the posterior register files. Each register file
takes about 6.65 mW on 44 M4 rail pairs across its 8.36 um width, and the
core's M5 straps every 5.4 um crossed it with one pair: 44 vias to M4 and 6
to M6 for each net. ::

   fail drop/VDD: 1.1966 % (at most 0.8), 8.38 mV at u_posterior_bank.g_macro[4].u_ram.u_macro (64.174, 160.608)

Macro grids with their own M5 straps every 1.8 um, 1.5 um clear of both
edges so that the pins of the mirrored FIFOs stay open, cut the drop at the
register files to 2.7 mV. The worst point then moved to the rows beside the
RAM column. The core strap nearest each column edge overlapped the RAM by
18 nm and was removed with the RAM's area, so those rows were fed from one
side over about 5 um of M1 and M2 rail. ::

   fail drop/VDD: 0.98629 % (at most 0.8), 6.9 mV at clkbuf_macro_7 (58.536, 104.49)

Core M5 straps every 2.7 um halve the longest rail run there.

3. Results
==========

The table gives the drop of each grid.

===================================  ==========  ==========  ===============
Grid                                 VDD drop    VSS drop    Router
===================================  ==========  ==========  ===============
M5 every 5.4 um (signoff_1)          1.197%      1.149%      0 violations
and RAM straps every 1.8 um          0.986%      1.080%      0 violations
and core M5 every 2.7 um             0.437%      0.440%      0 violations
===================================  ==========  ==========  ===============

The last grid is the committed one (commit 4ae1a8f). A first try of the RAM
straps, with a halo of 1 um and an offset that put a strap pair over the
mirrored FIFOs' pin edge, left 146 global-route overflows, and its detailed
route had made no progress after ten minutes, when it was stopped.

4. Not checked
==============

The drop is static, with the RAMs' power as their Liberty states it.
Current density is not judged.
