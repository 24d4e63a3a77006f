.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ---------------------------------------------------------------------------

=============================
Chert-LDEC integration notes
=============================

1. Block
========

``chert_ldec`` is delivered as one hard block in ASAP7, about 326 x 388 um,
with the hardened partition ``ldec_partition`` placed four times inside it.
It routes signals on M1 to M7 and carries its own M8 and M9 power mesh. Its
ports and registers are specified in Chert-LDEC interface specification, and
its floorplan, clocking and budgets in Chert-LDEC specification, sections 7
to 9.

2. Hand-off views
=================

Make builds every view in the level's own folder under ``build/``. The views
and their state are listed below.

=================  ================================================  ================
View               File                                              State
=================  ================================================  ================
Top GDS            ``build/chert_ldec/6_final.gds``                  not built yet
Partition GDS      ``build/ldec_partition/6_final.gds``              not built yet
Partition LEF      ``build/ldec_partition/ldec_partition.lef``       not built yet
Partition Liberty  ``build/ldec_partition/ldec_partition_slow.lib``  not built yet
                   and the same with ``_typical`` and ``_fast``
Netlists           ``build/<level>/1_synth.v`` after synthesis,      synthesis of the
                   the final netlist after routing                   partition only
SPEF               per level after routing                           not built yet
SDC                ``constraints/<level>.func.sdc`` and              written for both
                   ``constraints/<level>.shift.sdc``                 levels
=================  ================================================  ================

The Makefile builds a level today through placement (``make partition``,
``make top`` and the per-stage targets such as ``make ldec_partition-place``).
The routing, extraction and view-writing stages are not in it yet.

The partition abstract shows the partition's pins on M4 along its west edge,
its supply pins on M6, and the obstructions of its own routing. The 34 bands
of 1.8 um on M6 that the partition leaves free (956 of its 2,877 M6 tracks)
must appear free in the abstract, so that the top can route its DFI and
ingest buses over the partition. The Liberty views come at the slow corner
(SS, 0.63 V, 100 C), the typical corner and the fast corner. Every timing
arc through a RAM in them rests on the RAMs' typical-only views with a 10%
derate and is an estimate.

3. Pins
=======

3.1 Top pins
------------

The top's pins are placed by interface on the edge listed below. The top
pin script is not written yet, so the order within each group is the plan's
and must be checked against the PHY and the flash channels.

=======================  ======  ============================================
Group                    Edge    Order
=======================  ======  ============================================
``ingest_*``             top     four 16-bit channel groups over the width,
                                 group g holding ``ingest_data[16g +: 16]``
                                 from west to east, the handshake in the
                                 centre
``apb_*``                top     beside the spine
``pclk``, ``presetn``    top     beside the APB pins
``scan_*``               top
``dfi_*``                bottom  PHY byte-lane order over the width
``clk``, ``rst_n``       bottom  centre
=======================  ======  ============================================

A DFI byte lane k (0 to 7) carries ``dfi_wrdata[8k +: 8]`` and
``dfi_wrdata[72 + 8k +: 8]``, and lane 8 carries the check bytes
``dfi_wrdata[71:64]`` and ``dfi_wrdata[143:136]``. The command and address
pins sit with the PHY's command lane.

3.2 Partition pins
------------------

The partition's pin order is fixed and is given in Chert-LDEC specification,
section 7.4. The same order serves the copies placed R0 and MY, so one
abstract serves all four instances.

4. Clocks and resets
====================

The chip must supply the clocks and resets listed below.

=============  ===========================================================
Signal         Requirement
=============  ===========================================================
``clk``        1.2 GHz, the DRAM clock of the PHY, at the bottom-centre pin
``pclk``       100 MHz, no phase relation to ``clk``
``rst_n``      asynchronous, active low, held at least three ``clk`` cycles
``presetn``    asynchronous, active low, held at least three ``pclk`` cycles
power-on       ``rst_n`` and ``presetn`` low together for at least three
               ``pclk`` cycles
``scan_mode``  low in functional mode, high in scan shift
``scan_en``    low in functional mode, high while shifting
=============  ===========================================================

A core reset alone never resets the DRAM, and the scheduler recovers the
banks' state after it (Chert-LDEC interface specification, section 6.4), so
the chip may use ``rst_n`` to restart the decoder in the middle of a
restore. Only a power-on reset lowers ``dfi_reset_n`` and ``dfi_cke``.

5. DFI early clock branch
=========================

The DFI budget of 455 ps counts from the ``clk`` pin, because the PHY at the
die edge is clocked there. Inside the block the DFI output row has its own
clock branch from the pin along the bottom edge, with at most 120 ps
insertion and 30 ps spread, apart from the balanced tree that reaches the
other registers 350 to 420 ps after the pin. The chip must deliver ``clk``
to the block's pin and to the PHY's DFI registers with no skew between
them, or count any skew against the 455 ps. The rest of the block's I/O
counts from the mean register clock arrival and needs no such alignment.

6. Power
========

The block is fed at bumps on its own M9 mesh. The feed points are listed
below, in um from the block's lower left corner, on M9.

=====  ====================================  ==============================
Rail   x                                     y
=====  ====================================  ==============================
VDD    11.25 + 45i for i = 0 to 6            22.5 + 45j for j = 0 to 8
VSS    33.75 + 45i for i = 0 to 6            22.5 + 45j for j = 0 to 8
=====  ====================================  ==============================

The static IR-drop limit of 3% per rail is counted from these points, 2.2%
in the top and 0.8% in the partition. Any drop outside the block comes on
top of it. The block's power is estimated at about 0.29 W at 0.7 V, from
2.5 mW per 128x64 RAM, 4 mW per 256x32 RAM and a logic density near
2.3 W/mm2. These are estimates, because the RAMs' power is stated and not
characterised.

7. Scan
=======

The block has 21 scan chains, shifted at 10 ns with ``scan_en`` and
``scan_mode`` high. The chains are listed below.

===========  ===================================  ==================================
Chain        Flops                                State
===========  ===================================  ==================================
0 to 15      partition p on chains 4p to 4p+3     stitched, 3,635 to 3,636 flops each
                                                  at the first placement
16 to 19     top flops on ``clk``                 not stitched yet
20           top flops on ``pclk``                not stitched yet
===========  ===================================  ==================================

Chains never mix clocks and never end on a synchronizer's first stage. The
synchronizer stages are not on any chain. In scan mode the raw reset pins
drive both domains.

8. Open items
=============

The block is not signed off. The following items are open:

* The top RTL is not yet integrated, so the top has not been synthesized and
  none of the testbench runs has passed.
* The partition has been placed once and missed setup by 156 ps. No level
  has a clock tree or routing.
* The DDR4 scheduler and the DFI output row are not yet committed.
* The hand-off views beyond the synthesized netlist are not built.
* The scan shift simulation, the four-state reset simulation, the flat timing
  check and the latency check in all four instances are not written.
* The 80-lane variant is not built.

The figures in these notes are the plan's or come from the first placement.
Measured figures will come from the run records in ``runs/``, which the
block's README summarises.

