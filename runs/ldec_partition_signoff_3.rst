..
   ---------------------------------------------------------------------------
   ldec_partition_signoff_3.rst : full sign-off of the partition, new top RTL
   ---------------------------------------------------------------------------

=====================================================
ldec_partition_signoff_3: full sign-off, partition
=====================================================

1. Setup
========

``signoff run signoff/ldec_partition.toml --record`` ran in full twice on
the partition of ``chert_ldec_route_3``. The partition's layout is that of
ldec_partition_signoff_2, but the partition is tested by the top's bench,
whose RTL and cases changed: the top holds its DFI outputs in scan mode
(commit f693229), and ``converge`` gained a frame for lane 38's sign-change
flag (bench_mutants_5, commit 96fa3b4). The check of the levels at the top
needs a passing run on the same RTL, so the partition ran after each change.
The first run (commit ae83a3d) took 32 minutes and the second (commit
af989d9) 33 minutes. Each wrote the main figures to ``runs/signoff.csv``.

2. Results
==========

Every check passed in both runs. The table gives the second run, whose
figures equal those of ldec_partition_signoff_2 but for the control
mutants and the bench time.

==========================================  =========  ==================================================
Checks                                      Outcome    Figures
==========================================  =========  ==================================================
lock, design, size, structure, grid         pass       40,098 synthesized cells, 13,987 registers
placement, macros, routing                  pass       utilization 61.3%, 0 router violations
drc, lvs                                    pass       stock markers not judged
equiv, rtl, crossings                       pass       scan_en held at 0, scan outputs not compared
corners, parasitics, slack, clocks          pass       setup +8.0 ps (SS), hold +7.6 ps (FF)
electrical, sdc, constrained, exceptions    pass
bench                                       pass       twelve runs, 32.7 s of simulation
coverage                                    pass       100% of lines and branches of the partition
gatesim                                     pass       24 of 24
power                                       pass       134.05 mW at TT
ir                                          pass       0.44% (3.08 mV) against 0.8%
mutants                                     pass       28 of 30 (93.3%), 19 of 20 in control (95%)
==========================================  =========  ==================================================

The last line of the report is this::

   SIGNOFF PASS ldec_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check is not applicable in a run that writes the record.

3. Not checked
==============

The surviving mutants are lane 23's saturation test and lane 5's check
parity, which bench_mutants_4 (sections 5.1 and 5.2) showed to be
equivalent in functional mode, and the status qualifier of lane 32's
sign-change flag in control, which bench_mutants_5 showed to be equivalent.
The first run's control draw also kept lane 38's flag, which the new frame
catches. DRC is judged without the kit's stock markers, and the
RAMs are black boxes in LVS, as before.
