..
   ---------------------------------------------------------------------------
   release_1_1.rst : clean sign-off, release runs and hand-off of 1.1
   ---------------------------------------------------------------------------

======================================================
release_1_1: sign-off and hand-off of both products
======================================================

1. Setup
========

Commit 15bc33c was cloned twice, each clone with ``build/`` linked to an
empty folder beside a copy of the locked limits, on this machine's 15
cores. Each clone ran the recording sign-off of one product and then the
release runs of its two levels::

   make signoff SIGNOFF_FLAGS="--record -j 6"
   make signoff LANES=80 SIGNOFF_FLAGS="--record -j 6"
   signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff_release/LEVEL

Both products ran side by side. Each level's release run started as soon
as its recording run had written its figures, so the partitions' release
runs ran beside the tops' recording runs. ``make signoff`` builds both
levels to GDS and views, runs the sign-off command on each in turn, then
``make handoff``, equivalence, flat timing and every own check.

A first attempt gave both flags to one run, which the sign-off command
refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its layouts were built, and every own check that needs no sign-off report
passed on them. The second attempt reused them. The final DEFs of all four
levels are byte-identical to those of the runs before the release
(ldec_partition_l80_route_4, chert_ldec_l80_route_4, and the 160-lane
partition of release 1.0.1).

2. Recording runs
=================

``make signoff`` took 2 h 6 min at 160 lanes and 1 h 44 min at 80 lanes,
side by side. All four levels ended SIGNOFF PASS. The record check is not
applicable in a run that writes the record::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldec_partition_l80: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chert_ldec_l80: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 80-lane ``make signoff`` ended with ``0 steps failed``. The 160-lane
one ended with ``1 steps failed``: flat timing missed hold at FF (section
5). Every other step passed in both.

The levels' figures are listed below, ``ldec_partition`` and
``chert_ldec`` at 160 lanes and ``ldec_partition_l80`` and
``chert_ldec_l80`` at 80.

===========================  =================  =================  =================  =================
Figure                       partition, 160     top, 160           partition, 80      top, 80
===========================  =================  =================  =================  =================
Synthesized cells            40,098             36,716             22,087             29,643
Outline (um)                 116.10 x 178.20    312.228 x 383.40   99.468 x 145.80    278.964 x 318.60
Utilization                  61.4%              80.3%              61.3%              78.6%
Setup, SS                    +5.2 ps            +40.1 ps           +20.0 ps           +55.4 ps
Hold, SS                     +26.4 ps           +22.9 ps           +19.6 ps           +22.0 ps
Hold, FF                     +8.0 ps            +2.9 ps            +3.7 ps            +9.8 ps
Power, TT, workload          134.0 mW           650.5 mW           128.1 mW           622.5 mW
Static drop                  0.44%              1.31%              0.72%              1.39%
Line and branch coverage     100%, 100%         97.2%, 96.5%       100%, 100%         97.4%, 96.7%
Mutants, all and control     93.3%, 95%         96.7%, 80%         93.3%, 95%         96.7%, 85%
Bench, 12 runs               22.0 s             22.2 s             18.7 s             17.8 s
===========================  =================  =================  =================  =================

The benches gave 1,085.5 MB/s, 530.2 cycles an iteration and a swap of
144 cycles at 160 lanes, and 570.0 MB/s, 1,042.2 cycles and 144 cycles at
80 lanes. The tops' power counts their four partitions. The 160-lane
partition's figures equal those of release 1.0.1, since its layout is the
same byte for byte. The 160-lane top's setup is 20.7 ps better than
release 1.0.1's and its hold at FF 6.7 ps worse, because the LANES
register and the port-buffer placement changed its layout. Its setup lies
outside the record's bound of release 1.0.1 (16.7 ps), on the better side.

3. Release runs
===============

Each release run ended SIGNOFF PASS with nothing open, and each top's
levels check read its partition's report of the recording run::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldec_partition_l80: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chert_ldec_l80: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 56 to 67 minutes for the partitions and 93 to 108
minutes for the tops, on a shared machine.

4. Hand-off and own checks
==========================

The own checks of ``make signoff`` gave the lines below.

==================  ===================================  ===================================
Check               160 lanes                            80 lanes
==================  ===================================  ===================================
hand-off            22 passed, 0 failed, every port      22 passed, 0 failed, every port
                    group within 1 ps of sign-off        group within 1 ps of sign-off
equivalence         both levels EQUIVALENT               both levels EQUIVALENT
reset-xcheck        PASS                                 PASS
latency-check       7 cycles in every instance           7 cycles in every instance
scan-shift          4 chains and 21 chains pass          4 chains and 21 chains pass
slvt-share          partition 3.3%, top 12.5%            partition 4.0%, top 6.1%
ir-split            1.75% of at most 3%                  2.11% of at most 3%
check-floorplan     0 failed                             0 failed
flat timing         FAIL, hold at FF -0.6 ps             PASS in both modes at SS and FF
==================  ===================================  ===================================

Flat timing with the hand-off SDC gave the figures below. Every timed
driver was annotated. The unannotated drivers (359 at 160 lanes, 458 at
80) all drive nets without a load or unconnected outputs.

===========================  ===============  ===============
Figure                       160 lanes        80 lanes
===========================  ===============  ===============
Setup, func, SS              +18.7 ps         +16.2 ps
Hold, func, SS               +22.5 ps         +22.1 ps
Hold, func, FF               -0.6 ps          +10.0 ps
Setup, shift, SS             +3,621.0 ps      +4,700.1 ps
Hold, shift, FF              -0.6 ps          +10.0 ps
===========================  ===============  ===============

5. Flat timing miss at 160 lanes
================================

Two ingest inputs of the 160-lane top miss hold at FF when the top is
timed flat with its hand-off SDC::

   u_ingest.pin_data_q[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  287.46  286.88   -0.58 (VIOLATED)
   u_ingest.pin_data_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  286.53  286.33   -0.20 (VIOLATED)

Sign-off's own run gave these inputs +2.9 ps and more at FF, and passed.
The path runs from the port through its port buffer to the ingest
register, whose clock arrives 35.6 ps after the mean arrival that the
input delay counts from. The top's ECO stage adds hold cells to an ingest
input that has less than 20 ps of hold in its own session, and it read
more than 20 ps on both. Where the 20 ps of the ECO session and the
3.5 ps between sign-off and the flat run go was not traced. Release
1.0.1's layout kept 9.9 ps here.

A scratch build of the 160-lane top with the ECO stage's hold floor at
40 ps instead of 20 added 63 hold cells on the ingest inputs, each
keeping at least 85.7 ps of setup at SS in the stage's session. Timed flat
at FF with the project's SDC, the released layout misses hold by 3.4 ps
and the scratch build meets it with 6.0 ps::

   released layout   hold  WNS      -3.4 ps  TNS      -16.3 ps
   floor at 40 ps    hold  WNS       6.0 ps  TNS        0.0 ps

The change is not in this release, since the top would need to be signed
off again, and the scratch build was not signed off.

6. Not checked
==============

The flat timing miss of section 5 is open. The partitions' release runs
ran beside the tops' recording runs, and the tops' release runs beside
each other, so the run times are a busy machine's.
