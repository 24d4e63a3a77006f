..
   ---------------------------------------------------------------------------
   lanes80_1.rst : first build of the 80-lane product from the shared RTL
   ---------------------------------------------------------------------------

==========================================================
lanes80_1: the 80-lane product and the unchanged 160 lanes
==========================================================

1. Change
=========

The RTL builds at 80 lanes as a second product, ``chert_ldec_l80`` with
``ldec_partition_l80``, and the lane count is chosen by the configuration
header of each product's include folder (Chert-LDEC specification, section
2.4). Each block column of a layer is issued in two passes, and the order of
design review S4 is kept by the sequencer and checked by an RTL assertion
(specification, section 3.11). The 160-lane paths are kept in generate
branches, and the top gained the read-only LANES register at 0x098. The
bench was changed only to instantiate the top that the header names, and
the latency probes follow the header's lane count.

2. Commands
===========

The bench ran under the sign-off command on both products, one product's
run beside the other's::

   signoff run signoff/chert_ldec.toml --only design,bench
   signoff run signoff/chert_ldec_l80.toml --only design,bench

The latency check ran as ``make latency-check`` and
``make latency-check-l80``. The 160-lane levels were synthesized with
``BUILD`` in a scratch folder, and their netlists were proved with the
equivalence targets of commit bd48362 against that commit's RTL, with
``EQUIV_NETLIST`` naming the new netlists. The top was proved a second time
against the same RTL with only ``rtl/apb_regs.sv`` replaced by the new one.
The RTL of commit bd48362 was also synthesized with the same settings. The
80-lane levels were synthesized with the synthesis script by hand, on the
160-lane SDC files.

3. Output
=========

The 80-lane ``workload`` run ended as below. Every image, counter and log
check passed, and only the bench's 160-lane limits failed. ::

   FIGURE restore_mb_s 570.0
   FIGURE iteration_cycles 1042.2
   FIGURE swap_cycles 144
   BENCH FAIL workload: restore rate 570.0 MB/s below 1000
   BENCH FAIL workload: iteration of 1042.2 cycles above 576
   DRAM holds 1024 words, 4 images expected
   workload: 2 bench errors, 0 DRAM errors, 156 DRAM commands

The latency check at 80 lanes printed the table below and failed only on
that run's verdict. ::

   16568 phase-1 columns issued in the workload run
   instance        columns matched  worst latency
   u_partition_0             16568              7
   u_partition_1             16568              7
   u_partition_2             16568              7
   u_partition_3             16568              7
   worst 7 cycles, spread 0
   FAIL: the workload run did not pass (BENCH FAIL workload)

The proofs of the 160-lane netlists against the RTL of commit bd48362 ended
as listed below. Their log lines stand in the tools' log excerpts.

=====================================================  ===============
Proof                                                  Verdict
=====================================================  ===============
partition against bd48362                              equivalent
top against bd48362                                    not equivalent,
                                                       at ``apb_prdata``
top against bd48362 with the new ``rtl/apb_regs.sv``   equivalent
partition and top against their own new RTL            equivalent
=====================================================  ===============

The synthesized 160-lane partition netlist is byte for byte that of commit
bd48362.

4. Figures
==========

The figures of the 160 lanes before and after the change, and of the 80
lanes, are compared below. The bench figures come from the sign-off
command's runs, and the cells from synthesis at SS.

===============================  ==============  ==============  ==============
Figure                           160, bd48362    160, new        80, new
===============================  ==============  ==============  ==============
Bench runs passed                12 of 12        12 of 12        11 of 12
``restore_mb_s``                 1,085.5         1,085.5         570.0
``iteration_cycles``             530.2           530.2           1,042.2
``swap_cycles``                  144             144             144
Column latency, worst, spread    7, 0            7, 0            7, 0
Phase-1 reads in the run         8,376           8,376           16,568
Partition cells (registers)      40,112          40,112          21,947
                                 (13,987)        (13,987)        (7,503)
Top cells (registers)            36,687          36,735          29,662
                                 (7,846)         (7,846)         (6,585)
===============================  ==============  ==============  ==============

The top's 48 more cells at 160 lanes are the LANES register's read decode.
The 80-lane design comes to 4 x 21,947 + 29,662 = 117,450 cells.

5. Seen to fail
===============

A copy of the sequencer without the pass order rule, whose second pass
holds its first read until the first pass's phase 2 has issued three edges,
was run in the 80-lane ``workload`` run by the latency check's simulator.
The assertion ``second_read_first``
(``u_layer_sequencer.g_two_pass_checks``) failed 2,048 times in the first
frame, as did ``read_after_write`` at a distance of four cycles, and the run
failed on wrong images and unmatched reads.

6. Not checked
==============

The 80-lane bench runs of the test plan (specification, section 10.2) are
not written, so no run reads the LANES register, no edge table has shifts
chosen for the pass boundaries and no stop was placed in pass 1 on purpose.
Coverage, mutants and gate-level runs were not run at either lane count.
Nothing was laid out. The 160-lane partition's netlist is unchanged, but the
top's netlist differs by the LANES register, so the top's layout and
sign-off must be redone before a release. The 80-lane levels have no
layout, and their synthesis used the 160-lane SDC files. The 80-lane latency check
fails by construction until the bench holds the 80-lane limits. The own
checks' simulator gave 570.2 MB/s for the 80-lane ``workload`` run, 0.2
above the sign-off command's simulator, because its APB reads of the cycle
counter fall a few cycles apart.
