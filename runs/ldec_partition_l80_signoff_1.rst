..
   ---------------------------------------------------------------------------
   ldec_partition_l80_signoff_1.rst : full sign-off of the 80-lane partition
   ---------------------------------------------------------------------------

==========================================
ldec_partition_l80_signoff_1: SIGNOFF PASS
==========================================

1. Setup
========

The sign-off command ran on the layout of ldec_partition_l80_route_3 with
six cores and ``--record``, alone, in its default folder::

   signoff run signoff/ldec_partition_l80.toml -j 6 --record

The run took about 35 minutes. It wrote its figures to ``runs/signoff.csv``.

2. Verdict
==========

The last line was this. ::

   SIGNOFF PASS ldec_partition_l80: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The run's figures are listed below.

===========================  ====================================
Figure                       Result
===========================  ====================================
Synthesized cells            21,935 (ceiling 42,000)
Cell area                    4,479.0 um2
Utilization                  61.1%
Setup slack, SS              +8.7 ps
Hold slack, worst (FF)       +3.3 ps
Clock latency, skew          216 ps, 35 ps
Port register skew           17.0 ps
Clock slew, TT               33.3 ps (limit 60)
Power, TT, workload run      109.2 mW
Static drop                  VDD 0.45% (3.12 mV), VSS 0.45%
                             (3.18 mV), limit 0.8%
Router and deck violations   0 and 0
Bench runs                   15 of 15 items
Line and branch coverage     100% and 100%
Mutants, all and control     93.3% (28 of 30) and 95% (19 of 20)
Gate-level runs              24 of 24
Restore rate, iteration      570.0 MB/s, 1,042.2 cycles (bench)
===========================  ====================================

3. Not checked
==============

The surviving mutants (10 and 14 on the check parity, 102 on the status
valid) were not shown equivalent. The deck ran on 36 of the die's 150
windows, as the command draws them. Hold at FF and setup at SS are thin
(+3.3 ps and +8.7 ps), and flat timing with the hand-off SDC was not run.
