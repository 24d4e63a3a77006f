..
   ---------------------------------------------------------------------------
   release_1_3.rst : power-on handed back from clk, sign-off of 1.3
   ---------------------------------------------------------------------------

=================================================================
release_1_3: power-on answered by the core, both products again
=================================================================

1. Change
=========

Release 1.2 decided power-on once on ``pclk`` and passed it to ``clk``
through a synchronizer. The APB side left its reset two ``pclk`` edges after
``presetn`` rose, but the ``clk`` side cleared its power-on state (the rank
flags, ``dfi_init_complete`` and the frame-written toggle) about five
``pclk`` and three ``clk`` cycles after both resets fell. With an overlap of
just over three ``pclk`` cycles, or with ``presetn`` released first, the
APB side was out of reset before that clearing had passed its
synchronizers. Its first reads showed the old rank flags (STATUS 0x59 or
0x5A), and it took the toggle's return to 0 as a frame written, so
IRQ_STATUS read 0x4 with no frame written since the power-on. The same
flag rose after longer power-ons whenever an odd number of frames had been
written before them.

Commit 72bc774 holds the power-on decision (``power_on_n_q``) until the
``clk`` side has answered it. The answer is a ``clk`` register
(``core_por_q``) set while the ``clk`` side's power-on reset is asserted,
which crosses back through a new two-flop synchronizer
(``u_core_por_ack``). The APB side's power-on reset, and with it its own
reset, stays asserted until that answer has gone again, so every ``clk``
state that power-on clears has been cleared and synchronized, and followed
by the edge detector, before the first access. The decision is still made
once, and its assertion time is unchanged, so the DRAM pins fall as
before. Commit 9b53409 lists the ``clk`` side's power-on reset under the
synchroniser entry's ``gated_by``: it clears the DRAM control
synchronizers between their stages and is no longer traced to the resets
alone. The partition RTL is unchanged.

The APB side now leaves a power-on about seven ``pclk`` cycles after the
first of the two resets is released (probe runs at six phases of the falls
and both release orders; the first access completed 79 ns after the first
release). An access that starts before then is held with wait states.

2. Bench before and after
=========================

Commits 5d50cf5 and b52ce39 end the ``apb_reset`` run with three power-on
resets of just over three ``pclk`` cycles, with both ranks ready and an odd
number of frames written since the last power-on, at three phases of the
falls and in both release orders. STATUS, IRQ_STATUS and DRAM_CTRL are
read back to back from the first ``pclk`` cycle after the release. On the
RTL of release 1.2 the run failed at both lane counts, in the simulator and
in the sign-off command's bench::

   BENCH FAIL apb_reset: STATUS 00000059 right after a power-on reset (rst_n fell 7 clk cycles first, presetn rose first)
   BENCH FAIL apb_reset: IRQ_STATUS 00000004 right after a power-on reset (rst_n fell 7 clk cycles first, presetn rose first)
   BENCH FAIL apb_reset: IRQ_STATUS 00000004 20 pclk cycles after a power-on reset (...)
   BENCH FAIL apb_reset: apb_irq high 2 pclk cycles after IRQ_ENABLE was set to 4, after a power-on reset (...)
   BENCH FAIL apb_reset: STATUS 0000005a right after a power-on reset (rst_n fell 3 clk cycles first, rst_n rose first)

The second of the three power-ons, with ``rst_n`` released first 21 ns
ahead, passed on that RTL too. On the mended RTL all twelve runs pass at
both lane counts.

The RTL of that bench also carries commit 9a8ea93, made after the release
commit, which ends the ``log_full`` run twice with a bad target that meets
the core-domain queue with one free place (section 5).

3. Sign-off
===========

Commit d03d4ef was cloned twice, each clone with ``build/`` linked to an
empty folder, and built and judged with::

   make signoff SIGNOFF_FLAGS="--record -j 6"
   make signoff LANES=80 SIGNOFF_FLAGS="--record -j 6"
   signoff run signoff/LEVEL.toml --release -j 6 --out build/release/LEVEL

Each level's release run started once its recording run had ended. The
80-lane ``make signoff`` ended with no step failed. At 160 lanes the top's
recording run was killed by the kernel's out-of-memory handler about 12
minutes in (a 16.5 GB sign-off process, with both products' sign-off runs
and a mutant run sharing the 47 GB machine), and ``signoff-top`` and the
three steps that read its report (``handoff``, ``flat-timing`` and
``ir-split``) failed. In the same clone and build, ``make signoff-top
SIGNOFF_FLAGS="--record -j 12"`` ran the top's recording run again on an
idle machine. ``make handoff flat-timing ir-split`` was then started, and
was stopped in ``handoff`` when the machine's session ended. In a later
session, in the same clone and build, ``make handoff flat-timing
ir-split`` and the top's release run (``-j 8``) ran side by side. The
layout was not rebuilt for them.

The recording runs' last lines::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldec_partition_l80: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chert_ldec_l80: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs' last lines::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldec_partition_l80: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chert_ldec_l80: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each top's release run left 28 of 30 mutants caught, the survivors being
the equivalent ones of the specification's test plan and the log queue's
bad-target mutant (160 lanes 17, 80 lanes 18), which the bench of commit
9a8ea93 catches (run mutants_1_3). The twelve bench runs took 56.6 s
together in the 160-lane top's release run and 42.8 s in its partition's,
against the aim of 40 s::

   note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

Both partitions are identical to release 1.2 in DEF and netlist, and their
figures are unchanged. Both tops were laid out again by the flow from the
new netlist. The tops' figures are listed below.

=============================  ===============  ===============  ===============  ===============
Figure                         160 top, 1.2     160 top, 1.3     80 top, 1.2      80 top, 1.3
=============================  ===============  ===============  ===============  ===============
Setup, SS                      +36.2 ps         +28.3 ps         +62.0 ps         +14.7 ps
Hold, worst corner             +10.1 ps         +9.8 ps          +10.0 ps         +10.6 ps
Cells after synthesis          37,103           37,057           29,983           29,944
Power, TT, workload            623.4 mW         624.6 mW         605.6 mW         605.1 mW
Static drop                    1.30%            1.31%            1.25%            1.24%
=============================  ===============  ===============  ===============  ===============

The 80-lane top's setup margin fell from +62.0 to +14.7 ps with the new
layout. Its worst path runs in the cyclic shifter, from
``u_source_2.rotated[151]`` to ``u_destination_0.lane_wdata[151]``, where
the launch and capture clocks part at the tree's third level.

4. Own checks
=============

At 80 lanes every own check passed: equivalence of both levels
(EQUIVALENT), the reset four-state check, the latency check (7 cycles,
spread 0), scan shift (4 and 21 chains), the SLVT share (4.0% and 4.3%),
the IR split (1.96% of at most 3%), the floorplan check, and ``make
handoff`` with 22 read-backs. Flat timing passed with setup +5.1 ps and
hold +28.0 ps at SS and +10.4 ps at FF in the functional mode, and setup
+4,341.6 ps in shift. At 160 lanes equivalence, the reset four-state
check, the latency check, scan shift (4 and 21 chains), the SLVT share
(3.3% and 14.2%) and the floorplan check passed in ``make signoff``, and
the three later steps passed: ``make handoff`` with 22 read-backs, each
port group's slack within 1 ps of sign-off's; flat timing with setup
+15.7 ps and hold +20.1 ps at SS and +9.8 ps at FF in the functional
mode, and setup +3,767.8 ps in shift; and the IR split at 1.74% of at
most 3% (partition 0.43%, top 1.31%)::

   readback: chert_ldec sdc func PASS chert_ldec.func.sdc read alone, clocks clk, pclk, worst setup +28.3 ps, worst hold +20.1 ps at SS, 37648 endpoint paths, 0 registers behind 0 clock gates unclocked in this timer
   22 passed, 0 failed
   PASS: flat timing, func mode, at slow
   PASS: flat timing, func mode, at fast
   PASS: flat timing, shift mode, at slow
   PASS: flat timing, shift mode, at fast
   PASS: ir_split total 1.74% of at most 3.0%

The routed tops are ``runs/chert_ldec_release_1_3.png`` and
``runs/chert_ldec_l80_release_1_3.png``, the flow's pictures of the
layouts judged here, copied from the two clones' builds.

5. Not checked
==============

The flow's repair stages still read the SDC before parasitics are
estimated. The run times are a busy machine's.
