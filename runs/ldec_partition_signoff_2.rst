..
   ---------------------------------------------------------------------------
   ldec_partition_signoff_2.rst : full sign-off runs of the routed partition
   ---------------------------------------------------------------------------

==================================================
ldec_partition_signoff_2: full sign-off, partition
==================================================

1. Setup
========

``signoff run signoff/ldec_partition.toml`` ran in full twice on the
partition of ``chert_ldec_route_2`` (flow commit 171830d, RTL commit
8c59e18, outline 116.10 x 178.20 um, the grid of ldec_partition_grid_1).
The partition is tested where it stands, by the top's bench, in all four
instances. The first run gave the bench the workload run alone, as the
partition's design description did then. The second run, with
``--record``, gave it all twelve runs (commit 4987d5c) and wrote the main
figures to ``runs/signoff.csv``. It took 47 minutes. A third run, with
``--record`` as well, followed the new converge frames of bench_mutants_4
(commit de81f56) and took 43 minutes.

2. Results
==========

Both runs passed 26 checks and failed the mutant check. The table gives the
second run's outcome.

==========================================  =========  ==================================================
Checks                                      Outcome    Figures
==========================================  =========  ==================================================
lock, design, size, structure, grid         pass       40,098 synthesized cells
placement, macros, routing                  pass       utilization 61.3%, 0 router violations
drc, lvs                                    pass       drc on 44 of 216 windows, stock markers not judged
equiv, rtl, crossings                       pass       scan_en held at 0, scan outputs not compared
corners, parasitics, slack, clocks          pass       setup +8.0 ps (SS), hold +7.6 ps (FF); shift
                                                       setup +5.76 ns
electrical, sdc, constrained, exceptions    pass
bench                                       pass       twelve runs, 33.5 s of simulation
coverage                                    pass       100% of lines and branches of the partition
gatesim                                     pass       24 of 24, from all ones as well
power                                       pass       134.05 mW at TT
ir                                          pass       0.44% (3.08 mV) against 0.8%
mutants                                     fail       25 of 30 (83.3%) against 26; control 18 of 20
==========================================  =========  ==================================================

The failing line of the report is this::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The first run's mutant check caught 17 of 30 with the workload run alone.
In the third run it caught 28 of 30 (93.3%) and 18 of 20 in control (90%),
and every other check passed with the same figures as the second. Its only
failing item was the pending row that still listed the mutant check, which
sign-off asks to remove once nothing fails under it::

   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   fail pending/all: nothing fails under the pending row ldec_partition:mutants:all: remove the row

The row was then removed (commit fa365b4), and a without ``--record`` on the same layout ended::

   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It took 41 minutes. The partition is signed off at this layout.

3. Causes
=========

The gate runs from all ones, which failed in ldec_partition_signoff_1, pass
since the assertions wait for the first reset (commit 5339e4a). The drop
meets its share with the grid of ldec_partition_grid_1.

The surviving mutants are faults of one lane each: the second minimum's
low bit in lane 32, the saturation test of lane 23's prior decision, a
stored message bit of lane 31, lane 5's check parity and the edge-index
compare of lane 3. A control mutant that holds the status qualifier in
lanes 32 and 38 also survives. The case frames converge with so wide a
margin that one lane's fault changes neither the images nor the iteration
counts, as the top's survivors did before bench_mutants_2. Frames that
make one lane's fault change the iteration count catch three of them
(bench_mutants_4); lane 5's check parity and lane 23's saturation test are
shown equivalent there, and the two control survivors remain.

4. Not run
==========

Antenna rules do not exist on the kit, and no frozen layout, rebuilt view
or planted fault is configured for the partition.
