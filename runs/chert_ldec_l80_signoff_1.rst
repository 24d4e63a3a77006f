..
   ---------------------------------------------------------------------------
   chert_ldec_l80_signoff_1.rst : full sign-off of the 80-lane top
   ---------------------------------------------------------------------------

======================================
chert_ldec_l80_signoff_1: SIGNOFF PASS
======================================

1. Setup
========

The sign-off command ran on the layout of chert_ldec_l80_route_3 with six
cores and ``--record``, alone, after the partition's run
(ldec_partition_l80_signoff_1) had ended with its report in place::

   signoff run signoff/chert_ldec_l80.toml -j 6 --record

The run took 58 minutes and wrote its figures to ``runs/signoff.csv``.
The IR split was then run as ``make LANES=80 ir-split``.

2. Verdict
==========

The last line was this. ::

   SIGNOFF PASS chert_ldec_l80: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The run's figures are listed below.

===========================  ====================================
Figure                       Result
===========================  ====================================
Synthesized cells            29,643 (ceiling 62,000), 117,351 with
                             the four partitions
Cell area                    6,119.0 um2
Die                          84,508 um2, 77.7% utilization
Setup slack, SS              +40.1 ps
Hold slack, worst (FF)       +9.4 ps
Clock latency                397 ps, ports within 15.5 ps of the
                             mean arrival (limit 41.65 ps)
Clock slew, TT               31.1 ps (limit 60)
Power, TT, workload run      546.3 mW, each partition at 109.2 mW
Static drop                  VDD 1.26% (8.79 mV), VSS 1.22%
                             (8.56 mV), limit 2.2%, worst at the
                             staging RAMs
IR split                     1.71% of 3% (partition 0.45%, top 1.26%)
Router and deck violations   0 and 0
Bench runs                   16 of 16 items
Line and branch coverage     97.4% and 96.7%
Mutants, all and control     96.7% (29 of 30) and 85% (17 of 20)
Gate-level runs              24 of 24
Goals                        570 MB/s (at least 500), 1,042.2 cycles
                             per iteration (at most 1,152)
===========================  ====================================

3. Not checked
==============

The surviving mutants (6 in the unload select, 92 in the scheduler's
four-activate window, 93 on the edge-table write valid) were not shown
equivalent. ``make handoff`` and flat timing with the hand-off SDC were not
run on these layouts, and the run was started by hand, not through
``make LANES=80 signoff``.
