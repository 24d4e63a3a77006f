..
   ---------------------------------------------------------------------------
   bench_mutants_1.rst : first full bench and mutant run of the top
   ---------------------------------------------------------------------------

=====================================================
bench_mutants_1: all bench runs pass, mutants short
=====================================================

1. Bench
========

``signoff run signoff/chert_ldec.toml --only bench`` on commit 2f56e49
(the top with every unit connected) passed all eleven runs. The workload
run gave the figures below, read by the bench from the design's APB
counters over whole frames at four iterations.

=============================  ==========  ================
Figure                         Measured    Target
=============================  ==========  ================
bench_restore_mb_s             1,089.5     at least 1,000
bench_iteration_cycles         530.2       at most 576
bench_swap_cycles              144         165 (plan)
=============================  ==========  ================

The eleven runs took 53 s together, against the 40 s that the bench is
held to. That is listed as ``bench-time`` in signoff/pending.

Before this run, ``apb_reset`` failed: the first read after ``presetn``
was released ended with ``apb_pslverr``, because the register block
answered an access phase whose setup fell in the reset with an error. The
block now takes such an access phase as its own setup and answers a cycle
later.

2. Mutants
==========

``signoff run signoff/chert_ldec.toml --only mutants`` took 21 minutes and
failed both bars.

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   fail control: 45 % (at least 70), 9 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors fall into four groups.

* Resets in the middle of decoding. ``rst_n`` stuck inactive in the
  sequencer's first-iteration flags (90, 108), its speculation release (9)
  and the message store's capture (98). The ``core_reset`` run resets the
  core during a DRAM burst and a refresh, never during a decode, so nothing
  shows a flag that a reset failed to clear.
* Single-lane arithmetic. ``below_min2`` stuck in one lane (110), the check
  status accumulated outside its edges in one lane (104, 105) and the -8
  load mapping moved to another code (12). The case frames converge with
  a wide margin, so one lane's wrong message changes neither the image nor
  the iteration count.
* DRAM control. ``por_n`` stuck for ``cke_q`` (15) needs both resets
  together after CKE has risen, which no run does. The ZQCL wait of rank 1
  (99) and the ZQCL issue condition (101) need a ZQCL issued straight
  after an MRS so that tMOD binds. The tFAW slot (94) cannot bind while
  the scheduler opens one row per frame.
* Others. The unload's wrap sum bit 1 (6) and ``scan_mode`` stuck in the
  APB power-on synchronizer (20) change no output that a run can reach as
  far as the analysis here goes; the edge-table write valid stuck (96)
  rewrites the last word it wrote; the log launch (107) needs two log
  entries back to back across the crossing.

The tests are to be improved for the first three groups. The design is not
changed for any of them.

3. Coverage
===========

``signoff run signoff/chert_ldec.toml --only coverage`` on commit 292c476
passed, with every bench run passing on the RTL that registers the
partition's reset and the DFI row's resets.

::

   lines pass 96.556 % (at least 90), 1570 of 1626 covered
   branches pass 95.735 % (at least 90), 606 of 633 covered

The uncovered lines are mostly register-map cases of ``apb_regs`` that no
run reads back. Coverage now runs in CI with the bench and the mutants.
