..
   ---------------------------------------------------------------------------
   release_1_2.rst : top RTL mends of resets and crossings, sign-off of 1.2
   ---------------------------------------------------------------------------

==============================================================
release_1_2: resets and crossings mended, both products again
==============================================================

1. Change
=========

Six defects of the top level's RTL were found by reading it against
Chert-LDEC interface specification, sections 2, 4.1 to 4.3, 6.4 and 7, and
DDR4 command protocol, section 5.3. They were mended together in commit
68e1f24, and the partition RTL is unchanged.

* An access held on the bus through an APB reset was taken as new after
  it, with ETAB_ADDR just reset to 0. A held ETAB_DATA write of word 5
  completed without an error, wrote word 0, and the next frame hung. The
  APB side now marks an access that is in its access phase when the
  synchronized reset takes effect and refuses it if it is still held.
* The OR of both resets went to two independent synchronizers, so a core
  reset of a few ``clk`` cycles inside an APB reset pulsed ``dfi_reset_n``
  and both CKE low and cleared the rank flags while DRAM_CTRL read 0xF.
  Power-on is now decided once on ``pclk``, from three successive samples
  of the overlap, and passed to ``clk`` through a synchronizer.
* The synchronized core reset went straight into a ``pclk`` synchronizer,
  so a reset of three ``clk`` cycles set restore_aborted only at some
  phases. The copy that crosses now stays low until its ``pclk`` image has
  come back to ``clk``.
* The log queue's holding register per source dropped a wrong-length event
  that arrived while the previous one still waited behind a decode
  failure. Every event of a cycle is now written at once, and an event is
  dropped only at a full queue.
* The refresh counter took a new tREFI only when it ran out, so the first
  refresh after a shorter tREFI came at the old interval. It now restarts
  when it exceeds tREFI.
* DEC_CFG and ROW_COUNT change at the APB reset's ``pclk`` edge while the
  core may copy or compare them. The core now works from a copy that stops
  following them two ``clk`` cycles after ``presetn`` falls.

The bench gained the checks that show each of the first five, and two of
its checks were restored: every run keeps ``pclk`` at its nominal 10 ns,
where eleven of twelve ran it at 1.25 ns, and the APB master can hold an
access through ``presetn``, the case whose outcome the interface
specification states. The power-on check of ``dram_power`` allows the new
decision time (five ``pclk`` and four ``clk`` cycles), and the reset
four-state check looks at the DRAM control pins from the same point. The
documents were brought to the design in commits 5551fb4 and 9ce33ce.

2. Bench before and after
=========================

Each new check failed on the RTL before 68e1f24 at both lane counts, in the
sign-off command's bench runs, and passes on the mended RTL. The failure
lines are listed below.

==================  ====================================  ===============================================
Run                 Check                                 Failure on the previous RTL
==================  ====================================  ===============================================
``apb_reset``       DRAM_CMD held through ``presetn``     access cut by the APB reset completed without
                                                          an error
``apb_reset``       ETAB_DATA and CYCLES held through it  edge-table write held through an APB reset
                                                          ended with status 0, ETAB_ADDR reads 1,
                                                          frame 0 not written within 20 us
``core_reset``      resets of three ``clk`` cycles        restore_aborted not set after a core reset of
                                                          three clk cycles 0.40 ns after a pclk edge
                                                          (three of five phases)
``core_reset``      core resets inside APB resets         dfi_reset_n 0 dfi_cke 00, DRAM_CTRL set 1 11
``fail_limit``      failure among six length errors       LOG_STATUS 00010106, length error of the cycle
                                                          after the failure not logged
``dram_power``      first refresh after tREFI 1,816       rank 0 not refreshed by clk cycle 11081
==================  ====================================  ===============================================

The release's mutant runs left one new survivor in each top (160 lanes 17,
80 lanes 18), reported as ``event_slot[2]`` stuck at 1 in the log queue's
room compare. Commit 9972e44 adds a burst of ten length errors to
``log_full``, written for the reading that the length errors' slot was
held at 1: a copy of the RTL with that change fails the run with "8 of 10
length errors in a burst logged and 2 lost" at both lane counts, and the
RTL passes it. A mutant run of the 160-lane top at that commit
(``signoff run signoff/chert_ldec.toml --only
design,bench,coverage,mutants -j 3``) still left mutant 17 alive, 28 of 30
caught. The net is bit 2 of the flattened slot array, the bad target's
slot, and a copy of the RTL with that slot held at 1 passes all twelve
runs. It changes the outcome only for a bad target that meets the queue
with one free place and no decode failure in its cycle, which no run
brings about. It stays a survivor that needs a better test (section 5).

3. Sign-off
===========

Commit 9ce33ce was cloned twice, each clone with ``build/`` linked to an
empty folder, and built and judged with::

   make signoff SIGNOFF_FLAGS="--record -j 6"
   make signoff LANES=80 SIGNOFF_FLAGS="--record -j 6"
   signoff run signoff/LEVEL.toml --release -j 6 --out build/release/LEVEL

Each level's release run started once its recording run had ended. CI
(run ci_4) ran beside them. ``make signoff`` took 2 h 48 min at 160 lanes
and 2 h 20 min at 80. The recording runs' last lines::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldec_partition_l80: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chert_ldec_l80: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs' last lines::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldec_partition_l80: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chert_ldec_l80: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both partitions are byte-identical to release 1.1.1 in DEF and netlist (a
clone of 6173c72 built them again for the comparison). Their timing and
layout figures are unchanged, and their power and restore rate moved with
the bench's APB clock. Both tops were laid out again by the flow from the
new netlist, and the layouts of the clones equal those of a build of
68e1f24 byte for byte. The figures are listed below.

=============================  ===============  ===============  ===============  ===============
Figure                         160 top, 1.1.1   160 top, 1.2     80 top, 1.1.1    80 top, 1.2
=============================  ===============  ===============  ===============  ===============
Setup, SS                      +40.1 ps         +36.2 ps         +55.4 ps         +62.0 ps
Hold, SS                       +22.9 ps         +25.2 ps         +22.0 ps         +21.7 ps
Hold, FF                       +7.5 ps          +10.1 ps         +9.8 ps          +10.0 ps
Cells after synthesis          36,716           37,103           29,643           29,983
Cell area                      7,799.1 um2      7,783.3 um2      6,250.5 um2      6,445.2 um2
Utilization                    80.3%            80.3%            78.6%            78.8%
Power, TT, workload            650.5 mW         623.4 mW         622.5 mW         605.6 mW
Static drop                    1.31%            1.30%            1.39%            1.25%
Line coverage                  97.2%            97.7%            97.4%            97.7%
Branch coverage                96.5%            97.0%            96.7%            97.1%
Mutants, all                   96.7%            93.3%            96.7%            93.3%
Mutants, control               80%              80%              85%              85%
Bench runs together            22.2 s           46.0 s           17.8 s           26.8 s
=============================  ===============  ===============  ===============  ===============

Power fell because the workload now runs the APB at its nominal clock. The
partitions read 127.4 mW (was 134.0) at 160 lanes and 123.9 mW (was
128.1) at 80, and the 80-lane restore rate is 565.2 MB/s (was 570.0); the
160-lane rate is 1,099.1 MB/s (was 1,085.5).

4. Own checks and hand-off
==========================

Equivalence of both levels with their RTL (EQUIVALENT), the reset
four-state check, the latency check (7 cycles in all four instances,
spread 0), the SLVT share (3.3% and 11.4% at 160 lanes, 4.0% and 4.0% at
80), the IR split (1.73% and 1.96% of at most 3%) and the floorplan check
passed at both lane counts. Flat timing with every timed driver annotated
passed as below.

===========================  ===============  ===============
Figure                       160 lanes        80 lanes
===========================  ===============  ===============
Setup, func, SS              +18.7 ps         +16.2 ps
Hold, func, SS               +26.3 ps         +21.9 ps
Hold, func, FF               +5.4 ps          +10.4 ps
Setup, shift, SS             +3,712.8 ps      +4,600.8 ps
Hold, shift, FF              +10.2 ps         +10.4 ps
===========================  ===============  ===============

``make signoff`` ended with failed steps, two at 160 lanes and one at 80.

* ``scan-shift-top`` at 160 lanes stopped on ``rebuffer37130``, a
  CKINVDCx16 that the router's repair put on partition 3's chain to
  ``scan_out[14]``, because the script followed buffers and inverters by
  the prefixes BUF, HB and INV only. Commit 8800cd9 follows CKINV as well.
  Run on the release layout with that script, all 21 chains shift with no
  bit wrong (``scan_out[14]``: 2 + 3,501 inversions).
* ``handoff`` failed one read-back of 22 at each lane count, both in the
  shift mode's scan group: setup 3.76 ps below sign-off's at 160 lanes
  (5,423.23 against 5,426.99 ps, ``u_partition_2/scan_out[1]`` to
  ``scan_out[9]``) and hold 5.30 ps below at 80 (93.85 against 99.16 ps,
  ``u_ingest.pin_data_q[36]`` to ``scan_out[19]``), against a tolerance of
  1 ps. In that mode the hand-off SDC counts from a stand-in pin, and the
  stand-ins' early arrivals are 3.78 and 6.08 ps later than the reference
  pins' at SS while their late arrivals agree within 0.03 ps. The script
  moved output -max delays by the early difference and output -min delays
  by the late one, where the timer takes the late arrival for every -max
  delay and the early one for every -min delay. Commit f0a1c96 moves
  them that way. ``make handoff`` was run again with that script in a
  clone of commit 9972e44 whose build folder was a hard-linked copy of
  each release build, so that it read the signed-off layouts and reports.
  It passed 22 read-backs for each product, every port group within
  0.01 ps of sign-off.

5. Not checked
==============

Mutant 17 of the 160-lane top and 18 of the 80-lane top, which hold the
bad target's queue slot at 1, survive, and no run yet brings a bad target
to a queue with one free place.

The flow's repair stages still read the SDC before parasitics are
estimated (release_1_1_1, section 5). The bench's three-cycle core resets
check restore_aborted and not STATUS[0], which the interface specification
does not require to show such a reset. The run times are a busy machine's.
