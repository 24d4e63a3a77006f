..
   ---------------------------------------------------------------------------
   ldec_partition_route_1.rst : first detailed routes and the FIFO pin edge
   ---------------------------------------------------------------------------

=====================================================
ldec_partition_route_1: router violations at the FIFO
=====================================================

1. Setup
========

The partition was taken through global routing with setup and hold repair
on routed estimates, then detailed routing on M2 to M6 with the reserved
M6 windows blocked. The outline was the first estimate of 123.12 x 184.14
um, and the posterior register files stand at x = 59.994 um with the
mirrored FIFO register files against their east edge.

2. Failure
==========

Detailed routing stopped with 187 to 231 violations, every one within
0.1 um of x = 76.70 um, the FIFO's east pin edge, and the router named
the FIFO register files as the place where its count no longer fell. A
sample of the violation report is given below.

::

   Cut Spacing    (76.7040, 100.1040) on V4
   Cut Spacing    (76.7040, 100.1520) on V4
   Metal Spacing  (76.7040, 100.1630) on M5

A second call of the router from the same wires kept 203. The violations
are V4 cuts and M5 stubs dropped straight into neighbouring pins at
x = 76.704, between the M5 tracks at 76.668 and 76.716. The FIFO is the
posterior mirrored, so its pins are the posterior's pins seen from the
other side. The posterior's pin centres lie 6 nm outward of an M5 track
and route cleanly. The abutted FIFO's pins lie 14 nm inward of one.

3. Trials
=========

Each trial below was run from the floorplan through detailed routing on
the same netlist. Only the FIFO's place was changed, apart from the rows
that say otherwise. The two rows with the 2.16 um grid also moved the
posterior to 60.000 um, so that its pins sat on a track.

=====================================================  ===========  ==========
Variant                                                FIFO x (um)  Violations
=====================================================  ===========  ==========
abutted (reference)                                    68.354       187 to 231
abutted, 3 um soft keep-out at both pin edges          68.354       187
abutted, 1.5 um soft keep-out                          68.354       191
reference, router with off-track spreading             68.354       187
reference, vias kept inside M4 and M5 pins             68.354       191
pair moved east by 4 nm                                68.358       2,031
pair moved east by 8 nm                                68.362       1,407
both pin centres on M5 tracks, y on a 2.16 um grid     68.368       1,178
the same with one more M5 pitch of gap                 68.416       1,278
abutted, y on 2.16 um                                  68.354       2,055
pin centre on the next M5 track                        68.416       1,309
pin west end on the M4 line-end grid                   68.464       1,408
200 nm gap                                             68.560       1,826
pin centre 6 nm outward of an M5 track                 68.422       0
=====================================================  ===========  ==========

Keep-outs and router options changed nothing, and every other position
was worse than the reference. Only the position that mirrors the
posterior's pin geometry exactly routed clean, with the first violations
gone after three rounds.

4. Fix
======

The posterior is now placed with its pin centres 6 nm outward of an M5
track, which keeps it at 59.994 um, and each FIFO goes to the first
position east of it, at least 50 nm away, where its own pins lie 6 nm
outward (east) of a track. At the first outline that is 68.422 um, a 68 nm
gap that no cell can enter. The trial routed with no violations, with the
placement, clock tree and global route otherwise unchanged.

5. Not checked
==============

Why the router handles the two offsets so differently was not found. The
rule was tried on this kit's register file only. The setup misses of the same runs are those of
``ldec_partition_cts_1``, from the raw reset.
