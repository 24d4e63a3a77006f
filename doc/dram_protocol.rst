.. ---------------------------------------------------------------------------
.. dram_protocol.rst : DDR4 command protocol and write scheduler
.. ---------------------------------------------------------------------------

=====================================================
Chert-LDEC DDR4 command protocol and write scheduler
=====================================================

1. Design
=========

The write scheduler (``ddr4_scheduler``) takes one frame at a time from the
head of the write buffer and writes its 2 KiB image into one row of the
two-rank DDR4-2400 module. A frame is one ACT to the target's rank, bank
group, bank and row, 32 WR commands of BL8 and one PRE. Burst b (0 to 31)
goes to column {column[9:8], b, 000} and carries image words 8b to 8b+7.
The next frame is activated only after the previous one has been
precharged, so at most one bank of the module is open at any time. Between
frames the scheduler refreshes both ranks when a refresh is due and issues
the MRS and ZQCL commands written to DRAM_CMD over the APB.

One DFI cycle is one DRAM clock. The scheduler holds its commands in a
command register and its write data in data and check registers. The two
SEC-DED encoders, one for each 64-bit half of a DFI cycle, sit inside the
scheduler and end in its check registers. The DFI output row
(``dfi_outputs``) holds only the pin-side registers beside the pins at the
bottom edge, so the hop from the scheduler to the row is a plain
register-to-register transfer.

A frame takes about 252 cycles at the default timings (tRCD, 31 WR spacings
of tCCD_L, write recovery and tRP), far less than the 2,341 cycles per frame
of the decoder's design target.

2. Commands
===========

Commands are driven for one cycle with ``dfi_cs_n`` low for their rank. The
encodings used by the scheduler are listed below. A16 to A14 are RAS_n,
CAS_n and WE_n when ``dfi_act_n`` is 1.

=======  =====  ===  ===  ===  ==============================================
Command  act_n  A16  A15  A14  Other fields
=======  =====  ===  ===  ===  ==============================================
ACT      0      row  row  row  A16 to A0 = row, BG and BA from the target
WR       1      1    0    0    A12 = 1 (BL8), A10 = 0, A9 to A0 = column
PRE      1      0    1    0    A10 = 0, BG and BA from the target
PREA     1      0    1    0    A10 = 1
REF      1      0    0    1
MRS      1      0    0    0    BG0, BA1, BA0 and A13 to A0 from DRAM_CMD,
                               BG1 = 0
ZQCL     1      1    1    0    A10 = 1
=======  =====  ===  ===  ===  ==============================================

DRAM_CMD[31:30] selects MRS (0) or ZQCL (1). A write with 2 or 3 ends with
``apb_pslverr`` and issues no command, and the scheduler also drops such a
kind if it ever reaches it. A ZQCL always drives A10 = 1. DRAM_CMD[17:14] are not sent, because A16 to A14 carry the
command and the DFI has no A17. ``dfi_odt`` is held low, and write
termination comes from RTT_WR, which software sets in MR2.

3. Timing parameters
====================

The timing parameters are programmed in the TIMING registers and WRLAT while
the engine is idle. Their defaults, for DDR4-2400 CL16 with 8 Gb x8 devices,
are listed below in clock cycles.

==========  =======  =========================================================
Parameter   Default  Rule kept by the scheduler
==========  =======  =========================================================
tRCD        16       ACT to WR of the open bank
tRAS        39       ACT to PRE of the open bank
tWR         18       write recovery, see below
tRP         16       PRE or PREA to the next ACT, REF, MRS or ZQCL
tCCD_S      4        WR to WR in another bank group
tCCD_L      6        WR to WR in the same bank group
tRRD_S      4        ACT to ACT, same rank, another bank group
tRRD_L      6        ACT to ACT, same rank, same bank group
tFAW        26       at most four ACTs to a rank in any tFAW window
tREFI       9,360    refresh interval of each initialised rank
tRFC        420      REF to any command to that rank
CWL         12       CAS write latency, part of the write recovery
tXPR        432      CKE high to the first command to that rank
tMRD        8        MRS to MRS on a rank
tMOD        24       MRS to any other command on a rank
tZQinit     1,024    ZQCL to any command to that rank
WRLAT       9        WR command cycle to ``dfi_wrdata_en``
==========  =======  =========================================================

The last WR of a frame is followed by its PRE no sooner than
CWL + 4 + tWR = 34 cycles, which covers the burst of four DRAM clocks and the
write recovery. A BL8 burst occupies four DFI cycles, so tCCD_S and tCCD_L
below 4 are used as 4. WRLAT below 4 is used as 4, because the write data
pipeline starts its buffer read three cycles before the data reach the pins.

4. Write data
=============

A WR that is in the command register in cycle c reaches the pins in cycle
c + 1, and its data must reach the pins in cycle c + 1 + WRLAT. The stages of
the write data are listed below for the first of the four DFI cycles of a
burst.

==================  ====================================================
Cycle               Stage
==================  ====================================================
c                   WR in the command register
c + 1               WR on the DFI pins
c + WRLAT - 2       ``sched_rd_en`` with buffer word 4b (of 128 bits)
c + WRLAT - 1       ``wb_rdata``, SEC-DED encoders compute
c + WRLAT           data and check registers in the scheduler
c + 1 + WRLAT       ``dfi_wrdata_en`` and ``dfi_wrdata`` on the pins
==================  ====================================================

Buffer word 4b + k goes out in the k-th DFI cycle of burst b. Its bits
[63:0] (image word 8b + 2k) form ``dfi_wrdata[71:0]`` and its bits [127:64]
form ``dfi_wrdata[143:72]``, each as {check[7:0], data[63:0]}.

5. Scheduler
============

5.1 States
----------

The scheduler is one state machine. Its states are listed below in the order
of normal operation, followed by those of recovery.

================  ============================================================
State             Action
================  ============================================================
IDLE              chooses, in this order, a due refresh, a pending DRAM_CMD,
                  or the buffer's head frame when both ranks are initialised
ACTIVATE          takes the head's target and issues ACT
WRITE             issues the 32 WR commands
PRECHARGE         issues PRE
DRAIN             waits until the last buffer read is done, then releases
                  the slot and signals ``evt_frame_written``
REFRESH           issues REF to each initialised rank, rank 0 first
COMMAND           issues the pending MRS or ZQCL
RECOVER_WAIT      waits until every timing counter has run out
RECOVER_PREA      issues PREA to each initialised rank
================  ============================================================

A frame is started only in a cycle in which ``sched_release`` is low, because
the write buffer shows its next head the cycle after a release. A refresh or
DRAM command that falls due while a frame is being written waits until the
frame has been precharged, so no refresh or mode-register write falls
between the bursts of one frame.

5.2 Timing counters
-------------------

Every rule of section 3 is kept by a down counter. A counter is loaded with
the parameter when its command enters the command register, and a dependent
command may enter the register when the counter has reached 1. The counters
are listed below.

===================  ==========================  =============================
Counter              Loaded by                   Holds back
===================  ==========================  =============================
rank wait (x2)       REF (tRFC), ZQCL            every command to that rank
                     (tZQinit), MRS (tMRD), CKE
                     rising (tXPR)
rank mode (x2)       MRS (tMOD)                  every command but MRS to
                                                 that rank
four-ACT window      ACT (tFAW), 4 per rank      ACT when no slot has run out
tRRD_S, tRRD_L       ACT                         ACT to the same rank
tRCD, tRAS           ACT                         WR, PRE
write recovery       WR (CWL + 4 + tWR)          PRE
tCCD_S, tCCD_L       WR                          WR
tRP                  PRE, PREA                   ACT, REF, MRS, ZQCL
tREFI                itself                      none, it makes a refresh due
===================  ==========================  =============================

A single tRP counter serves every bank. This is exact while one bank is open
at a time. Every counter is 8 bits wide except the rank wait (12 bits), the
write recovery (10 bits) and tREFI (16 bits).

5.3 Refresh
-----------

The tREFI counter makes a refresh due every tREFI cycles while at least one
rank is initialised, and the due refreshes are counted up to 15. A tREFI
written below the counter's value restarts the counter at once. Each
refresh round issues one REF to every initialised rank and takes one from
the count. A due refresh waits at most for the rest of one frame (252 cycles
at the defaults) or for a ZQCL in progress (tZQinit, 1,024 cycles), then tRP
and one cycle per rank. The wait is therefore below 1,100 cycles, well
inside tREFI, so a refresh is never postponed past the next one.

5.4 Initialisation
------------------

Software initialises each rank through DRAM_CTRL and DRAM_CMD, as given in
the interface specification. The scheduler issues a DRAM_CMD when the rank's
counters allow it and no bank is open. A command to a rank whose
``dfi_reset_n`` or CKE is low is dropped, and so is a command not yet issued
when the core reset asserts. ``dram_cmd_busy`` is high from the
write of DRAM_CMD until the command is issued or dropped.

A rank becomes ready when a ZQCL has completed tZQinit cycles after it was
issued, provided that at least one MRS reached that rank since its CKE rose.
Restore writes start only when both ranks are ready, and decoded frames wait
in the write buffer until then. The ready flags and the record of an MRS are
cleared by power-on, by ``dfi_reset_n`` low and by the rank's CKE low, and
never by the core reset. A ZQCL that is still in progress when the core
reset asserts does not make its rank ready, and software must issue it
again.

``dfi_reset_n``, ``dfi_cke`` and ``dfi_init_start`` follow DRAM_CTRL and
pass one register more than the commands on their way to the pins. The
scheduler therefore sees a drop of CKE one cycle before the pins do, and a
command it chose just before the drop still leaves with CKE high.

If the rank of the frame being written loses its ready flag, the scheduler
stops issuing to it, waits for the write data already in flight, and keeps
the frame in the buffer. The frame is written again from its ACT once both
ranks are ready. The scheduler does not precharge a bank that was open when
CKE dropped, so software must pulse ``dfi_reset_n`` before it initialises
such a rank again.

6. Core reset
=============

While ``rst_n`` is asserted, ``dfi_cs_n`` is held high, ``dfi_wrdata_en`` is
low and the write buffer is empty. ``dfi_reset_n`` and ``dfi_cke`` keep
their values. The DRAM is not refreshed during the reset, and a burst whose
WR has already left may reach the DRAM without its data.

After a core reset alone, every timing counter starts at its largest value
(4,095 cycles for the rank wait, 3.4 us), so the scheduler waits out any
tRFC, tZQinit, tXPR, tMOD, tRAS or write recovery that a command issued
before the reset may have started. It then issues PREA to each initialised
rank, waits tRP, refreshes each initialised rank and returns to IDLE. A rank
whose CKE rises waits tXPR from the rise instead, so after a power-on, when
no rank is initialised, the first MRS is issued tXPR after CKE rises. A
DRAM_CMD written in the first cycle after the reset is accepted and issued
after this sequence.

7. Model checks
===============

7.1 Models
----------

The protocol and the scheduler pipeline were checked with two Murphi models
before the RTL was written. ``make -f formal/model.mk model`` runs both with
rumur, and each must report no error. The models are listed below with
their last run on four threads.

=====================  ===========================================  ==========  ======
Model                  Contents                                     States      Time
=====================  ===========================================  ==========  ======
``ddr4_commands.m``    DRAM bank and rank states against the        26,275,043  170 s
                       scheduler's command table, untimed
``write_scheduler.m``  scheduler cycle by cycle with scaled          204,004     30 s
                       timings, write buffer, DFI row and a DRAM
                       checker that counts cycles
=====================  ===========================================  ==========  ======

Both use two ranks, two banks per rank and two frames in a two-slot write
buffer, and let a refresh fall due at any time.

The command model holds each rank's power state (reset, CKE, configured,
calibrated), each bank's state and open row, and the timers tRCD, tRAS,
write recovery, tRP, tRFC, tRRD, tCCD, tMRD, tMOD, tZQinit, tXPR and the
four-ACT window as flags that run out at any later step. ACT, WR, PRE, PREA,
REF, MRS and ZQCL are checked against them, and a command that the state does
not expect is an error. Software initialises ranks that are not ready and
may rewrite a mode register during traffic. One upset, a core reset, a DRAM
reset or a CKE drop, may happen at any step. The model checks that a bank is
held by one frame, that each burst is written once and in order, that a
released frame is whole, that a due refresh waits behind at most one frame,
and that no state is without a successor.

The cycle model holds the scheduler's registers, counters and write data
pipeline as in section 4 and 5, the registered slot release, and the DFI
output row. Its DRAM checker counts the cycles since each command and
compares the write data on the pins with the words of the WR that they
belong to. Software writes the init sequence and one later MRS. One core
reset may happen in any cycle, mid-burst and mid-refresh included. The model
checks every timing rule, the data and its order, the refresh bound, and
that every buffered frame is written once both ranks are ready (a liveness
property).

7.2 What the models leave out
-----------------------------

The models do not cover the following, which is left to the testbench:

- the real timing values, which the cycle model scales down (tRCD 2, tRAS 4,
  write recovery 3, tRP 2, tRFC 3, tCCD 2, tZQinit 4, WRLAT 5, two bursts of
  two DFI cycles per frame)
- tFAW in the cycle model, and in the command model a window of two ACTs
  instead of four
- power-down and self-refresh, since a CKE drop is treated as a DRAM reset
- a second upset in one run, which took the command model past five minutes
- DRAM_CTRL changes in the cycle model
- liveness in the command model, whose proof was still far from done after
  five minutes

7.3 Decisions
-------------

The following rules had to be decided while the models were written, and
the RTL keeps them:

- One frame is written at a time, so tRRD and tFAW never bind at the
  default timings but are still kept.
- After a core reset the scheduler waits until every counter has run out,
  not only tRFC and tWR.
- Recovery precharges and refreshes only ranks that are ready.
- A ZQCL makes a rank ready only after an MRS to that rank since CKE rose.
- A DRAM_CMD to a rank in reset or with CKE low is dropped.
- A frame whose rank loses its ready flag stays in the buffer and starts
  again.
- A slot is released only after its last buffer read.
- Refresh rounds send REF to the two ranks in consecutive commands, never
  in one cycle.

8. Counterexamples and tests
============================

Each fault found by the models or the scratch testbench of the RTL was
fixed, and each becomes a run of the top-level testbench. They are listed
below.

====  ======================================================  ==================================================
ID    Counterexample                                          Test
====  ======================================================  ==================================================
C1    A core reset before the DRAM was out of reset made      Core reset while ``dfi_reset_n`` is low and while
      recovery send PREA to a rank in reset.                  one rank has CKE low, then initialisation.
C2    A core reset just after an MRS ended the max(tRFC,      Core reset two cycles after a ZQCL, then an MRS to
      tWR) wait inside tMOD, and the PREA broke it. A ZQCL    that rank, with the DDR4 model checking tZQinit.
      and tZQinit give the same fault.
C3    A ZQCL with no MRS made a rank ready, and REF went to   ZQCL without MRS leaves the rank not ready and no
      a rank with undefined mode registers.                   write starts.
C4    With the slot released at PRE and WRLAT above the       WRLAT 31 with CWL 9 and tWR 4, every image compared.
      write recovery, the last burst read the next frame.
C5    A frame started in the cycle after a release took the   Frames back to back in the buffer, every image
      old head and wrote its bursts twice.                    compared.
C6    A command chosen just before a CKE drop reached the     CKE of the written rank dropped mid-frame, rank
      pins with CKE low.                                      initialised again, frame written whole.
====  ======================================================  ==================================================

C1 to C3 were found by the command model, C4 by the cycle model, and C5 and
C6 by the scratch testbench. C5 was then reproduced in the cycle model. The
core reset mid-burst and mid-refresh of the design review (finding R5) are
covered by the same testbench runs.

9. Verification state
=====================

The RTL is clean under ``verilator --lint-only -Wall``. A scratch testbench
of the scheduler and the DFI row with a DDR4 checker of its own (every rule
of section 3, the SEC-DED bits, every image word, and no unknown control
output after reset) passed the runs listed below, in two-state and in
four-state simulation. That testbench is not part of the repository, and the
runs of section 8 are not yet in the top-level testbench.

===============  ==============================================================
Run              Result
===============  ==============================================================
normal           8 frames, 256 WR, 12 REF, every image correct
WRLAT 31         8 frames with CWL 9 and tWR 4, every image correct
core reset       reset mid-burst with a DRAM_CMD in the first cycle after it,
mid-burst        4 later frames correct
core reset       reset 30 cycles into a REF, 3 later frames correct
mid-refresh
core reset       reset two cycles after a ZQCL, then an MRS, 2 frames correct
after ZQCL
CKE drop         CKE of rank 0 low during burst 12, rank initialised again,
                 frame rewritten whole
reset before     core reset with the DRAM in reset, then with rank 1's CKE
init             low and rank 0's ZQCL in progress, 3 frames correct
ZQCL without     both ranks stay not ready and no ACT is issued until MRS and
MRS              ZQCL follow, then 2 frames correct
===============  ==============================================================

Synthesis of the scheduler alone at the slow corner gives 2,211 cells, 525
of them registers, with at most twelve cells between registers. The count
includes the two SEC-DED encoders and stands against the plan's 3,600 for
the scheduler and the encoders together. It is an estimate until the top is
synthesized with the scheduler.
