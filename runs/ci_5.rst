..
   ---------------------------------------------------------------------------
   ci_5.rst : the CI command on an idle machine, release 1.3
   ---------------------------------------------------------------------------

=================================================
ci_5: the CI command of release 1.3, machine idle
=================================================

1. Setup
========

The command ran once in a fresh clone of commit 764e6cd, which holds the
RTL, bench and flow of release 1.3 with the bench case of commit 9a8ea93,
with an empty build folder and an empty HOME, as ``HOME=$(mktemp -d)
.ci/run``, from 17:13 to 18:06 UTC. No other run shared the machine (15
cores, 47 GB).

2. Result
=========

Every step passed in 3,182 s (53.0 minutes), against the aim of 30 minutes
and CI's limit of 180. The last line was this. ::

   17 passed, 0 failed, 0 open by the pending list, 3182 s

A step's time counts from its own start, after the steps that it follows
in the chain.

=========================  ==========  =========================  ==========
Step                       Time (s)    Step                       Time (s)
=========================  ==========  =========================  ==========
partition-flow             127         partition-design           2,791
partition-early            252         top-design                 3,182
partition-check            4           partition-design-l80       2,391
top-flow                   402         top-design-l80             2,686
top-early                  251         reset-xcheck               1
partition-equiv            16          latency-check              4
top-equiv                  17          latency-check-l80          4
scan-shift                 6
scan-shift-top             17
slvt-share                 1
=========================  ==========  =========================  ==========

The four design checks set the time, as in ci_4, and took 13% to 25% less
than there with no sign-off run beside them. Twenty-five minutes in, after
the layout chain had ended, the load average was 4.4 of 15 cores, with one
compiler process building the bench's simulation model for each of the
four sign-off runs. Those builds are single-threaded, so more threads for
the design checks would not shorten them.

3. Not checked
==============

The 30-minute aim is not met. Only one sample of the load was read, and
the design checks' phases were not timed one by one.
