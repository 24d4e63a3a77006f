..
   ---------------------------------------------------------------------------
   bench_mutants_3.rst : bench checks for the second mutant run's survivors
   ---------------------------------------------------------------------------

==================================================
bench_mutants_3: survivors answered by new checks
==================================================

1. Result
=========

The second mutant run caught 27 of 30 mutants over all modules and 14 of 20
in control logic, against bars of 26 and 14. Two checks were added to the
bench, as described in section 2. The design, the cases and the mutant draw
were not changed. The figures before and after are listed below.

==========================  ====================  ====================
Figure                      second mutant run     bench_mutants_3
==========================  ====================  ====================
Mutants, all modules        27 of 30              29 of 30 (screen)
Mutants, control logic      14 of 20              15 of 20 (screen)
Bench runs                  12                    12
Simulated time, all runs    130 us                130 us
Bench time, all runs        30.1 s (own run)      29.8 s (own run)
==========================  ====================  ====================

The "screen" figures come from the mutant netlist of the second run, built
with the new bench in a screening folder and run with each of the nine
survivors switched on in every run of the bench, from the same start
(``+verilator+seed+1 +verilator+rand+reset+1``) as the sign-off's mutant
runs. The 41 mutants that the second run caught or found hung were run
again in the run that caught them, and every one still ends with BENCH
FAIL. With no mutant switched on all twelve runs pass. The results per
survivor are listed below.

=======  ==============================================  =====================================
Mutant   Change                                          Screen result
=======  ==============================================  =====================================
6        bit 1 of the unload wrap sum stuck at 0         passes every run, equivalent (5.1)
9        speculation release flag never cleared          fails 5 runs, DECODE_CYCLES
19       core reset synchronizer bypassed                fails all 12 runs, reset release
90       first-iteration flag of phase 2 held at 1       fails 6 runs, DECODE_CYCLES
94       four-ACT window slots never loaded              passes every run, equivalent (5.2)
96       edge-table write valid stuck at 1               passes every run, equivalent (5.3)
98       message store capture without the core reset    passes every run, equivalent (5.4)
105      lane 20 check parity taken outside its edges    passes every run, equivalent (5.5)
108      first-iteration flag of phase 1 without rst_n   passes every run, equivalent (5.4)
=======  ==============================================  =====================================

2. Survivors and tests
======================

2.1 Reset release
-----------------

Mutant 19 passes ``rst_n`` to the core unsynchronized, so the core leaves
reset at the first ``clk`` edge after the pin rises instead of the third.
The specification passes both edges of each reset through a two-flop
synchronizer (section 5.2), and the interface accepts no transfer while the
logic behind it is in reset. The bench now requires ``ingest_ready`` to stay
low for two ``clk`` edges after every rise of ``rst_n``. An edge that meets
the rise may already count as the first, so the design leaves one edge of
margin. It raises ``ingest_ready`` three edges after the rise, and the
mutant after one::

   BENCH FAIL workload: ingest_ready high 1 clk edges after rst_n rose

Every run releases the core reset at power-on, so every run fails.

2.2 Hold of the speculative layer 0
-----------------------------------

Phase 2 of layer 0 is held until the stop decision of the iteration before
(specification, section 3.8), and the decision comes 10 cycles after the
iteration's last phase-2 edge. The layer's first edge may issue in the
decision's own cycle, so each iteration after the first takes at least
512 + 10 - 1 = 521 cycles. The first iteration waits for layer 0 to reach
the port instead, which gives 31 + 5 + 1 = 37 cycles before its first
phase-2 edge and 37 + 511 + 10 = 558 to its decision. A frame of n
iterations therefore counts at least 558 + 521 (n - 1) cycles in
DECODE_CYCLES. The bench sums this over the frames of a run, takes 2 cycles
off each frame for the two counting points, and checks DECODE_CYCLES
against the sum wherever it checks the counters, which is every run but
``core_reset`` and ``dram_power``. The design meets the unreduced sum
exactly in each of them except ``hazard``, whose scoreboard stalls add 408
cycles.

* Mutant 90 holds the phase-2 first-iteration flag at 1, so layer 0 is never
  held, and each hold it skips saves 9 cycles. The workload figure drops
  from 530.2 to 523.5 cycles an iteration::

     BENCH FAIL workload: DECODE_CYCLES 8376, at least 8476 expected

  It fails ``workload``, ``converge``, ``fail_limit``, ``apb_reset``,
  ``busy`` and ``dram_init``. The runs whose frames all stop after one
  iteration (``bad_target``,
  ``log_full``, ``wrong_length``) have no hold to lose, and ``hazard`` has
  the margin of its stalls.
* Mutant 9 never clears the release flag, neither at reset nor at a new
  frame. The mutant runs start every flop at one, so the flag starts set,
  the first frame after power-on skips its first hold, and its later
  iterations then run ahead as in mutant 90::

     BENCH FAIL workload: DECODE_CYCLES 8457, at least 8476 expected

  It fails ``workload``, ``fail_limit``, ``apb_reset``, ``busy`` and
  ``dram_init``. Only the first frame is affected, so runs whose first frame
  stops after one iteration pass. In the design the decision never arrived before phase
  2 had reached layer 0 (section 5.5), so the flag is set only by its start
  value, which the reset clears. A run that started the flag at zero would
  not catch this mutant.

The frame unloaded after a stop must be the state after the last iteration,
so the speculative write-backs of mutant 90 could also show in an image. The
reference decoder was run on 800 passing frames between 4.6 and 7.0 dB,
stopping after 2 to 15 iterations, and in none of them did layer 0 of the
next iteration change an information bit, so the image alone does not show
the mutant.

3. Bench time
=============

The twelve runs, built from the final bench and run one after another on the
RTL, took 29.8 s of Verilator time together (29.9 s of wall time, with a
machine load near 5) and 130 us simulated. ``core_reset`` is the longest at
4.2 s. The checks add two APB reads to each run that checks the counters and
a comparison in every ``clk`` cycle, so the simulated time stayed at 130 us.

4. Sign-off runs
================

``signoff run signoff/chert_ldec.toml --only design,bench`` on commit 7051914
passed both checks, with 14 of 14 design items and 16 of 16 bench items,
every one of the twelve runs ending with BENCH PASS. It gave a simulation
time of 32.4 s while another sign-off run shared the machine, and the
workload figures are unchanged (1,085.5 MB/s, 530.2 cycles an iteration, a
swap of 144 cycles).

``signoff run --only mutants`` was not run on these changes. The mutant
counts above are screened figures from the second run's mutant netlist and
wait for the next sign-off run.

5. Not caught
=============

5.1 Unload wrap sum bit 1 (6)
-----------------------------

The wrap select compares the 7-bit sum of the 6-bit shift and the element
index j (0 to 39) with 40. Clearing bit 1 lowers a sum by 2 only when the
bit is set. A sum of 42 or more stays at 40 or more, 40 and 41 have bit 1
clear, and a sum below 40 stays below. All 2,560 pairs of shift and j were
evaluated and the select never changes, so the mutant is equivalent.

5.2 tFAW slot (94)
------------------

The scheduler opens one row at a time, and a frame is an ACT, 32 WR commands
and a PRE. The WR spacing is at least 4 cycles and tRCD and tRP at least 1,
so two ACTs to a rank are at least 1 + 31 x 4 + 1 + 1 = 127 cycles apart and
five ACTs span at least 508 cycles. tFAW is at most 255, so the four-ACT
window never holds back an ACT, and slots that are never loaded change
nothing. After a core reset every slot starts at its largest value in both,
and the recovery waits 4,095 cycles. The mutant is equivalent.

5.3 Edge-table write valid stuck (96)
-------------------------------------

The table is written only while the sequencer is idle, and the write port
then always writes the last word that an ETAB_DATA write performed at its
own address. Refused writes do not change that word or address. Before the
first write after power-on the stuck write puts an unknown word at an
unknown address, while the table RAM is undefined anyway and must be loaded
before use. The mutant is equivalent.

5.4 Flags and capture without the core reset (98, 108)
------------------------------------------------------

The phase-1 first-iteration flag (108) is also set by the restart in the
first cycle of every swap that loads a frame, and no phase-1 edge is taken
before that swap. The message store's next-message register (98) is read by
the lanes only on their load strobe, which follows a capture that rewrote
the register (a read return or the zero message), and the strobe itself is
cleared by the reset. A core reset therefore leaves nothing that either
register passes on, and both mutants are equivalent. The third core reset of ``core_reset``
already checks the frames after a reset in mid-decode.

5.5 Check parity outside the edges (105)
----------------------------------------

Lane 20 of partition 0 keeps accumulating its check parity in cycles
without a phase-2 edge. The layer's first edge restarts the parity, and the
check status is taken one cycle after the last edge, before the next
accumulation. The mutant can therefore show only if a layer's 32 phase-2
edges have a gap. The specification does not require them to be
back-to-back, but the sequencer issues them so. A probe bound into an RTL
build in the screening folder, not part of the bench, counted no gap inside
a layer in any of the twelve runs, with both edge tables, and no stop
decision that arrived before phase 2 had reached layer 0. A layer opens only
after its phase 1 has ended, the edge queue then supplies an edge in every
cycle, and the hold acts only before edge 0, so another table would not make
a gap either. The mutant is taken as equivalent in functional mode.
