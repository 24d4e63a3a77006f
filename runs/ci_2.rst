..
   ---------------------------------------------------------------------------
   ci_2.rst : the parallel CI command from a clean clone, timed
   ---------------------------------------------------------------------------

===================================================
ci_2: the parallel CI command from a clean clone
===================================================

1. Setup
========

``make ci`` now runs its 17 steps five at a time, 12 threads in all: the
layout chain (partition flow, early checks, floorplan check, top flow,
equivalence, scan shift, SLVT share) in turn at 2 threads, each
partition's design checks at 2 cores and each top's at 3, and the RTL
checks in free slots. The 80-lane levels' lock, design, bench, coverage
and mutant checks and the 80-lane latency check are new steps. Synthesis
and layout at 2 and 4 threads gave the same netlist and DEFs through
``6_final`` as at 8.

The command ran once in a fresh clone of commit 17556b9 with the new
Makefile section of commit 064b9fb copied in, with an empty build folder,
as ``env -i HOME=$(mktemp -d) PATH=$PATH FLOW_HOME=/opt/orfs/flow bash
.ci/run``. Four sign-off runs at four cores each ran beside it, and the
load average rose from 7.5 to 11.6, with peaks of 21. The figure is
therefore a busy machine's. The commits after 17556b9 that CI reads
change the bench, the model, the 160-lane top's placement and the
Makefile's grid stamp, and the command was not timed again on them.

2. Result
=========

Every step passed in 2,609 s (43.5 minutes), against the aim of 30 minutes
and CI's limit of 180. The last line was this. ::

   17 passed, 0 failed, 0 open by the pending list, 2609 s

The steps' times are listed below.

=========================  ==========  =========================  ==========
Step                       Time (s)    Step                       Time (s)
=========================  ==========  =========================  ==========
partition-flow             160         partition-design           2,161
partition-early            210         top-design                 2,609
partition-check            5           partition-design-l80       1,877
top-flow                   382         top-design-l80             2,223
top-early                  109         reset-xcheck               1
partition-equiv            12          latency-check              4
top-equiv                  13          latency-check-l80          3
scan-shift                 5
scan-shift-top             13
slvt-share                 0
=========================  ==========  =========================  ==========

The layout chain took about 910 s. The design checks set the time: each
bench build ends in one large C++ compile on a single thread of about six
minutes, and the tops' mutants then run on three cores each.

The runner was seen to fail once on a scratch copy with bad inputs (an
unknown step, ``LANES=81`` in one step, a missing design file under a
scratch pending row, and the SLVT check with no layout)::

   1 passed, 3 failed, 1 open by the pending list, 3 s
   make: *** [Makefile:230: ci] Error 1

3. Not checked
==============

The 30-minute aim is not met. The simulator of the own checks takes every
core for a few seconds, since its command in ``tools/checks.mk`` pins no
thread count, and the top's early check runs with the sign-off command's
default cores. Neither was pinned for this run.
