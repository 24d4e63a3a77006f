..
   ---------------------------------------------------------------------------
   own_checks_2.rst : scan shift through the top's final netlist
   ---------------------------------------------------------------------------

===========================================
own_checks_2: scan shift through the top
===========================================

1. Setup
========

The scan shift check now runs on the top as well as on the partition. For
the top it reads ``build/chert_ldec/6_final.def`` and
``build/ldec_partition/6_final.def`` and builds one netlist, in which the
partition module holds the partition's own cells and is placed at
``u_partition_0`` to ``u_partition_3``. The RAM macros are left out as
before (29 in the top and 14 in each partition), because they take no part
in shifting. Every chain is traced from its scan_out port back to a scan_in
port, through the partitions' scan pins, and then shifted in the four-state
simulator with ``make scan-shift-top``.

The inputs were the DEFs of the ``make chert_ldec-gds`` rebuild (partition
final DEF at 11:54, top final DEF at 11:59), checked with the script at
commit 164ab72. The shift mode holds ``scan_en``, ``scan_mode``, ``rst_n``
and ``presetn`` at 1, as the case values of ``chert_ldec.shift.sdc`` give,
and every other input low. The pattern is the longest chain plus 64 cycles
(3,561 cycles). It was not shortened, because the simulation takes 7 s.

2. Chains
=========

The trace found the chains below. Each partition's chain j leaves the top
as ``scan_out[4k+j]`` of instance k, with no top flop on it.

=====================  ======  ===========  ===============  =====
Ports                  Chains  Top flops    Partition flops  Clock
=====================  ======  ===========  ===============  =====
scan_out[0] to [15]    16      0            3,496 or 3,497   clk
scan_out[16] to [19]   4       1,835 each   0                clk
scan_out[20]           1       462          0                pclk
=====================  ======  ===========  ===============  =====

All 63,750 scan flops (four times 13,987 plus 7,802 in the top) are on a
chain, and no chain mixes clocks. The 21 chains match the 21 scan_in and
21 scan_out ports of the top's DEF.

3. Results
==========

The table below gives each run, on the design and on the broken copies.
The copies were kept outside the repository and never committed. The run
time is the whole check, with the parse of both DEFs.

==============  ===============================================  ==============================================  ======
Check           Input                                            Result                                          Time
==============  ===============================================  ==============================================  ======
scan_shift_top  final DEFs of both levels                        21 chains, 0 wrong bits, pass                   19.8 s
scan_shift      final partition DEF (``make scan-shift``)        4 chains, 0 wrong bits, pass                    7.9 s
scan_shift_top  partition DEF with the SI pin of flop 1,001 of   ``scan_out[2]``, ``[6]``, ``[10]`` and          20.8 s
                chain 2 taken off its net                        ``[14]`` broken 2,497 flops back, 4,000 scan
                                                                 flops on no chain, FAIL
scan_shift_top  top DEF with the SI pin of flop 901 of           ``scan_out[17]`` broken 935 flops back, 900     19.1 s
                ``scan_out[17]`` taken off its net               scan flops on no chain, FAIL
scan_shift_top  partition DEF with the same flop's SE pin        chains 2, 6, 10 and 14 with 65 of 65 bits       20.0 s
                taken off its net                                wrong, FAIL
scan_shift_top  top DEF with the same flop's SE pin taken off    ``scan_out[17]`` with 1,727 of 1,727 bits       22.6 s
                its net                                          wrong, FAIL
==============  ===============================================  ==============================================  ======

One partition DEF serves all four instances, so a cut in it breaks the same
chain in each of them. The SE cuts leave every chain whole for the trace,
and only the simulation finds them, because the floating select loses the
shifted data at that flop.

4. Not checked
==============

A chain that mixes clocks was shown to fail only on the netlist in memory
(one ``scan_out[20]`` flop moved onto a clk leaf net, reported as "mixes
clocks (1 on clk, 461 on pclk)"), not on a DEF copy. A wrong chain count was
shown on the partition alone, with ``--chains 5``. clk and pclk are driven
from one harness clock in phase, which is enough for shifting because no
chain crosses, but the simulation has no cell delays and says nothing about
shift-mode hold. The script checks that every pin that the top connects
exists on the partition, not that the partition DEF is the one whose views
the top was built with. ``scan-shift-top`` is not yet a step of ``make ci``
or ``make signoff``.
