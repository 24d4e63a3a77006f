..
   ---------------------------------------------------------------------------
   equiv_1.rst : first equivalence proofs of both levels
   ---------------------------------------------------------------------------

================================================
equiv_1: first equivalence proofs of both levels
================================================

1. Setup
========

Each level's last layout netlist is proved equal to its RTL by
``make equiv-partition`` and ``make equiv-top`` (tool commands and job in
``tools/``). The reference is the level's RTL as its design description
lists it, with the kit's RAMs as library cells and, at the top, the four
partitions as black boxes, so both are compared at their pins. The scan
enable is held at 0, and the scan outputs are taken off the reference and
off a copy of the netlist, because the chains are stitched after synthesis.
Registers are matched freely, and synthesis's inner stages guide the
search. The proof runs on 8 threads with a wall budget of 1,800 s, and
only a proof that ends equal passes.

Each layout netlist is written from the database of the level's newest
stage, and the synthesized netlist is taken as it is where no layout is
newer. The partition was proved at its GDS stage. The top's own build
folder holds no layout yet, so the top was proved on the layout run that
takes it through GDS, at its GDS and routing stages, and on that run's
synthesized netlist, all from the same synthesis. Every proof
was checked against the RTL of commit 292c476, the last change to
``rtl/``. The partition was synthesized before it, and that commit changed
assertions only.

2. Results
==========

The table below gives the figures of each proof.

========================  ================  ============  ============  ============
Figure                    ldec_partition    chert_ldec    chert_ldec    chert_ldec
========================  ================  ============  ============  ============
Netlist                   GDS stage         GDS stage     routed        synthesized
Clocks                    clk               clk, pclk     clk, pclk     clk, pclk
Control rule              on                off           off           off
Unknowns of the RTL       every value       any value     any value     any value
Compare points            2,605             3,186         3,186         3,186
Outputs                   360               211           211           211
Macro and box pins        1,756             2,591         2,591         2,591
Registers, RTL            14,150            7,986         7,986         7,986
Registers, netlist        14,150            7,974         7,974         7,974
Boxes at their pins       14                19            19            19
Physical cells dropped    59,922            125,549       5,810         0
Wall time                 18.7 s            10.8 s        12.0 s        15.0 s
Peak memory               1.3 GB            1.5 GB        1.5 GB        1.5 GB
Verdict                   equivalent        equivalent    equivalent    equivalent
========================  ================  ============  ============  ============

The dropped cells are the fill, decap and tap cells, which have no logic
pins. The top's netlist holds 12 registers fewer than its RTL, which the
free matching accepts.

3. Unknowns in the top's RTL
============================

The first proofs of the top held the netlist to every value of an unknown
in the RTL. Both ended undecided, which fails. One ran 11 minutes on a
netlist synthesized before commit 292c476, which changed assertions only.
The other ran on the routed netlist of section 2 until its search used up
its share at 726 s. Both left 9,079 points unmatched, with ``dfi_wrdata``
first among them, and 2,381 RTL registers without a partner.

The reference reports an unknown at ``u_ddr4_scheduler.read_start``, a read
of ``wr_pipe_q[27:0]`` by the 5-bit ``wrlat_tap_q``, which can pass the end
of the array from a power-up state. Synthesis takes any value there. The
rules now let an unknown of the RTL stand for any value wherever the
reference reports one, and the verdict names that setting. The same
netlist then proved equal in 12 s. The partition has no such unknown and
keeps the strict setting.

The table below compares the two settings on the top's routed netlist.

=====================  ==================  ==================
Figure                 Every value         Any value
=====================  ==================  ==================
Verdict                undecided           equivalent
Points unmatched       9,079               0
Wall time              726 s (budget)      12.0 s
=====================  ==================  ==================

The setting covers every unknown of the top's RTL, not only this read.
The reference holds others, such as the read of the counters'
``high_latch_q`` past its six entries and the APB read multiplexer's
unlisted selects, so the top returns to the strict setting only when every
one of them is closed in the RTL. The checker's lines of both runs are
kept in Equivalence log excerpts, section 1.

4. Broken input
===============

A copy of the partition's GDS-stage netlist in the build folder had one
gate changed (``_42884_``, an AND2x2 made an OR2x2) and was proved with
``EQUIV_NETLIST`` set to it. The proof failed after 62 s as not equivalent,
with 11,937 points differing, the first at the chip enable of message
store RAM 0 (``u_message_store.g_macro[0].u_ram.u_macro.ce_in``). Its lines
are in Equivalence log excerpts, section 2.

5. Not checked
==============

The top was not proved on a netlist of its own build folder, because its
flow there had not run. Glitches and crossings between ``clk`` and
``pclk`` are outside the proof at the top, where the control rule is off,
and are left to the sign-off crossing check. The scan paths are unchecked
by the proof and are covered by the scan shift simulation.
