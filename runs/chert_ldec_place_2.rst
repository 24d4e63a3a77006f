..
   ---------------------------------------------------------------------------
   chert_ldec_place_2.rst : top placement with the complete RTL
   ---------------------------------------------------------------------------

=========================================================
chert_ldec_place_2: top placement with the complete RTL
=========================================================

1. Setup
========

The complete top RTL (DDR4 scheduler, SEC-DED encoders and DFI output row
included) was synthesized at SS and laid out through floorplan, power grid,
scan swap, timing-driven placement and repair with the committed scripts,
none of them relaxed. The write buffer, its four RAMs, the scheduler and
the DFI row region are all in place, so the floorplan's macro count check
(4 partitions, 10 staging, 4 write-buffer and 1 edge-table RAMs) passes as
written.

The partition stood in as views written by its own flow from its clock-tree
database: the abstract, and Liberty per corner with the insertion delay
(355 to 414 ps late at SS). That partition had the outline of 117.18 x
176.04 um that its floorplan was being moved to, so the top now reads the
partition's size from the abstract. The die is 314.39 x 373.68 um with the
spine kept at 80.03 um. Figures at partition ports rest on these views and
are estimates.

2. Synthesis
============

The flat netlist has 36,771 cells, 7,844 registers and 10,378 um2 of cell
area. The run that keeps every module apart gives the counts below.

=================  =======  =================  ==============================
Unit               Cells    Plan estimate      Note
=================  =======  =================  ==============================
cyclic_shifter     19,302   12,000             unchanged from the first run
layer_sequencer    5,190    4,500
core_regs          3,211    2,500 (with        counters and core-side
                            apb_regs and       registers
                            scrub log)
apb_regs           1,954
unload             2,511    2,500
ddr4_scheduler     2,322    3,000 (with        both encoders inside
                            SEC-DED 600)
ingest             460      1,000
frame_staging      414      800
spine_pipeline     399      3,500
dfi_outputs        388                         178 pin registers
write_buffer       349      600
glue and resets    74
total              36,574   31,000
=================  =======  =================  ==============================

The top is 18% over the plan's 31,000 cells, all of it in the shifter.

3. Results
==========

The lines below come from the placement report at SS with the 5% derates
and ideal clocks, for the last run with the committed scripts.

::

   wns max -71.9
   worst slack min 3.5
   vt share RVT 73.0% LVT 19.7% SLVT 7.4%
   [INFO GPL-1019] Final overflow: 0.0953
   [INFO DPL-0009] Utilization: 81.8%

Every path behind the -71.9 ps ends at a partition's ``scan_en`` pin. The
flow leaves ``scan_en`` free for hold repair of the shift paths, and the
partition view asks for it about 390 ps before the partition's clock pin.
Both sign-off modes hold ``scan_en`` by case analysis, so these paths are
not timed there. Without them no setup slack is negative (worst +18.6 ps at
``u_partition_1/ctl_p1_next_layer[3]``), inside the 42 ps (5% of the
period) allowed at placement, and SLVT cells stand at 7.4% against the
28% limit.

4. Causes and fixes
===================

The DFI registers formed one region along the whole bottom row. The placer
drew them to the row's middle, up to 130 um from their pins, toward the
scheduler that feeds them::

   dfi_wrdata[124] (output)              353.00  276.52   76.48 (MET)

That was with ideal clocks, and the early clock branch of up to 120 ps
would have turned it into a 44 ps miss. Each byte lane and the command
group now has a region of the bottom row under its own pins, 2 um beyond
the outer pins. The same register now reaches its pin at 163 ps, and the
long wire moved to the register-to-register hop from the scheduler, which
has a whole cycle. The input register of ``dfi_init_complete`` (in the core
register block) joins the command group.

The write buffer stood under the edge table at mid-height, 130 um from the
scheduler. The RAM's read (240 ps with the 10% derate), the slot select,
the wire and the encoder's XOR tree missed the cycle::

   u_ddr4_scheduler.u_secded_low.check[1]$_DFF_P_/D  764.92  804.25  -39.33 (VIOLATED)

The two slots now stand at the bottom of the spine, 16.2 um above the DFI
row, with the scheduler between them and the row. The path then met.

The table below gives the runs in order.

=================================  ===============  ==============  ==================
Run                                Worst setup      DFI output      Partition width
                                   (ps, scan_en     path (ps)
                                   paths left out)
=================================  ===============  ==============  ==================
one DFI row region                 0.0              276             123.12 um
lane regions under the pins        0.0              163             123.12 um
partition views from its tree      -39.3            not measured    117.18 um
write buffer low in the spine      0.0              165             117.18 um
=================================  ===============  ==============  ==================

5. Not checked
==============

The partition's views were made from a scratch build of its flow with the
outline then being changed, not from a committed partition hand-off. The
``scan_en`` paths above are reported by the placement stage, whose script
is shared with the partition, and are taken out only in the top's clock
tree stage. Routing, parasitics, the power grid's drop and the shift mode
were not run. The picture of this placement is ``chert_ldec_place.png``.
