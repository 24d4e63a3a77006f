..
   ---------------------------------------------------------------------------
   release_1_0_1.rst : clean sign-off, release runs and hand-off of 1.0.1
   ---------------------------------------------------------------------------

=================================================
release_1_0_1: sign-off and hand-off of 1.0.1
=================================================

1. Setup
========

Two clean builds were made, each in a fresh clone with ``build/`` linked to
an empty folder, on this machine's 15 cores. The first ran
``make signoff SIGNOFF_FLAGS=--record`` at commit bd48362, then
``signoff run --release`` on each level with its own ``--out``
(``build/signoff_release/LEVEL``). Its ``make signoff`` failed only in the
hand-off step, and the three commits that followed change the hand-off and
flat timing scripts and one seen-to-fail harness, none of them a sign-off
input. The second ran the same sequence at commit 0b454fe, the commit of
the release, and then ``make handoff``. Helper runs on other work shared the
machine during both.

The first clone had no copy of the locked limits beside it, so its
``make signoff`` runs report the lock check as not applicable. Every other
run compared the lock and passed it.

2. First build, commit bd48362
==============================

``make signoff`` took 72 minutes. Both levels ended SIGNOFF PASS::

   SIGNOFF PASS ldec_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release runs on the same layouts passed, and nothing was open. The
pending row ``lanes-80`` names no check, and the command did not count it::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Of the steps after the two sign-off runs, only the hand-off failed. The
partition's shift-mode SDC could not be written::

   Error: handoff_sdc.tcl, 83 handoff sdc: no rising arrival of clk at g_lane[10].u_lane.acc_min1[4]$_DFFE_PP_/CLK
   handoff: ldec_partition shift slow references failed

The reference pin that sign-off chose in the shift mode belongs to a lane
message register behind a clock gate. The shift mode holds ``scan_en``,
and with it the gate's test enable, at 1, and OpenSTA, which the hand-off
steps run in (``tools/README.rst``, section 5), then propagates no rising
edge through the gate, although the gate passes the clock. Sign-off times
these registers. Two changes followed:

* Commit e9f9c9f measures such a pin with the mode's case analysis lifted,
  which leaves its clock path unchanged (229.01 to 277.74 ps at SS, equal
  to its arrival in the functional mode), and counts the mode's delays
  from the nearest pin that OpenSTA reaches under the mode
  (``g_lane[28].u_lane.old_late[0]``, 235.60 to 277.88 ps), each moved by
  the two pins' difference at SS. The file's comments give both pins'
  arrivals at every corner.
* The read-back then failed the partition's shift-mode scan hold by
  10.32 ps. Sign-off's worst path there ends at ``bank_rdata[108]``, a
  register behind a clock gate that OpenSTA leaves unclocked. Commit
  32de658 lists every register that the read-back's timer leaves unclocked
  behind a gate (10,550 behind 163 gates in the partition's shift mode,
  1,024 behind 128 in the top's, none in the functional modes) and
  compares each port group over the paths that both timers clock, giving
  the number of sign-off paths set aside by group.

3. Release build, commit 0b454fe
================================

``make signoff SIGNOFF_FLAGS=--record`` took 90 minutes and ended with no
failed step. Its last lines are these::

   0 steps failed
   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layouts and figures equal the first build's. The main figures are
listed below, and ``runs/signoff.csv`` holds the record.

=====================  ==============  ==============
Figure                 ldec_partition  chert_ldec
=====================  ==============  ==============
setup slack, SS        +5.2 ps         +19.4 ps
hold slack, SS and FF  +8.0 ps         +9.6 ps
synthesized cells      40,098          36,668
cell area              8,350.8 um2     8,004.6 um2
power (workload)       134.05 mW       650.91 mW
static drop            0.44%           VDD 1.22%, VSS 1.31%
=====================  ==============  ==============

The own checks in the same run::

   Verdict: EQUIVALENT (exit 0)      (partition and top)
   PASS: reset_xcheck
   PASS: latency_check 7 cycles in every instance
   PASS: scan_shift ldec_partition: 4 chains pass, 0 fail
   PASS: scan_shift chert_ldec: 21 chains pass, 0 fail
   PASS: slvt_share at most 28% of the cells       (partition 3.3%, top 15.2%)
   PASS: ir_split total 1.75% of at most 3.0%
   check-floorplan: every item passes

The release runs on the same layouts::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open at the release bars. The ``make handoff`` that followed
took 13 minutes beside the top's release run and ended ``22 passed, 0
failed``.

4. Hand-off
===========

The hand-off step of ``make signoff`` and the ``make handoff`` after the
release runs both passed every read-back. The lines of the SDC
comparisons at SS::

   readback: chert_ldec slack func PASS 9 port group checks within 1 ps of sign-off at SS, largest difference 0.00 ps
   readback: chert_ldec slack shift PASS 8 port group checks within 1 ps of sign-off at SS, largest difference 0.00 ps
   readback: ldec_partition slack func PASS 8 port group checks within 1 ps of sign-off at SS, largest difference 0.00 ps
   readback: ldec_partition slack shift PASS 8 port group checks within 1 ps of sign-off at SS, largest difference 0.01 ps
   22 passed, 0 failed

Every hand-off SDC was read in a session without the SDC procedures, and
none sources a file. The partition's shift-mode SDC counts from the
stand-in ``g_lane[28].u_lane.old_late[0]``, and its comparison set aside
640 datapath and 8 scan paths of the sign-off run through registers that
OpenSTA leaves unclocked::

   readback: ldec_partition sdc shift PASS ldec_partition.shift.sdc read alone, clocks clk, worst setup +5752.2 ps,
     worst hold +26.4 ps at SS, 15598 endpoint paths, 10550 registers behind 163 clock gates unclocked in this timer

5. Flat timing
==============

Flat timing read both final netlists and the sign-off run's extraction of
each level, the partition's once for each instance, with the top's
hand-off SDC of each mode. The figures are listed below.

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +16.7 ps   +22.6 ps
func   FF      (not run)  +9.9 ps
shift  SS      +3,331 ps  +22.6 ps
shift  FF      (not run)  +9.9 ps
=====  ======  =========  ========

Setup is judged at SS and hold at both corners. Every report lists the
same 357 unannotated drivers, none of a timed net::

   unannotated     22  FAx1_ASAP7_75t_L/CON         net has no load
   unannotated    248  FAx1_ASAP7_75t_R/CON         net has no load
   unannotated      1  FAx1_ASAP7_75t_SL/CON        net has no load
   unannotated     84  fakeram7_128x64/rd_out       net has no load
   unannotated      2  fakeram7_256x32/rd_out       net has no load
   clock gates 780, 0 of them passing no rising edge in this timer, whose registers are untimed

The full adders' unused carry outputs and the RAMs' unused read bits drive
nothing, so the extraction has no net for them. The 386 unannotated drivers
of run flat_timing_3 were not listed by kind, so this run does not say
which of them have gone.

6. Seen-to-fail runs
====================

``make handoff-readback-shifted`` reads the top's functional hand-off SDC
with the ingest input delay moved from 375 to 425 ps, and passes when the
comparison fails on the ingest setup alone::

   readback: chert_ldec slack func FAIL against sign-off beyond 1 ps: ingest setup -50.00 ps
   PASS: shifted_delay_run, the comparison failed on the ingest setup by 50 ps

``make flat-timing-missing-net`` gives ``u_partition_2`` a copy of the
partition's SPEF without one loaded net, and passes when flat timing fails
and names the net's driver::

   removed net _00001_, driven by bank_rdata\[0\]\$_DFF_P_/QN
   unannotated      1  SDFHx1_ASAP7_75t_L/QN        drives a load
   1 loaded drivers without full parasitics
   unannotated driver of a timed net: u_partition_2/bank_rdata\[0\]$_DFF_P_/QN
   FAIL: flat timing, func mode, at slow: parasitics
   PASS: missing_net_run, flat timing failed on the missing net of u_partition_2

Its first run failed although flat timing had named the driver, because
the harness compared the SPEF's escaped name (``\$``) with the timer's
(``\[``). Commit 0b454fe compares the two without escapes. Both runs were
made on the layouts of the first build.

7. Not checked
==============

* The hand-off comparison sets aside every sign-off path through a
  register that OpenSTA leaves unclocked behind a clock gate in the shift
  mode. Those paths are compared by no run here, and an integrator who
  times the shift mode in OpenSTA will not see them.
* Both builds shared the machine with other work, so the times are a busy
  machine's.
