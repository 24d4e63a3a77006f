..
   ---------------------------------------------------------------------------
   flat_timing_1.rst : both levels timed flat on the routed top
   ---------------------------------------------------------------------------

================================================
flat_timing_1: both levels timed flat
================================================

1. Setup
========

Sign-off times the top against the partition's Liberty views, so paths
inside the partitions and the views' own error go unseen there.
``scripts/flat_timing.tcl`` links the top's final netlist with the
partition's (each copy keeps its instance path) and reads the top's SPEF
and the partition's SPEF once for each of ``u_partition_0`` to
``u_partition_3``. It reads the top's functional SDC with the tree built,
so port budgets count from the mean arrival over every register of both
levels. One session is run for each corner, setup at SS and hold at SS and
FF, through ``make flat-timing`` (``FLAT_TOP_DIR`` and ``FLAT_BLOCK_DIR``
name other builds). A corner fails on negative setup or hold slack, and on
any driver with a load that has no parasitics or only some.

The run used the routed top of ``chert_ldec_route_1``, with the sign-off
fixes of ``chert_ldec_signoff_1``, and the partition built beside it.

2. Results
==========

Each corner took about 25 s. The lines below come from its reports.

::

   flat timing at slow (SS)
   Found 396 unannotated drivers.
   Found 0 partially unannotated drivers.
   setup WNS      25.9 ps  TNS        0.0 ps
   hold  WNS      23.4 ps  TNS        0.0 ps
   flat timing at fast (FF)
   hold  WNS       9.7 ps  TNS        0.0 ps

The 396 unannotated drivers are unused carry outputs of adders (78 in each
partition), which have no load. The worst setup endpoints are the same
posterior register in lane 27 of all four partitions
(``g_lane[27].u_lane.posterior_new[6]``, +25.9 ps), and the worst hold path
at FF runs between two ``bank_rdata`` port registers of ``u_partition_2``
(+9.7 ps). The table below sets the flat figures beside each level's own.

=========================  ==============  ==============  ==============
Check                      Top alone       Partition       Flat
                           (views)         alone
=========================  ==============  ==============  ==============
setup at SS                +32.8 ps        met             +25.9 ps
hold, worst corner         +9.7 ps         +9.7 ps         +9.7 ps
=========================  ==============  ==============  ==============

3. Bad input
============

The check was run once with the partition's netlist beside a SPEF from an
earlier build of the partition, whose net names differ. It failed at both
corners, and make stopped with an error::

   setup WNS    -101.9 ps  TNS    -6903.7 ps
   hold  WNS      -0.6 ps  TNS       -2.4 ps
   12970 loaded drivers without full parasitics
   FAIL: flat timing at slow: setup, hold, parasitics
   hold  WNS      -8.3 ps  TNS     -201.6 ps
   FAIL: flat timing at fast: hold, parasitics

4. Not checked
==============

The shift mode is not timed flat. Crosstalk is not modelled, as in
sign-off.
