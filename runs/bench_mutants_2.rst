..
   ---------------------------------------------------------------------------
   bench_mutants_2.rst : bench tests for the first mutant run's survivors
   ---------------------------------------------------------------------------

==================================================
bench_mutants_2: survivors answered by new tests
==================================================

1. Result
=========

The first mutant run (bench_mutants_1) caught 25 of 30 mutants over all
modules and 9 of 20 in control logic, against bars of 26 and 14. The bench
and its cases were changed as described in section 2, and the design was
not changed. The figures before and after are listed below.

==========================  ==================  ==================
Figure                      bench_mutants_1     bench_mutants_2
==========================  ==================  ==================
Mutants, all modules        25 of 30            26 of 30 (screen)
Mutants, control logic      9 of 20             14 of 20 (screen)
Bench runs                  11                  12
Simulated time, all runs    303 us              130 us
Bench time, all runs        53 s                30.1 s (own run)
==========================  ==================  ==================

The "screen" figures come from the mutant netlist of the first run,
rebuilt with the new bench and run for every survivor in every run of the
bench, with no mutant switched on passing all twelve runs. The mutants
caught in the first run are caught by runs that are unchanged, so the
counts add up as given. Section 4 says what the sign-off runs have not yet
confirmed.

2. Survivors and tests
======================

2.1 Single-lane arithmetic
--------------------------

The case frames converged with so wide a margin that a wrong message in
one lane changed neither the image nor the iteration count, and the bench
compared only the total of ITERATIONS. Random frames near the threshold
(5.0 and 5.5 dB, 24 frames) showed the same, so the case generator now
plants a few weak or wrong values in a clean codeword and keeps a frame only
when a copy of the reference decoder with the fault in one lane runs a
different number of iterations. The expectations are the correct decoder's.
Three such frames were added to the ``converge`` case.

* Lane 63 ignores its sign change (mutant 104). One weak wrong value is
  corrected in its column's first layer by the check of lane 63, so lane 63
  alone sees a sign change in iteration 1. The frame stops after 2
  iterations, and after 1 with the fault.
* Lane 43 keeps a stale second minimum (mutant 110). In 8 to 12 of the
  lane's checks the first edge holds the smallest magnitude, a later edge the
  same or the next, and a third edge is wrong. The frame stops after 2
  iterations, and after 3 with the fault.
* One lane of lanes 120 to 159 loads -4 as -7 (mutant 12). The first frame
  for this, chosen against a fault in all 40 lanes at once, was not caught:
  the mutant changes a single lane, and that frame only reacted in 11 of the
  40. A probe frame with -4 on a tenth of the 0 bits of those lanes changed
  by one iteration under the mutant, and the model showed it sensitive in 36
  lanes. The case frame is now searched so that the fault in any one of at
  least 36 of the 40 lanes changes its iteration count.

The bench now checks the iteration count of every frame. A frame is loaded
only after every earlier frame has stopped, so when ``ingest_ready`` rises
after a frame's last beat, ITERATIONS holds the sum over the earlier frames.
A fair turn order on the APB master lets that read share the bus with the
run's own polling.

2.2 DRAM initialisation
-----------------------

The new ``dram_power`` run programs tMOD to 240 cycles (the device model is
told the same), so each ZQCL requested after MR0 must wait in the
scheduler, and writes MR0 again straight after each rank's ZQCL, so that
tZQinit holds it back. The device model checks both per rank. This catches
the ZQCL issue condition (101, a ZQCL issued 5 cycles after MR0) and the
ZQCL wait of a rank (99)::

   BENCH FAIL ddr4 cycle 2110: rank 0: MRS 97 cycles after ZQCL, tZQinit 1024

2.3 Scrub log crossing
----------------------

Two one-beat frames give two length errors one or two cycles apart. In the
``dram_power`` run, at the nominal 10 ns APB clock, they must reach the log
as two entries in order. The launch that ignores the acknowledge (107)
leaves one entry::

   BENCH FAIL dram_power: LOG_STATUS 00000001 after two length errors

The two frames also end the ``wrong_length`` case, and every run now pops
the log in the order of its frames.

2.4 Resets
----------

The ``core_reset`` run gained a third core reset, 700 cycles after a frame
was loaded (in its second iteration, after the first stop decision), and the
four frames streamed after it must decode with each frame's own iteration
count. The ``dram_power`` run ends with a power-on reset after CKE and
``dfi_reset_n`` have risen, and requires both pins low within the six cycles
that the bench already allows the core reset to reach ``dfi_cs_n``, then
DRAM_CTRL and the rank flags cleared. Each reset alone was already checked
to leave the pins. Neither catches its mutants, see section 5.

3. Bench time
=============

The eleven runs took 53 s in the first run, at the nominal APB clock in
every run. The following was changed to shorten them, with no check
dropped.

* ``apb_reset`` runs with the 1.25 ns APB clock (28 us simulated before, 10
  us now). It waits for the refresh during the APB reset only until both
  ranks have had one, because the APB reset keeps tREFI, and repeats an
  idle-only write that meets the crossing of run, as the interface
  specification allows. The nominal clock is applied by ``dram_power``,
  which decodes nothing and takes 5 us.
* The counters are read once the engine is idle (STATUS[1]), instead of
  after two 1,000-cycle windows in which ITERATIONS did not move.
* The first frame streams into the staging while the edge table loads,
  which takes about 2.6 us because every ETAB_DATA write crosses to the
  core. The next frames stream in while rank 1 calibrates (tZQinit), and the
  rank-ready flags are checked alongside. ``apb_reset`` and ``wrong_length``
  keep their own order.

The twelve runs, built and run one after another as sign-off does, took
30.1 s of wall time together on a machine with a load near 6, and 130 us
simulated. Before the last item they took 39.2 s and 138 us. The workload
figures are unchanged (1,085.5 MB/s, 530.2 cycles an iteration, a swap of
144 cycles).

4. Sign-off runs
================

Neither ``signoff run --only bench`` nor ``--only mutants`` was run on
these changes, because other sign-off runs held the machine for the whole
time. The mutant counts above are therefore screened figures, and the bench
time is the project's own measurement. Both wait for the next sign-off
run.

5. Not caught
=============

* Core reset in mid-decode (9, 90, 98, 108). A reset in the second iteration
  of a frame, with the frames after it checked frame by frame, changes
  nothing under these mutants. The flags and the capture appear to be set
  again when the next frame is loaded, so their reset has no effect that a
  port shows. The speculation release (9, 90) would show only if the layer 0
  write-backs issued before a stop decision flipped an info bit, and a pass
  of the reference decoder over 40 passing frames between 5.5 and 7 dB found
  no frame in which one more layer 0 flips any info bit.
* Power-on for ``cke_q`` (15). With the power-on reset held off that
  register, CKE still falls within the six cycles, so another path clears it
  nearly as fast. The specification gives no tighter figure to test.
* Lane 60 parity accumulated outside its edges (105). The check status
  outside the edges carries no sign, so no frame tried shows it.
* tFAW slot (94). One row is opened per frame, so four ACTs never fall in
  255 cycles, the largest tFAW.
* Unload wrap sum bit 1 (6). By the shifter's index rule (j >= 40 - r) the
  sum of r and j, at most 78, is compared with 40, and clearing bit 1 never
  moves a sum across 40.
* ``scan_mode`` in the APB power-on synchronizer (20) and the edge-table
  write valid stuck (96), which rewrites the word last written with the
  same data, show at no port in functional mode.
