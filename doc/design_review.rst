.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=========================
Chert-LDEC design review
=========================

1. Scope
========

The architecture plan was read against the statement of work before any RTL was written. Each
reading worked concrete cases through the plan and recorded only faults that it could show with a
failing case. A second reading of the plan and the requirements added cases S1 to S5. Rows D1 and
D2 were found while the cycle contract between the partition and the spine was fixed. Every
serious row names the test or run that covers it. A test named here that does not pass yet is
listed in tb/pending or signoff/pending.

2. Findings
===========

The findings, their fixes and the covering tests are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Load and unload shared the destination-select stage, so a frame swap ran them in series
       (about 250 cycles) and 4 x 576 + 250 cycles per frame gave 0.96 GB/s.
     - serious
     - The unload has a 160 x 1-bit path of its own from the source-rotation outputs. The swap,
       counted from the last issue of the old frame to the first issue of the new one, is held to
       165 cycles and the iteration to a design target of 544 cycles.
     - Bench run ``workload``: figures restore_mb_s, iteration_cycles and swap_cycles, with the
       goals on the first two in the sign-off limits.
   * - R2
     - The stop decision arrives about 45 cycles after the last issue of an iteration. Cutting the
       next layer 0 left rotation state that the stored columns did not hold. Letting it finish
       unloaded a state one layer past the one that met the rule.
     - serious
     - Layer 0 of the next iteration issues speculatively. Its phase 2 (write-backs and
       message-store writes) waits for the decision and is discarded by a flush on a stop. The
       rotation state advances only when a write-back commits.
     - Bench run ``converge`` (frames stopping at 1 to 4 iterations, images compared with the
       reference model).
   * - R3
     - Write-back lags issue by more than one layer. A column read in layer 5 and written in layer
       3 was read before its write-back and later overwritten with stale data.
     - serious
     - A 128-bit write-pending scoreboard stalls a read of any column with a write-back
       outstanding. The schedule check of the reference model computes the stalls for every pair
       of occurrences at any layer distance, the wrap included.
     - Schedule check in the model; RTL assertion in the sequencer; bench run ``hazard`` with a
       directed edge table.
   * - R4
     - "No hard decision changed" needs the old sign in phase 2, but the FIFO word has no spare
       bit and the old message was already replaced.
     - minor
     - Each lane keeps the previous layer's old message through its phase 2 (register D).
     - Bench run ``converge`` includes a frame whose iteration meets every parity with a sign
       changed, which must not stop.
   * - R5
     - A core reset in mid-burst left a bank open with tWR pending, and the scheduler then
       activated an open bank. A reset of ``dfi_reset_n`` with the core lost every restored image.
     - serious
     - ``dfi_reset_n`` and ``dfi_cke`` follow an APB register. After ``rst_n`` the scheduler
       restarts every timing counter at its maximum (4,095 cycles, which covers tRFC, tWR, tMOD
       and tZQinit), then precharges and refreshes every initialised rank. A sticky flag reports
       the restore as aborted. The model check of the command protocol found that the plan's wait
       of the larger of tRFC and tWR could end inside tMOD or tZQinit.
     - Bench run ``core_reset`` (mid-burst and mid-refresh) with the DDR4 device model.
   * - R6
     - A core reset during an APB write left the bus waiting, then performed a stale write. An APB
       reset alone made the core write values nobody issued.
     - serious
     - Either reset clears each handshake at both ends. An access in flight ends with
       ``apb_pslverr`` and no effect. ``apb_pready`` stays low during the APB reset.
     - Bench runs ``core_reset`` and ``apb_reset``, each with an access in the first cycle after
       the reset ends.
   * - R7
     - An edge-table write while decoding collided with the sequencer's reads and mixed two
       schedules in one frame.
     - serious
     - Decoder configuration and the edge table are written only while the engine is stopped and
       idle, else ``apb_pslverr``. The core copies offset and limits at each frame start.
     - Bench run ``busy``.
   * - R8
     - A decoded header could address rank 2, a row beyond the device or an unaligned image, and
       failing frames could be identified only by their header.
     - serious
     - The unload checks rank, row and 2 KiB alignment and logs a failing target with its own
       code. Log entries carry the ingest sequence number. The log has a sticky overflow bit and a
       lost count. Counters are 48 bits wide with a latched high word.
     - Bench runs ``bad_target``, ``log_full`` and ``fail_limit``.
   * - R9
     - With the top's registers balanced to the partitions, a DFI register launched 360 ps or more
       after the clock pin and missed the 455 ps budget.
     - serious
     - The DFI output row has its own early clock branch from the clock pin, and the SEC-DED
       output is registered in the spine so that the hop to the row is register to register.
     - Sign-off timing of the ``dfi_*`` ports and the clock check at both corners.
   * - R10
     - At about 2.3 W/mm2 a top share of 2.0% of static drop failed with point feeds.
     - serious
     - The 3% limit is split into 0.8% in the partition and 2.2% at the top. Feed points are bump
       pads at 45 um pitch or less with wide M8 and M9 straps.
     - Sign-off ir at both levels with the real feed points.
   * - R11
     - Sizing the outline at 62% from synthesis ignores 8 to 24% growth to routing, and the 3:2
       outline at that size is too short for five 33.6 um lane groups.
     - serious
     - The outline is set from the placed and repaired area, with a long edge of at least 175 um,
       and fixed at RTL freeze.
     - The project's floorplan check on the placed and the routed partition.
   * - R12
     - The top's units summed to more than its estimate.
     - minor
     - Sequencer, spine pipeline and shifter re-budgeted.
     - Cell count per unit at the first synthesis (run record).
   * - S1
     - A reset of the APB domain alone cleared the register that drives ``dfi_reset_n`` and
       ``dfi_cke`` and so reset the DRAM in mid-traffic.
     - serious
     - The DRAM control register and the rank-initialised flags are cleared only when both resets
       are asserted together, and otherwise change only by an APB write. Refresh and writes go on
       through an APB reset.
     - Bench run ``apb_reset``.
   * - S2
     - An asynchronous assertion of ``rst_n`` into flops with synchronous reset could reach some
       DFI flops before a clock edge and others after it, and so issue a false mode-register write.
     - serious
     - Both edges of each reset pass through the clocked synchronizer, so assertion is a timed
       single-cycle event at every flop.
     - Sign-off crossings check (the raw reset reaches only its synchronizer) and timing of the
       synchronized reset; bench run ``core_reset``.
   * - S3
     - Messages of magnitude up to 127 and a posterior that saturates at 127 turned a correct bit
       into a strong wrong message three layers later.
     - serious
     - Message magnitudes are clamped at 24 and a channel value of -8 is read as -7, so the
       channel value plus five messages always fits the 8-bit posterior.
     - Self-test of the reference model (no saturation over the heaviest column); bench runs
       compare the RTL with the model.
   * - S4
     - With 80 lanes the first pass overwrote posteriors that the second pass still needed, or
       the decoder hung on its own scoreboard.
     - serious
     - The 80-lane product issues each column of a layer in two passes (specification, section
       3.11). The second pass reads its column while its own first pass holds the pending bit and
       never waits on it, the first pass's phase 2 of an edge issues only after the second pass
       has read that edge's column, and only the second pass's write-back clears the pending bit
       and moves the rotation.
     - RTL assertions in the sequencer, ``second_read_first`` among them, in the twelve runs at
       80 lanes. The two-pass bench runs stand in the test plan (specification, section 10.2),
       and the item is listed as open.
   * - S5
     - Nothing could program the DRAM's mode registers before a restore, so writes went to a
       DRAM with undefined settings.
     - serious
     - An APB command register issues MRS and ZQCL with tXPR, tMRD, tMOD and tZQinit. Restore
       writes wait until both ranks are initialised.
     - Bench run ``dram_init`` with a device model that starts unconfigured; model check of the
       command protocol.
   * - D1
     - The plan counts three message registers per lane. With phase 2 of layer r overlapping
       phase 1 of layer r+1 and the message store delivering one lane group per beat, the lane
       also needs the next layer's old message while the current one is in use.
     - minor
     - Each lane holds five message registers (old, next old, running, new, old for phase 2).
       Because magnitudes clamp at 24, the four stored ones keep 47 bits and a sign parity bit.
       The partition's cell estimate is corrected from the first synthesis.
     - Cell count per unit at the first synthesis; bench runs compare with the model.
   * - D2
     - Phase 2 of layer r must finish at the lane before the end of phase 1 of layer r+1, and it
       cannot start before phase 1 of layer r ends. Issued on the same cycles, the two phases
       arrive at the lane at different depths.
     - minor
     - The sequencer issues a phase-2 edge of layer r only within a window bounded by the last
       phase-1 edges of layers r and r+1 at the partition port.
     - RTL assertion on the window in the sequencer; bench runs.
