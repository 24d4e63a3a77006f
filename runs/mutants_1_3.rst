..
   ---------------------------------------------------------------------------
   mutants_1_3.rst : bad target at the queue's last place, mutant reruns
   ---------------------------------------------------------------------------

=====================================================
mutants_1_3: bad target at the log queue's last place
=====================================================

1. Change
=========

In the release runs of releases 1.2 and 1.3 each top kept the log queue's
mutant that holds the bad target's slot in the room compare at 1 (160
lanes 17, 80 lanes 18). It drops a bad target that arrives alone while the
core-domain queue has exactly one free place, and counts it as lost, which
no run brought about. Commit 9a8ea93, made after the release commit
d03d4ef, ends the ``log_full`` run with that case. Eight one-beat frames
in eight cycles leave seven entries waiting and one in transfer. A bad
target follows alone, 1 cycle after the burst and, with a frame of its own,
24 cycles after it, and one more length error follows it by 2 cycles, while
the log is read throughout. The eight length errors and then the bad target
(code 2, its own sequence number) must be logged, and the last length error
lost (lost count 1, overflow set).

The bad target's arrival is placed 145 ``clk`` cycles after the cycle
model's end of its frame's first iteration, counted from the rise of
``ingest_ready``. That lead was measured on both tops from the order of the
log. If the decoder's timing moves, the case fails on the real RTL with a
message that names the entry and the gap, rather than passing without the
case.

2. Probe
========

A copy of the RTL outside the repository, with the bad target's slot read
as at least 1 in the room compare, failed the run at both lane counts in
the simulator, and the RTL passed it::

   BENCH FAIL log_full: log entry 8 reads code 3 sequence 28, expected code 2 sequence 19 (bad target 1 cycles after the burst)
   BENCH FAIL log_full: log entry 8 reads code 3 sequence 38, expected code 2 sequence 29 (bad target 24 cycles after the burst)

3. Mutant runs
==============

The sign-off command's own mutant runs of both tops at commit 9a8ea93 were
run with::

   signoff run signoff/chert_ldec.toml --only design,bench,coverage,mutants -j 3 --out build/mut13_160
   signoff run signoff/chert_ldec_l80.toml --only design,bench,coverage,mutants -j 3 --out build/mut13_80

Both drew the same mutants as the release runs of d03d4ef and caught the log
queue's mutant. The figures are listed below.

=============================  ================  ================  ================  ================
Figure                         160 top, 1.3      160 top, 9a8ea93  80 top, 1.3       80 top, 9a8ea93
=============================  ================  ================  ================  ================
Mutants caught, all            28 of 30          29 of 30          28 of 30          29 of 30
Mutants caught, control draw   16 of 20          16 of 20          17 of 20          17 of 20
Line coverage                  97.7%             97.7%             97.7%             97.7%
Branch coverage                97.0%             97.0%             97.1%             97.1%
Bench runs                     12 of 12 pass     12 of 12 pass     12 of 12 pass     12 of 12 pass
Runs together                  56.6 s            44.8 s            32.5 s            30.4 s
=============================  ================  ================  ================  ================

The survivors are the equivalent ones that the specification's test plan
lists (section 10): mutant 6 of all modules, and 94, 96, 98 and 105 of the
160-lane control draw, which are 92, 93 and 95 at 80 lanes.

4. Not checked
==============

The partitions' mutant runs were not repeated at 9a8ea93. The new case
drives only the top's log path, and the partitions' survivors are in the
decoder. The run times are a busy machine's.
