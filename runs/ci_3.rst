..
   ---------------------------------------------------------------------------
   ci_3.rst : the parallel CI command from a clean clone, with pinned threads
   ---------------------------------------------------------------------------

==========================================================
ci_3: the parallel CI command with every thread count set
==========================================================

1. Setup
========

Since run ci_2 the own checks' simulator runs at 2 threads and 2 build
threads (commit 1d8c3dc), and the top's early check runs at CI's chain
count of 2 cores into a folder of its own, ``build/signoff_early``
(commit 5c6bbd5). Every step of ``make ci`` now has a set thread count.

The command ran once in a fresh clone of commit 6173c72 with an empty
build folder, as ``env -i HOME=$(mktemp -d) PATH=$PATH
FLOW_HOME=/opt/orfs/flow bash .ci/run``, from 07:31 to 08:18 UTC. The
recording sign-off runs of release 1.1.1 (two ``make signoff`` at 6
cores each, and one release run at 4) ran beside it, and the load average
stood between 14 and 23 on 15 cores. The figure is therefore a busy
machine's again.

2. Result
=========

Every step passed in 2,789 s (46.5 minutes), against the aim of 30 minutes
and CI's limit of 180. The last line was this. ::

   17 passed, 0 failed, 0 open by the pending list, 2789 s

=========================  ==========  =========================  ==========
Step                       Time (s)    Step                       Time (s)
=========================  ==========  =========================  ==========
partition-flow             162         partition-design           2,207
partition-early            213         top-design                 2,789
partition-check            6           partition-design-l80       2,034
top-flow                   323         top-design-l80             2,375
top-early                  272         reset-xcheck               1
partition-equiv            21          latency-check              3
top-equiv                  20          latency-check-l80          4
scan-shift                 8
scan-shift-top             24
slvt-share                 1
=========================  ==========  =========================  ==========

The top's early check wrote to ``build/signoff_early/chert_ldec`` and
ended ``SIGNOFF PARTIAL`` with 5 checks passed, as an early check does.
The four design checks set the time, as in ci_2.

3. Not checked
==============

The 30-minute aim is not met, and the command was not timed on an idle
machine. The design checks are the sign-off command's bench, coverage and
mutant runs, at 2 cores a partition and 3 a top.
