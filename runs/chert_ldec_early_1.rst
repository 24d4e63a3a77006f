..
   ---------------------------------------------------------------------------
   chert_ldec_early_1.rst : early sign-off of the placed top
   ---------------------------------------------------------------------------

==============================================
chert_ldec_early_1: early sign-off of the top
==============================================

1. Setup
========

The early sign-off run (lock, placement taps, constraints, exceptions and
the SDC in every mode and corner, ideal clocks, no parasitics) was made on
the layouts of ``chert_ldec_grt_1``: once on the placed DEF, with the scan
chains not yet stitched, and once on the clock tree DEF, with the chains
stitched. The partition stood in as the abstract, slow and fast views of
its own flow. Sign-off also reads a typical view, which the partition flow
does not write, so that one came from the early views of the placed
partition. ``make chert_ldec-early`` now gathers the views the same way.

2. Results
==========

Both runs gave SIGNOFF PARTIAL, the best verdict of an early run, with the
five checks below passing. The lines come from the run on the placed DEF.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 19 s
   PASS  constrained  19 of 19 items passed, 181 s
         note: 7802 scan pins have no driver yet, which only an early run allows
         note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 181 s
   PASS  sdc          21 of 21 items passed, 182 s
   SIGNOFF PARTIAL chert_ldec (not signed off): 5 passed

The two runs are compared below.

=====================  ==========  ===================  ==============  ===========
DEF                    Verdict     Timed endpoints      Undriven scan   Taps judged
                                                        pins            (cells)
=====================  ==========  ===================  ==============  ===========
placed (3_place)       PARTIAL     21,527               7,802           59,117
clock tree (4_cts)     PARTIAL     37,141               0               60,555
=====================  ==========  ===================  ==============  ===========

The first try on the placed DEF stopped with SIGNOFF FAIL (``there is no
file build/flowtop2/ldec_partition/ldec_partition_typical.lib``) for the
missing typical view.

3. Not checked
==============

An early run judges no slack, clock latency or reference pin. The typical
view rests on the placed partition with ideal clocks, so nothing at the
typical corner should be read from it.
