..
   ---------------------------------------------------------------------------
   ci_4.rst : the CI command from a clean clone of release 1.2's checks
   ---------------------------------------------------------------------------

=====================================================
ci_4: the CI command on the mended tops and bench
=====================================================

1. Setup
========

The command ran once in a fresh clone of commit 8800cd9, which holds the
RTL, bench and flow of release 1.2 and the scan-shift script that follows
CKINV cells, with an empty build folder and an empty HOME, as ``HOME=$(mktemp
-d) .ci/run``, from 02:10 to 03:11 UTC. The four recording and release
sign-off runs of release 1.2 ran beside it (load average 12 to 19 on 15
cores), so the figure is a busy machine's. An earlier start at commit
9ce33ce was stopped after its ``scan-shift-top`` step failed on the CKINV
cell (run release_1_2, section 4), and is not counted.

2. Result
=========

Every step passed in 3,670 s (61.2 minutes), against the aim of 30 minutes
and CI's limit of 180. The last line was this. ::

   17 passed, 0 failed, 0 open by the pending list, 3670 s

=========================  ==========  =========================  ==========
Step                       Time (s)    Step                       Time (s)
=========================  ==========  =========================  ==========
partition-flow             166         partition-design           3,119
partition-early            237         top-design                 3,670
partition-check            5           partition-design-l80       2,671
top-flow                   511         top-design-l80             3,164
top-early                  370         reset-xcheck               1
partition-equiv            19          latency-check              5
top-equiv                  21          latency-check-l80          4
scan-shift                 8
scan-shift-top             18
slvt-share                 1
=========================  ==========  =========================  ==========

The four design checks set the time. They run the bench at ``pclk`` 10 ns,
which takes about twice the simulation of the bench before release 1.2,
and every gate-level and mutant run repeats it.

3. Not checked
==============

The 30-minute aim is not met, and the command was not timed on an idle
machine. The bench check added in commit 9972e44 came after this run.
