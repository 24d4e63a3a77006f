..
   ---------------------------------------------------------------------------
   bench_mutants_5.rst : status-flag survivors of the partition mutant run
   ---------------------------------------------------------------------------

=================================================
bench_mutants_5: status-flag survivors of control
=================================================

1. Result
=========

The mutant run of the partition sign-off, with all twelve bench runs and the
partition under test as ``u_partition_0``, caught 28 of 30 mutants over all
modules and 18 of 20 in the control draw. Both survivors are in the control
draw and change the hold of the sign-change flag of one lane. One frame was
added to the ``converge`` case for mutant 103, as described in section 2.
Mutant 97 is equivalent in functional mode (section 5.1). The design, the
bench and the other cases were not changed. The figures before and after are
listed below.

==========================  ====================  ====================
Figure                      partition mutant run  bench_mutants_5
==========================  ====================  ====================
Mutants, all modules        28 of 30              29 of 30 (screen)
Mutants, control draw       18 of 20              19 of 20 (screen)
Bench runs                  12                    12
Simulated time, all runs    133 us                134 us
Bench time, all runs        34.7 s (own run)      33.0 s (own run)
==========================  ====================  ====================

The "screen" figures come from the mutant netlist of that run, with its
bench build unchanged, reading the regenerated cases. Each survivor was run
in all twelve runs from the same start (``+verilator+seed+1
+verilator+rand+reset+1``) as the sign-off's mutant runs, four at a time.
With no mutant switched on, every one of the twelve runs passes on the
mutant netlist. The results per survivor are listed below.

=======  ==============================================  =====================================
Mutant   Change                                          Screen result
=======  ==============================================  =====================================
97       lane 32 sign change loaded in every cycle       passes every run, equivalent (5.1)
103      lane 38 sign change loaded only between edges   fails ``converge``, frame 11
=======  ==============================================  =====================================

A run of the top-level mutant check had a survivor of the same kind, the
check parity of lane 20 in ``u_partition_0`` loaded in every cycle. It is
not in this netlist and was not screened. Section 5.2 covers it.

2. Survivors and tests
======================

2.1 Sign-change flag held through the edges (103)
-------------------------------------------------

In the mutant netlist the hold multiplexer of ``sign_changed`` in lane 38
takes the inverted ``status_valid``. The flag therefore keeps its value
through the 32 phase-2 edges of a layer, and loads only in cycles without
an edge. In those cycles the sequencer drives the edge index to 0, so
``status_first`` is high and the flag is reloaded from whatever the lane's
phase-2 pipeline holds between edges, taken against the messages of edge 0.
The check status of lane 38 is thus unrelated to the layer's own edges.
The mutant passed every run of the sign-off, so these idle values never
held back a stop that the design took. What remains is a lane that misses
the sign changes of its own checks.

The frame needed is one whose iteration meets every parity while the only
sign change is in a check of lane 38. The generator already builds such
frames for lane 63 (``late_correction`` with the ``change_ignored`` fault),
and frame 11 is the same construction for lane 38. One weak wrong value
(-2, column 15, variable 95) is planted in a clean codeword and corrected
in layer 2 by the check of lane 38. The reference decoder's trace of the
frame is shown below::

   iteration  ok  parity met  sign changed  unsatisfied lanes by position
           1  0   1           1               0   0   1   0   0   0 ...
           2  1   1           0               0   0   0   0   0   0 ...
   outcome pass after 2 iterations

The correct decoder stops after 2 iterations, and a copy with the fault in
lane 38 after 1. The images are the same with and without the fault, since
the wrong value is corrected within iteration 1. The frame is the last of
the case, so the mutant is caught by the comparison at the end of the
case::

   BENCH FAIL converge: ITERATIONS 25, expected 26
   BENCH FAIL converge: DECODE_CYCLES 13432, at least 13931 expected

The first ten frames of ``converge`` are unchanged, byte for byte. The bench
already compares ITERATIONS and DECODE_CYCLES, so no bench change was
needed.

3. Bench time
=============

The twelve runs were built from the RTL in Verilator with the sign-off's
options and run one after another, twice with the previous cases and twice
with the new ones, in the order previous, new, new, previous. The machine
load was between 9 and 15 while another sign-off run shared the machine, so
the totals vary by several seconds between passes. Every run ends with
BENCH PASS in all four passes. The results are listed below.

==========================  ====================  ====================
Figure                      previous cases        new cases
==========================  ====================  ====================
``converge``, simulated     17 us                 18 us
``converge``, Verilator     3.3 s and 5.3 s       5.3 s and 4.1 s
All runs, simulated         133 us                134 us
All runs, Verilator         27.3 s and 34.7 s     33.8 s and 33.0 s
==========================  ====================  ====================

The frame adds 1 us of simulated time to ``converge``, about a third of a
second at the speed of these runs. The twelve runs stay below 40 s in every
pass, and the table in section 1 gives the later pass of each.

The model's self-test (``python3 model/test_model.py``) passes 25 of 25,
including the check that the committed cases rebuild exactly. Regenerating
all cases took 5 minutes 14 seconds with a machine load near 15.

4. Sign-off runs
================

No ``signoff`` command was run on these changes. The mutant counts above are
screened figures and wait for the next sign-off run. The mutants that the
sign-off run caught were not run again. Their runs read unchanged cases
except ``converge``, where only a frame was appended after the ten that
they met before.

5. Not caught
=============

5.1 Sign-change flag loaded in every cycle (97)
-----------------------------------------------

In the mutant netlist the hold multiplexer of ``sign_changed`` in lane 32
takes a constant 1, so the flag is updated in every cycle. In the cycles
with a phase-2 edge it is updated as in the design. The flag reaches
nothing but ``check_ok``, which the partition takes into ``lane_check``
only when ``check_load`` is high. That is the cycle after a layer's last
edge, and the capture sees the flag as it stood after that edge, before the
mutant's update at the end of the same cycle. The layer's first edge loads
the flag with ``status_first`` high, whatever it held before. Values taken
between layers are therefore overwritten before they can be read.

The mutant can show only if a layer's 32 phase-2 edges have a gap. The
sequencer pops a phase-2 edge when the engine decodes, the edge queue has a
head, the layer is open and no hold is set. The hold acts only before edge 0
of layer 0, and the open count drops only with the pop of a layer's last
edge. A stop leaves the decode state while layer 0 is held, before its first
edge. The sequencer states the result as its assertion ``phase2_unbroken``,
which is compiled into the Verilator bench and stops a run when it fails.
It held in every run of this record, on the RTL and on the mutant netlist,
and a probe in bench_mutants_3 (section 5.5) counted no gap inside a layer
in any of the twelve runs, with both edge tables. A reset or flush in
mid-layer clears the control pipeline, so a layer cut short never raises
``check_load``. The mutant is taken as equivalent in functional mode. The screen
agrees, with every run passing.

5.2 Check parity loaded in every cycle (top level)
--------------------------------------------------

The top-level survivor holds ``status_valid`` at 1 in the hold of
``check_parity`` in lane 20 of ``u_partition_0``. This is mutant 105 of
bench_mutants_3 in another draw, and its section 5.5 applies without
change: the first edge of a layer loads the parity, the status is taken one
cycle after the last edge, and the 32 edges have no gap. It is taken as
equivalent in functional mode. It was neither screened nor run here,
because the top's mutant netlist was not used.

5.3 Not done
------------

No probe was bound into a build for this record. The absence of gaps inside
a layer rests on the RTL, on the sequencer's assertion in the runs above and
on the probe of bench_mutants_3. No formal proof of the assertion was run.
