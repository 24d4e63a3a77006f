.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ---------------------------------------------------------------------------

=============================
Chert-LDEC integration notes
=============================

1. Block
========

``chert_ldec`` is delivered as one hard block in ASAP7, 326.27 x 389.88 um
in its first outline, with the hardened partition ``ldec_partition`` placed
four times inside it. The outline stands until the partition outline is
fixed at RTL freeze.
It routes signals on M1 to M7 and carries its own M8 and M9 power mesh. Its
ports and registers are specified in Chert-LDEC interface specification, and
its floorplan, clocking and budgets in Chert-LDEC specification, sections 7
to 9.

2. Hand-off views
=================

Make builds every view in the level's own folder under ``build/``. The views
and their state are listed below.

=================  ================================================  ==================
View               File (make target)                                State
=================  ================================================  ==================
Top GDS            ``build/chert_ldec/6_final.gds``                  not built in a
                   (``chert_ldec-gds``)                              recorded run
Partition GDS      ``build/ldec_partition/6_final.gds``              not built in a
                   (``ldec_partition-gds``)                          recorded run
Partition LEF      ``build/ldec_partition/ldec_partition.lef``       not built in a
                   (``ldec_partition-views``)                        recorded run
Partition Liberty  ``build/ldec_partition/ldec_partition_slow.lib``  not built in a
                   and ``ldec_partition_fast.lib``                   recorded run
Netlists           ``build/<level>/1_synth.v`` after synthesis,      synthesized at
                   ``build/<level>/6_final.v`` after routing         both levels
SPEF               ``build/<level>/6_final_slow.spef`` and           not built in a
                   ``6_final_fast.spef``                             recorded run
SDC                ``constraints/<level>.func.sdc`` and              written for both
                   ``constraints/<level>.shift.sdc``                 levels
=================  ================================================  ==================

The Makefile carries every stage from synthesis to GDS and the hand-off
views, but the recorded runs of both levels stop at placement. Until a level
is routed, its abstract and timing views are written from the clock-tree
database (``VIEW_STAGE``, default ``4_cts``). The top can also be laid out
against early partition views written from the placed partition
(``chert_ldec-partition-views``), and every figure at a partition port then
rests on them.

The partition abstract shows the partition's pins on M4 along its west edge,
its supply pins on M6, and the obstructions of its own routing. Each M6
supply strap is given as abutting 2.7 um segments, so that a drop analysis
that draws a block's current at the centre of each pin shape spreads it
along the straps as the partition's grid does. The 34 bands
of 1.8 um on M6 that the partition leaves free (956 of its 2,877 M6 tracks,
one band every 5.4 um from 2.7 um) appear free in the abstract, so that the
top can route its DFI and ingest buses over the partition. The Liberty views
come at the slow corner (SS, 0.63 V, 100 C) and the fast corner. Every
timing arc through a RAM in them rests on the RAMs' typical-only views with
a 10% derate and is an estimate.

3. Pins
=======

3.1 Top pins
------------

The top's pins stand on M5 at the top and bottom edges, placed by the top
pin script in the order listed below. The order must still be checked
against the PHY and the flash channels.

=======================  ======  ============================================
Group                    Edge    Order
=======================  ======  ============================================
``ingest_*``             top     four 16-bit channel groups, one centred in
                                 each quarter of the width, group g holding
                                 ``ingest_data[16g +: 16]``, and the
                                 handshake at the centre
``apb_*``, ``pclk``,     top     west of the centre, within the spine
``presetn``
``scan_*``               top     east of the centre, within the spine
``dfi_wrdata``           bottom  byte lanes 0 to 3 west of the centre, then
                                 the check-bit lane and byte lanes 4 to 7
                                 east of it
DFI command and          bottom  centre, with ``clk`` in the middle and
control, ``clk``,                ``rst_n`` on its west side
``rst_n``
=======================  ======  ============================================

A DFI byte lane k (0 to 7) carries ``dfi_wrdata[8k +: 8]`` and
``dfi_wrdata[72 + 8k +: 8]``, each data bit's two beats side by side, and
the check-bit lane carries ``dfi_wrdata[71:64]`` and ``dfi_wrdata[143:136]``.
The DFI output registers of each lane stand in the bottom edge row under
their own pins.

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
banks' state after it (Chert-LDEC DDR4 command protocol and write scheduler,
section 6), so the chip may use ``rst_n`` to restart the decoder in the
middle of a restore. The DRAM is not refreshed while ``rst_n`` is held, and
after it ends the scheduler issues nothing for 4,095 cycles (3.4 us) before
it precharges and refreshes the initialised ranks. The reset and those
3.4 us together must therefore stay within the refresh postponement that the
DRAM allows. Only a power-on reset lowers ``dfi_reset_n`` and
``dfi_cke``.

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

``dfi_odt`` is tied low. Write termination must be set through RTT_WR in
MR2, which software writes over DRAM_CMD during initialisation, and the PHY
must not expect ODT from the block.

6. Power
========

The block is fed at bumps on its own M9 mesh. The bump centres are listed
below, in um from the block's lower left corner. Each bump is a 16 um pad
on M9 and joins the straps of its rail under it.

=====  ====================================  ==============================
Rail   x                                     y
=====  ====================================  ==============================
VDD    11.25 + 45i for i = 0 to 6            32.5 + 45j for j = 0 to 7
VSS    33.75 + 45i for i = 0 to 6            35.0 + 45j for j = 0 to 7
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

===========  ===================================  ==========================
Chain        Flops                                Length in the routed layout
===========  ===================================  ==========================
0 to 15      partition p on chains 4p to 4p+3     3,496 or 3,497 flops
16 to 19     top flops on ``clk``                 1,835 flops
20           top flops on ``pclk``                462 flops
===========  ===================================  ==========================

The lengths come from the scan shift check of the routed layouts of both
levels (run own_checks_2). The top's chains end with the DFI row's flops,
which the clock tree reaches early, so that no shift path runs from an early
launch into a late capture.

Chains never mix clocks and never end on a synchronizer's first stage. The
synchronizer stages are not on any chain. In scan mode both domains'
resets are held inactive, and the DFI outputs hold the values listed in
Chert-LDEC interface specification, section 1, which keep a DRAM in
self-refresh deselected. The scan shift check samples those outputs in
every shift cycle. In functional mode the scan ports are idle but still
timed. A ``clk`` chain's ports have 100 ps (``scan_in``) and 150 ps
(``scan_out``) outside the block, and the ``pclk`` chain's ports 4 ns
(Chert-LDEC specification, section 9.2).

8. Open items
=============

Both levels are signed off. The following items are open:

* The 80-lane variant is not built.
* No bump or pad is drawn. The static drop at the top is judged against
  bumps modelled as 16 um pads at the positions of section 6, and any drop
  outside the block comes on top of it.
* Every timing figure through a RAM rests on the RAMs' typical-only views
  with a 10% derate and is an estimate.

The figures in these notes come from the plan and the floorplan scripts.
Measured figures come from the run records in ``runs/``, which the block's
README summarises.
