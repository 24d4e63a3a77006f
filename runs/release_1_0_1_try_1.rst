..
   ---------------------------------------------------------------------------
   release_1_0_1_try_1.rst : first sign-off of the 1.0.1 layouts, top not closed
   ---------------------------------------------------------------------------

=================================================================
release_1_0_1_try_1: sign-off of the 1.0.1 layouts, not a release
=================================================================

1. Setup
========

Both levels were rebuilt from RTL in an empty ``build/`` on a new machine,
at commit e762cc7 (the top's port-buffer and ECO hold fixes), and the
sign-off command ran on each level with ``--record``. The two runs were
started side by side by hand, not through ``make signoff``, which runs them
one after the other. This is not the clean-checkout release run that
release 1.0.1 needs, and no ``--release`` run was made.

2. Sign-off
===========

The last lines of the two reports::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL chert_ldec (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's three failures are errors of the run order, not of the layout::

   power  error  macro.report: there is no file build/signoff/ldec_partition/report.json
   ir     error  macro.report: there is no file build/signoff/ldec_partition/report.json
   levels error  macro.report: there is no file build/signoff/ldec_partition/report.json

The partition's run empties its folder when it starts and writes its
report at its end, so the top, started 45 s later, found no partition
report. The top's other 26 checks pass, among them slack (36 of 36: setup
+19.4 ps, hold +9.6 ps), drc, lvs, routing, bench, gatesim, coverage and
mutants. The top must be run again after the partition; that run was not
made in this session. ``runs/signoff.csv`` is left at release 1.0, since
the top's record lacks its power figure.

Partition figures: setup +5.2 ps, hold +8.0 ps, 40,098 synthesized cells,
cell area 8,350.8 um2, 134.05 mW.

3. Own checks on the same build
===============================

::

   equiv-partition  Verdict: EQUIVALENT (exit 0)
   equiv-top        Verdict: EQUIVALENT (exit 0)
   reset-xcheck     PASS: reset_xcheck
   latency-check    PASS: latency_check 7 cycles in every instance
   scan-shift, scan-shift-top, slvt-share, check-floorplan: 0 failed

Not run on this build: ``make handoff`` (its gate refuses a top report
with verdict FAIL), flat timing (it reads the top's hand-off SDC), the
IR split, ``flat-timing-missing-net`` and ``handoff-readback-shifted``.

4. Earlier runs of this session on the same flow
================================================

* The top's first clean build failed sign-off timing: hold -15.5 ps at SS
  on four ingest inputs whose port buffers setup repair had removed after
  hold repair, and the port buffer check on the same four. Keeping each
  buffered port's net to its buffer from placement on cured both.
* The second build failed hold by 6.1 ps at FF on ``ingest_data[2]``
  (258 ps of setup), which the flow's two-corner hold repair had left
  without a hold cell. The ECO stage now adds hold cells at FF in a
  one-corner session; it added nine, and the top's timing-only sign-off
  run on that layout passed slack 36 of 36, as the full run above did.
* Flat timing with the project's SDC on the first build timed the top's
  ports against a mean over all registers, partitions included (426 ps at
  SS against the top's own 493 ps), and failed ingest hold by 45 ps; flat
  timing now reads the top's hand-off SDC.
* The hand-off SDC and its comparison were tried on the partition's
  functional mode with the partition's timing-only sign-off run: every
  port group within 0.00 ps in OpenSTA (section 5 of ``tools/README.rst``
  gives why the open timer runs these steps).

5. The top's three checks run again
===================================

With the partition's report in place, the top's power, IR and levels
checks ran alone (``--only power,ir,levels``, own output folder) on the
same layout::

   PASS  power        4 of 4 items passed, 579 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=650.91
   SIGNOFF PARTIAL chert_ldec (not signed off): 3 passed; not run: ...

So every check of the top passed in one of the two runs, but no single run
of the top ended SIGNOFF PASS, and the top is not signed off.
