..
   ---------------------------------------------------------------------------
   column_latency_fail_1.rst : latency check on one late lane slice
   ---------------------------------------------------------------------------

=====================================================
column_latency_fail_1: one late slice fails the check
=====================================================

1. Change
=========

The latency check runs the testbench's ``workload`` run with probes bound
into the sequencer and the partitions, and counts for every phase-1 read
the cycles from the sequencer's issue register to the rotated word at the
lane input registers of each partition (Chert-LDEC specification,
section 3.3). To see it fail once, the destination select of
``u_partition_3`` was given one register more on its rotated lane word, so
that its lanes receive every read a cycle late while loads and the other
three instances are unchanged. The change is kept as
``tests/checks/one_late_slice.patch`` against ``rtl/destination_select.sv``.
The late words are out of step with the lanes' control, so the copy also
decodes wrongly and the run ends at the watchdog.

2. Command
==========

The script patches a copy of the file in its work folder and runs the
latency check with that copy in place of the RTL file, in the simulator of
the own checks::

   make latency-check-late

It passes when the check fails, the run prints a spread of 1 and
``u_partition_3`` has a latency of 8.

3. Output
=========

The check's table and the run's last lines are shown below. ::

   24760 phase-1 columns issued in the workload run
   instance        columns matched  worst latency
   u_partition_0             24760              7
   u_partition_1             24760              7
   u_partition_2             24760              7
   u_partition_3             24760              8
   worst 8 cycles, spread 1
   FAIL: spread of 1 cycles between the instances
   FAIL: the workload run did not pass (BENCH FAIL workload)
   BENCH FAIL workload: column latency spread 1 cycles (7 to 8) over the instances
   BENCH FAIL workload
   PASS: late_slice_run, the latency check failed the late slice with a spread of 1

The wrong decoding also fails the run on ITERATIONS before the watchdog, and
the figures are printed on the watchdog's path.

4. Figures
==========

The figures of the workload run on the design and on the late copy are
compared below. Both come from ``make latency-check`` and
``make latency-check-late`` on the same bench and probes.

==============================  ==========  ==========
Figure                          design      late copy
==============================  ==========  ==========
``column_latency_p0``           7           7
``column_latency_p1``           7           7
``column_latency_p2``           7           7
``column_latency_p3``           7           8
``column_latency_max``          7           8
``column_latency_spread``       0           1
Phase-1 reads matched           8,376       24,760
Run verdict                     BENCH PASS  BENCH FAIL
==============================  ==========  ==========

5. Not checked
==============

Only a late slice was tried. An early slice, a slice late on some lanes
only, and a late copy of another instance were not run. A first version of
the patch also delayed the frame load of that instance. Its loads were then
wrong, the lanes held words that no read had sent, and value matching took
some of them as arrivals a cycle after the issue (a spread of 7 in this
simulator, 1 in Verilator). Since then a word counts only where it follows
the previous read's word or replaces a different one, and that copy fails
on unmatched reads instead. The measurement runs only where the probes are
bound, so the sign-off runs of the bench, its gate-level runs and its
mutants do not measure the latency (Chert-LDEC specification, section 3.3).
