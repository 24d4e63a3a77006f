..
   ---------------------------------------------------------------------------
   release_1_0.rst : clean sign-off and hand-off of release 1.0
   ---------------------------------------------------------------------------

=====================================================
release_1_0: clean sign-off and hand-off, release 1.0
=====================================================

1. Setup
========

A fresh clone of commit d34e3cf, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record``: both levels from RTL to GDS
and views, the sign-off command on the partition and then on the top, and
every own check. It started at 00:37 UTC and took 7,019 s (117 minutes) on
15 cores, with the CI command of run ci_1 running beside it for the first
62 minutes. The same clone was then moved to commit d2b2be0, which changes
only the hand-off target's gate so that a level whose sign-off ended OPEN
is handed off with its verdict, and ran ``make handoff`` on the same build
in 104 s. No input that the sign-off runs read changed between the two
commits, so the build was not redone.

The layouts are those of chert_ldec_route_3 rebuilt from scratch: both
levels' slacks, areas and cell counts equal those of the earlier runs
ldec_partition_signoff_3 and chert_ldec_signoff_3 to the last digit.

2. Sign-off
===========

The last lines of the two sign-off reports are these::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN chert_ldec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition is signed off. The top passes every check but its goals,
where the two column latency goals fail for want of a figure and are open
on the pending list::

   error bench_column_latency_max: this run measured no figure bench_column_latency_max; ...
   error bench_column_latency_spread: this run measured no figure bench_column_latency_spread; ...

The latency runs from the sequencer's issue register to the partitions'
lane input registers, and the design check fails a bench that observes the
inside of the design (seen as ``bench/inside`` with bind probes), so the
sign-off bench prints no latency figure. The own latency check binds the
probes into the same bench's workload run (Chert-LDEC specification,
section 3.3). Its result is in section 3. The die-area goals pass at both
levels, 20,689 um2 and 119,708 um2.

The main figures of both runs are given below.

===============================  ==================  ==================
Figure                           ``ldec_partition``  ``chert_ldec``
===============================  ==================  ==================
Synthesized cells                40,098              36,668
All levels' cells                40,092              197,028
Die area                         20,689 um2          119,708 um2
Utilization                      61.3%               80.7% (macros)
Setup slack, SS                  +8.0 ps             +21.0 ps
Hold slack, SS and FF            +7.6 ps             +8.3 ps
Static IR drop                   0.44%               VDD 1.22%, VSS 1.31%
Power                            134.05 mW           650.64 mW
Line, branch coverage            100%, 100%          97.2%, 96.4%
Mutants, all                     28 of 30 (93.3%)    29 of 30 (96.7%)
Mutants, control draw            19 of 20 (95%)      16 of 20 (80%)
Gate-level runs                  24 of 24            24 of 24
Restore rate, workload run       1,085.5 MB/s        1,085.5 MB/s
Iteration, swap                  530.2, 144 cycles   530.2, 144 cycles
===============================  ==================  ==================

The top's mutant 22 (the ``dfi_init_start`` pin register held at 1) is now
caught by the PHY model's check against DRAM_CTRL bit 3. The survivors are
the partition's 14, 20 and 97 and the top's 6, 94, 96, 98 and 105, all
shown equivalent in runs bench_mutants_3 to bench_mutants_5. Mutant 95 of
the top's control draw was set aside by the command's rule for RAM pins
and redrawn. The twelve bench runs of the top's sign-off build took 32.3 s
one after another, run again from their command files after the run.

3. Own checks
=============

``make signoff`` ended with ``0 steps failed``. The sign-off steps count as
passed when the command exits 0, which it does for OPEN, so the top's
verdict is taken from its report above. The own checks gave these lines.

===================  ==============================================================
Check                Result
===================  ==============================================================
equiv-partition      EQUIVALENT, with ``scan_en`` held at 0
equiv-top            EQUIVALENT, with ``scan_en`` held at 0
flat-timing          SS setup +28.7 ps, SS hold +20.9 ps, FF hold +9.4 ps
reset-xcheck         1,764 clk and 149 pclk cycles, 0 unknown samples
latency-check        8,376 reads, 7 cycles in all four instances, spread 0
scan-shift           4 chains of the partition, 0 wrong bits
scan-shift-top       21 chains, 0 wrong bits, 11 DFI buses held in 3,561 cycles
slvt-share           partition 2.9%, top 17.8%, at most 28%
ir-split             1.75% of at most 3.0%
check-floorplan      every item passes, routed utilization 61.3%, 742 pins on the
                     west edge, 33.3% of M6 reserved
===================  ==============================================================

4. Hand-off
===========

``make handoff`` wrote ``build/handoff/`` and read every view back. Its
manifest begins with these lines::

   commit  d2b2be0edad214e9d53d52f19975dbcc159715e5
   tree    clean
   written 2026-12-22 02:35 UTC
   verdict OPEN in build/signoff/chert_ldec/report.json
   verdict PASS in build/signoff/ldec_partition/report.json

The files are listed below with their sizes.

=============================================  ===========
File                                           Bytes
=============================================  ===========
``chert_ldec/chert_ldec.gds``                  173,252,246
``chert_ldec/chert_ldec.lef``                  97,036
``chert_ldec/chert_ldec_slow.lib``             1,038,495
``chert_ldec/chert_ldec_typical.lib``          1,047,045
``chert_ldec/chert_ldec_fast.lib``             1,061,380
``chert_ldec/chert_ldec.v``                    7,267,754
``chert_ldec/chert_ldec.spef``                 134,619,364
``chert_ldec/chert_ldec.func.sdc``             6,871
``chert_ldec/chert_ldec.shift.sdc``            5,719
``chert_ldec/chert_ldec_budgets.txt``          76,871
``chert_ldec/chert_ldec_pins.txt``             29,749
``ldec_partition/ldec_partition.gds``          66,398,314
``ldec_partition/ldec_partition.lef``          1,602,774
``ldec_partition/ldec_partition_slow.lib``     2,019,339
``ldec_partition/ldec_partition_typical.lib``  2,060,876
``ldec_partition/ldec_partition_fast.lib``     2,028,707
``ldec_partition/ldec_partition.v``            6,206,437
``ldec_partition/ldec_partition.spef``         60,734,889
``ldec_partition/ldec_partition.func.sdc``     3,047
``ldec_partition/ldec_partition.shift.sdc``    2,335
``ldec_partition/ldec_partition_budgets.txt``  151,978
``ldec_partition/ldec_partition_pins.txt``     64,490
=============================================  ===========

The read-back ended ``18 passed, 0 failed``. The top's Liberty gives the
DFI outputs 164.4 to 223.9 ps from the ``clk`` pin at SS, of which 78.9 to
84.8 ps is clock insertion, within 0.3 ps of the routed database.

5. Run on the tagged commit
===========================

A second fresh clone, of the tagged commit d426717 with its own empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
on an otherwise idle machine. The sign-off took 6,339 s (106 minutes) and
the hand-off 85 s. Both reports ended with the same lines as above::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN chert_ldec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed with the figures of section 3, ``make signoff``
ended with ``0 steps failed``, the renewed ``runs/signoff.csv`` equals the
committed one, and the hand-off's manifest names the commit with a clean
tree and read back 18 of 18 views::

   commit  d4267177571e03a7614d14de514432ccaf369238
   tree    clean
   verdict OPEN in build/signoff/chert_ldec/report.json
   verdict PASS in build/signoff/ldec_partition/report.json

6. Not checked
==============

The top is not signed off: its verdict is OPEN on the two latency goals,
whose figure the sign-off bench can't give. The command was not run with
``--release``, which fails on any open item, and the 80-lane variant stays
open (``lanes-80``).
