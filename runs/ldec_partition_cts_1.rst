..
   ---------------------------------------------------------------------------
   ldec_partition_cts_1.rst : first clock trees of the partition
   ---------------------------------------------------------------------------

=============================================
ldec_partition_cts_1: clock tree and hold
=============================================

1. Setup
========

The tree is built from the west-edge ``clk`` pin after placement at the
first outline (123.12 x 184.14 um). The tree cells are RVT buffers
(BUFx4, BUFx8, BUFx12, with a BUFx16f root), bounded at 30 ps of skew, 50 ps
of slew and 20 um clusters, and clock wires are estimated on M5. After the
tree the SDC is read again with ``clock_tree_built`` set, so that port
delays count from the mean register clock arrival. Setup is repaired, then
hold at a 10 ps margin with the RVT HB delay cells freed for that step only.

2. Causes and fixes
===================

The first tree needed 9,627 hold buffers at 17,822 endpoints, and four
causes were found in turn.

* The flow gave ``scan_en`` an input delay against the ideal clock edge,
  so every scan enable pin read 200 ps of hold once the tree added its
  latency. The delay now counts from the mean arrival, as every other port
  does.
* The scan chains were stitched by place after global placement, so
  neighbours in a chain often sat on different leaves. With the SI pin's
  40 ps hold time at SS, 8,744 shift paths missed hold. The chains are now
  stitched after the tree, ordered by leaf buffer and then by place, with
  each chain's first and last flop taken nearest its ports.
* The RAM clock pins were hung on the nearest leaf that drove registers,
  and that leaf could be a gated one. One FIFO register file was clocked
  behind a lane's clock gate, which is a functional error. Each RAM clock
  pin also loads 25 fF, so the leaf's edge slowed to 220 ps and its
  registers came 90 ps late.
* Only leaves that reach the port through buffers qualify now, and each
  RAM gets a BUFx8 of its own, tapped two levels above the leaves. The RAMs
  are then clocked 360 to 426 ps after the pin, against 400 to 450 ps for
  the registers.

The table below follows the hold repair through these fixes.

=====================================  ================  ============
Tree                                   Hold endpoints    Hold buffers
=====================================  ================  ============
first tree                             17,822            9,627
scan enable from mean arrival          8,744             9,501
chains stitched by leaf                3,046             4,105
own RAM clock drivers                  1,801             2,379
hold margin 15 ps to 10 ps             1,294             2,335
RTL with lane-clear register           891               1,764
=====================================  ================  ============

3. Results
==========

The last tree, on the RTL with the lane-clear register, has an insertion
delay of 355 to 381 ps with 27 ps of skew and at most 50 ps of slew at a
register, by the tree builder's estimate. The timer, with the derates and
the clock gates counted, finds the registers 82 ps apart, and the earliest
clock gate 189 ps ahead of the last register. The stage report reads as
follows.

::

   wns max -154.9
   tns max -4039.5
   worst slack min 6.5
   Design area 12678 um^2 56% utilization.
   vt share RVT 86.3% LVT 10.8% SLVT 2.9%

Every setup miss left ends at a clock gate enable. The worst runs from
``rst_n`` through three gates to ``u_message_store.u_gate_next.u_icg/ENA``.
The gate is clocked at 174 ps, while the 580 ps input budget counts from
the registers' mean arrival near 387 ps, so the path loses 213 ps before
any logic. The message store still decodes its clear from the raw
``rst_n``, and it needs the same registered clear as the lanes.

4. Not checked
==============

The 82 ps spread by the timer includes the early clock gates and the
derates. Clock slew at the typical corner and port skew against the
sign-off limits were not measured. Hold at the fast corner is repaired by
the flow on placement estimates only.
