..
   ---------------------------------------------------------------------------
   bench_mutants_4.rst : converge frames for the partition's lane survivors
   ---------------------------------------------------------------------------

======================================================
bench_mutants_4: partition survivors answered by cases
======================================================

1. Result
=========

The mutant run of the partition sign-off, with all twelve bench runs and the
partition under test as ``u_partition_0``, caught 25 of 30 mutants over all
modules against a bar of 26, and 18 of 20 in the control draw. Three frames
were added to the ``converge`` case, as described in section 2. The design,
the bench and the other cases were not changed. The figures before and after
are listed below.

==========================  ====================  ====================
Figure                      partition mutant run  bench_mutants_4
==========================  ====================  ====================
Mutants, all modules        25 of 30              28 of 30 (screen)
Mutants, control draw       18 of 20              18 of 20 (screen)
Bench runs                  12                    12
Simulated time, all runs    130 us                133 us
Bench time, all runs        34.3 s (own run)      36.5 s (own run)
==========================  ====================  ====================

The "screen" figures come from the mutant netlist of that run, with its
bench build unchanged, reading the regenerated cases. Only ``converge``
changed, so each survivor was run in ``converge`` alone, from the same start
(``+verilator+seed+1 +verilator+rand+reset+1``) as the sign-off's mutant
runs. The other eleven runs read the same cases as before, and every
survivor passed them in the sign-off run. With no mutant switched on,
``converge`` passes on the mutant netlist. Mutant 109, the only one the
sign-off run caught in ``converge``, still ends with BENCH FAIL there,
because the first seven frames are unchanged. The results per survivor are
listed below.

=======  ==============================================  =====================================
Mutant   Change                                          Screen result
=======  ==============================================  =====================================
11       lane 32 hands min1 to min2 with bit 0 cleared   fails ``converge``, frame 8
14       lane 23 decision saturates low to +127          passes, equivalent (5.1)
18       lane 31 prior min2 bit 1 stuck at 0             fails ``converge``, frame 9
20       lane 5 check parity register inverted           passes, equivalent (5.2)
25       lane 3 phase-1 index compare, bit 3 inverted    fails ``converge``, frame 7
97       lane 32 sign change taken outside its edges     passes ``converge``, not analysed
103      lane 38 sign change valid inverted              passes ``converge``, not analysed
=======  ==============================================  =====================================

2. Survivors and tests
======================

2.1 Old message and running minimum
-----------------------------------

Mutants 25, 11 and 18 change how one lane of partition 0 uses the two
minima of a check message. The first iteration starts from cleared
messages, so each fault acts only from iteration 2, and only in a check
whose min1 and min2 differ after the offset. The earlier converge frames
pass under each of these mutants. The case generator now plants two or
three weak values (magnitude 1 to 3, right or wrong) at random edges of 6
to 10 of the lane's checks in a clean codeword, and keeps a frame only when
a copy of the reference decoder with the fault in that lane runs a
different number of iterations. The expectations are the correct decoder's.
Each of the three frames stops after 2 iterations, and after 3 with its
fault. The images are the same with and without the fault.

* Lane 3 compares the phase-1 edge with the stored index with bit 3 of the
  edge inverted (25). The index edge is then given min1 and the edge 8
  positions away is given min2 when ``T - E_old`` is formed. The decision
  before the layer uses the uncorrupted prior copy. Frame 7 is caught::

     BENCH FAIL converge: ITERATIONS 21 when frame 8 was loaded, expected 20

* Lane 32 clears bit 0 of min1 when it moves to min2 on a new first minimum
  (11), so the index edge of the next layer can get a magnitude one lower.
  Frame 8 is caught::

     BENCH FAIL converge: ITERATIONS 23 when frame 9 was loaded, expected 22

* Lane 31 holds bit 1 of min2 in its prior message at 0 (18). Only the hard
  decision before the layer reads this copy, so the fault changes the old
  sign of the index edge, and with it the lane's sign-change flag, when the
  posterior is within 2 of zero. Frame 9 is caught::

     BENCH FAIL converge: ITERATIONS 25, expected 24

The bench already compares ITERATIONS before every frame and at the end of
the case, so no bench change was needed.

3. Bench time
=============

The twelve runs were built from the RTL in Verilator with the sign-off's
options and run one after another, once with the previous cases and once
with the new ones, with a machine load between 4 and 5. Every run ends with
BENCH PASS on both. The results are listed below.

==========================  ====================  ====================
Figure                      previous cases        new cases
==========================  ====================  ====================
``converge``, simulated     14 us                 17 us
``converge``, Verilator     3.6 s                 4.9 s
All runs, simulated         130 us                133 us
All runs, Verilator         34.3 s                36.5 s
==========================  ====================  ====================

A second pass of the twelve runs on the new cases took 36.6 s, every run
passing. Run back to back, the previous and the new ``converge`` took 3.7 s
and 4.5 s. The twelve runs stay below 40 s, although the total measured before this
change was already above the 29.8 s of bench_mutants_3 on this machine.

The model's self-test (``python3 model/test_model.py``) passes 25 of 25.
Regenerating all cases took 4 minutes 21 seconds.

4. Sign-off runs
================

No ``signoff`` command was run on these changes. The mutant counts above are
screened figures and wait for the next sign-off run. Mutants 97 and 103 of
the control draw were only run in ``converge`` and were not analysed
further, and the mutants that the sign-off run caught or found hung in
other runs were not run again, as their runs read unchanged cases.

5. Not caught
=============

5.1 Low saturation of the decision sum (14)
-------------------------------------------

In the mutant netlist the out-of-range select of the decision sum is kept,
and only the choice between +127 and -127 is held at +127. The sum therefore
differs only when it falls below -127. It adds back the old message
``E_old`` to ``v2c = sat(T - E_old)``, where the posterior T lies in -127
to 127 and the magnitude of ``E_old`` is at most 24. Without saturation of
``v2c`` the sum is T itself. If ``T - E_old`` saturates low, ``E_old`` is
positive and the sum is ``-127 + E_old``, and if it saturates high the sum
is below 127. The sum never falls below -127, so the mutant is equivalent.

5.2 Check parity register inverted (20)
---------------------------------------

The inverted register output of lane 5 feeds ``check_ok``, the
accumulation and the hold path. The first edge loads the parity, and each
of the 31 further edges stores the inverse of the running value XOR its
sign, so after the 32nd edge the register holds the inverted parity and
``check_ok`` reads it correctly. Between layers the hold path toggles the
register, but the first edge of the next layer loads it again. The mutant
can show only in a layer whose 32 phase-2 edges have a gap of odd length,
which the sequencer never issues (bench_mutants_3, section 5.5). It is taken
as equivalent in functional mode.
