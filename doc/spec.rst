.. ---------------------------------------------------------------------------
.. spec.rst : specification with floorplan, clocking and budgets
.. ---------------------------------------------------------------------------

========================
Chert-LDEC specification
========================

1. Overview
===========

Chert-LDEC restores the contents of a DDR4 NVDIMM after power loss. It takes
4-bit soft-read LLRs from the flash channels on a 64-bit valid/ready stream,
decodes each 20,480-bit frame with a layered offset min-sum LDPC decoder, and
writes the 2 KiB image of every passing frame into a two-rank, 72-bit
DDR4-2400 module through the PHY's DFI at 1:1, with the host's (72,64)
SEC-DED check bits. Each frame carries a 192-byte header that holds the
image's DRAM target. A frame that fails at the iteration limit, a frame whose
target is out of range and a frame of the wrong length are logged for scrub
and never written. Software configures the block and reads its log and
counters over a 32-bit APB on its own 100 MHz clock.

The block is built in ASAP7 at 1.2 GHz as one top level, ``chert_ldec``,
holding a spine of its own logic and four instances of one hardened
partition, ``ldec_partition``. The code, the algorithm and the layer schedule
are given in Chert-LDEC code and decoding algorithm, the DRAM commands and
the write scheduler in Chert-LDEC DDR4 command protocol and write scheduler,
and everything seen at the ports and registers in Chert-LDEC interface
specification.

The targets of the block are listed below.

==============================  ==============================================
Figure                          Target
==============================  ==============================================
Core clock ``clk``              1.2 GHz (0.833 ns), equal to the DRAM clock
APB clock ``pclk``              100 MHz, asynchronous to ``clk``
Scan shift                      100 MHz on both clocks
Iteration                       at most 576 cycles, design target 544
                                (1,152 at 80 lanes)
Restore rate                    at least 1.0 GB/s at four iterations a frame
                                (0.5 GB/s at 80 lanes)
Column address to lane inputs   at most 10 cycles, equal in every instance
Setup                           SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty
Hold                            SS and FF, 5% OCV, 8 ps uncertainty
Port budgets                    ingest 375 ps, DFI 455 ps, APB 4 ns
Partition utilization           62% routed
Plain channels                  at most 10 um wide
SLVT cells                      at most 28% of cells, LVT free
Static IR drop                  at most 3% per rail
Size                            about 197,000 cells and 71 SRAM macros
                                (planned at 285,000, section 2.3)
==============================  ==============================================

2. Architecture
===============

2.1 Levels
----------

The top ``chert_ldec`` contains the spine and four instances of
``ldec_partition`` (``u_partition_0`` to ``u_partition_3``). Partition p
holds posterior elements 40p to 40p+39 of every block column and the 40
check-node lanes that use them, so element j of partition p is lane
i = 40p + j. The 80-lane product has the same levels with 20 lanes in each
partition (section 2.4). Everything that needs the whole 160-element column (the cyclic
shifter, the sequencer, the frame staging, the unload and the DRAM side)
lives in the spine.

2.2 Partition units
-------------------

The partition is planned at 40,100 cells, the logic cells of its
synthesized netlist at the slow corner (40,092 in run
ldec_partition_signoff_3). The requirements' estimate of 63,000 was high in
two places. A check-node lane synthesizes to about 1,024 cells once its
message registers are narrowed (section 3.5), not 1,100, which takes 3,000
cells off the 40 lanes. The periphery is far smaller than estimated, because
the banks, the FIFO and the message store are SRAM macros with only their
address and enable logic in cells, and the port registers and the control
are plain registers. With the 4,000 cells that the estimate left to no unit
and the sharing that flat synthesis finds across modules, the partition
comes to about two thirds of the estimate. The units are listed below with
the estimate and a synthesis with every module kept apart for counting
(39,907 cells flat and 45,583 kept apart, the narrowed lane of a scratch
run).

=====================  ==================================================  ========  ==========
Unit                   Function                                            Estimate  Kept apart
=====================  ==================================================  ========  ==========
``check_lane`` x 40    T - E_old, running minimum, E_new, T_ij + E_new,    44,000    40,960
                       check and sign-change status, message registers
``posterior_bank``     5 x two-port 128x64, address = block column         1,500     330
``v2c_fifo``           5 x two-port 128x64, 40 x T_ij per entry            1,500     68
``message_store``      4 x single-port 128x64, 8 beats per layer each way  4,000     2,402
``partition_control``  control decode, write-back sequence, status         3,000     290
port registers         680 datapath bits and the control, at the edge      5,000     1,519
not assigned                                                               4,000
=====================  ==================================================  ========  ==========

2.3 Top units and planned size
------------------------------

The top without the partitions is planned at 36,700 cells (36,660 logic
cells in run chert_ldec_signoff_3), above the requirements' 31,000, because
the cyclic shifter needs about 19,300 cells against the 12,000 estimated.
Its source slices hold their own copies of the selects, which is also why
the spine pipeline is far below its estimate. The units are listed below
with the estimate and their size from scratch syntheses of each unit alone
at the slow corner. Where two figures are given, the second comes from the
same run with every module kept apart.

===========================  ==================================================  ========  ===============
Unit                         Function                                            Estimate  Synthesized
===========================  ==================================================  ========  ===============
``ingest``                   pin registers, frame length check, sequence         1,000     453
                             numbers
``frame_staging``            10 x single-port 128x64, one block column per read  800       409
``layer_sequencer``          edge table (1 x 256x32), rotation state,            4,500     4,650
                             write-pending scoreboard, stop rule, frame swap
``cyclic_shifter``           160 x 8-bit rotation by 0 to 159, load and unload   12,000    19,159 to
                             paths                                                         19,378
``spine_pipeline``           balanced control registers from issue to lanes      3,500     430
``unload``                   header target check, 160-to-128-bit gearbox         2,500     2,545
``write_buffer``             4 x single-port 128x64, two frames of 2 KiB         600       not measured
``ddr4_scheduler``           bank and rank state, timing counters, DFI commands  3,600     about 2,211
                             and write data, two registered ``secded_encoder``
``dfi_outputs``              pin-side DFI register row                                     not measured
``core_regs``,               APB registers, scrub log, both ends of the          2,500     about 2,876
``apb_regs``                 handshakes, 48-bit counters                                   and 1,877
===========================  ==================================================  ========  ===============

The planned size of the whole design is corrected from the requirements'
285,000 cells to the synthesized count, as the table below gives. The lane
count is already at the top of its range (section 2.4), so the design is
neither padded nor cut to reach the estimate. The sign-off limits hold each
level's count below a ceiling of twice the requirements' estimate (126,000
for the partition and 62,000 for the top), which allows for the spread that
synthesis settings alone give.

==================  ===========  ============  ==========================
Level               Estimate     Planned       Synthesized (run)
==================  ===========  ============  ==========================
``ldec_partition``  63,000       40,100        40,092 (ldec_partition_signoff_3)
``chert_ldec``      31,000       36,700        36,660 (chert_ldec_signoff_3)
Whole design        about        about         197,028, all levels
                    285,000      197,000       (chert_ldec_signoff_3)
==================  ===========  ============  ==========================

2.4 Lane count
--------------

The requirements accept 80 to 160 decoder lanes. Two products are built
from the same RTL, one at each end of the range, and the listed figures of
this specification are those of the 160-lane product unless a section says
otherwise. The products are listed below.

=========  ====================  ========================  =====================
Lanes      Top                   Partition                 Lanes per partition
=========  ====================  ========================  =====================
160        ``chert_ldec``        ``ldec_partition``        40
80         ``chert_ldec_l80``    ``ldec_partition_l80``    20
=========  ====================  ========================  =====================

The lane count is chosen once for each product, in a configuration header
(``chert_config.svh`` in ``rtl/config/l160`` or ``rtl/config/l80``) that the
product's design descriptions name as their include folder. The header
defines the lane count and the two module names. The top instantiates the
partition by the name macro, because a hardened block takes no parameter.
The module declarations choose their name by the 80-lane header's flag
``CHERT_L80`` and not by the macro, because the sign-off command finds a
module's definition by its text. With the macro in the declaration, its
bench check failed with "macro ldec_partition has no behavioural model"
(Verilator, Yosys with read_slang, synthesis and the equivalence check
accepted either form). Both products' views can therefore stand in one
library.

Every memory keeps its size at either lane count (section 4). At 80 lanes
partition p still holds elements 40p to 40p+39 of every block column, and
each block column of a layer is issued in two passes of 20 lanes per
partition (section 3.11). The iteration doubles and the restore rate
halves (section 9.3). The 80-lane levels synthesize to 21,947 cells in each
partition and 29,662 at the top, 117,450 in all (run lanes80_1). Logic that differs between the products is selected
by generate branches on the lane count, and at 160 lanes the netlist is
proved equal to the RTL of commit bd48362, except for the LANES register
(Chert-LDEC interface specification, section 4.2) at the top.

3. Datapath and pipeline
========================

3.1 Rotated storage
-------------------

A bank address is a block column. A lane writes its result back into its own
partition at its own position, so a stored column stays rotated by the shift
of its last write-back, stored[c][k] = P[c][(k + rot[c]) mod 160]. The
sequencer keeps rot[c] for all 128 columns and sends the relative shift
d = (s - rot[c]) mod 160 with each read of an edge with shift s. Lane i then
receives stored[c][(i + d) mod 160], and rot[c] becomes s when the
write-back commits, never at issue. A new frame is loaded with rot = 0, and
the unload reads with d = -rot[c] mod 160.

3.2 Cyclic shifter
------------------

The shifter is split so that few long wires cross the spine. The spine
pipeline splits d into q = d div 40 and r = d mod 40. A source slice beside
each partition rotates that partition's 320-bit bank word by r elements
(rot_p[j] = bank_rdata_p[(j + r) mod 40]) in six barrel stages and registers
it. A destination slice p then takes element j from source slice
(p + q) mod 4 when j < 40 - r, else from (p + q + 1) mod 4, and registers the
lane word. The frame load enters the destination slices as a fifth source
that bypasses the rotation. To keep the load bus across the spine at half
width, each destination slice receives its 40 LLRs raw (160 bits of the
640-bit staging word) and widens them to 8 bits itself, turning the channel
value -8 into -7.

The unload has its own path. The sign bits of the four source slices pass
through a 1-bit destination select with the same index rule into
``unl_bits[159:0]``. Load and unload therefore share only the bank ports and
run in the same swap cycles (section 3.9).

3.3 Column address to lane inputs
---------------------------------

The path from a column address in the sequencer's issue register to the
rotated word in the farthest lane's input register is 7 cycles, within the
limit of 10. Every partition sees the same registers, because the spine
pipeline keeps one copy of the shift selects per slice, so the figure is
equal in all four instances. The stages are listed below.

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      sequencer issue register (``ctl_rd_valid``, ``ctl_rd_col``, d)
1      partition ``ctl_`` input register
2      bank read (macro clock to output 218 ps typical)
3      partition ``bank_rdata`` output register
4      source-rotation register beside each partition (r)
5      destination-select register (q), ``lane_wdata`` and ``ctl_p1_*`` on
       the partition port
6      partition ``lane_wdata`` input register
7      lane input register
=====  ======================================================================

The latency is measured in the testbench's ``workload`` run, the sustained
run of four frames. Every phase-1 edge read is counted, from the falling
``clk`` edge at which the sequencer's issue register holds it
(``ctl_rd_valid`` with ``p1_valid``, ``ctl_rd_col`` and d) to the first
edge at which all 40 lane input registers (``posterior_in``) of a partition
hold the rotated word of that read, lane k receiving element (k + d) mod 160
of the bank word that the four partitions return three cycles after the
issue. Reads are matched in order in each partition, and a word counts only
where it follows the previous read's word or replaces a different one. A
read that is not matched within 15 cycles fails the run, as does a worst
figure over 10 cycles or any difference between the instances. The run
prints each instance's worst figure, the worst of all and the spread.

The probes sit inside the sequencer and the partitions, which the sign-off
bench may not observe, so they are bound into the RTL only by the own
latency check (section 10.3), which runs the same bench's ``workload`` run
with them. In the sign-off runs the bench reports that the latency was not
measured. The latency is therefore measured by the own check alone: the
locked limits of the top carry no latency goal from release 1.0.1 on,
because the figure is internal to the design and no bench that the sign-off
command accepts can observe it. The own check stays in CI and in
``make signoff``, with its run on a late slice. The check gave 7 cycles in all four instances over the 8,376
reads of the run, and failed a copy with one register more on the lane word
of ``u_partition_3`` with a spread of 1 (run column_latency_fail_1). It
replaces the earlier harness that measured only the first layer of one
case, because the workload run covers every layer of every frame in all
four instances.

At 80 lanes the probes watch the 20 lanes of each partition, and lane j of
partition p must receive element (40p + j + d_h) mod 160, with d_h the shift
of the pass that the issue carries. The check of the 80-lane product gave 7
cycles in all four instances over the 16,568 reads of its workload run, with
a spread of 0. Its verdict is still a failure, because that run fails the
bench's 160-lane rate and iteration limits (section 10.2).

A phase-1 edge read at port cycle P therefore reaches the partition port at
L = P + 5. A load is issued by the sequencer at cycle 0 on ``load_valid`` and
``load_col``, and the spine pipeline reads the staging at cycle 3. The
staging data arrive at cycle 4 and take the place of the rotated word in the
destination-select register, so the load word and ``ctl_ld_valid`` reach
the partition port together at cycle 5.

3.4 Partition cycle contract
----------------------------

Every partition input is registered at its edge and every output comes from a
register. The cycle rules below count in cycles at the partition port, and
the sequencer keeps them. RTL assertions in the sequencer check the window
and the read-after-write rules.

==========================  ===========================================================
Rule                        Value
==========================  ===========================================================
Read latency (RD_LAT)       ``ctl_rd`` at P gives ``bank_rdata`` at P + 3
Write-back to read (W2)     a read at P returns a phase-2 write issued at Q when
                            P >= Q + 5
Load to read                a read at P returns a load issued at L when P >= L + 1, and
                            a column is never read and loaded in one cycle
Phase-2 window of layer r   L_last(r) + 1 <= Q <= L_last(r+1), where L_last(r) is the
                            port cycle of ``ctl_p1_last`` of layer r
Phase-2 order               32 edges per layer, in the order of its phase-1 edges, two
                            layers never interleaved
Check status (CHK_LAT)      ``lane_check`` holds layer r's status from Q_last(r) + 7
                            until the next layer's status
Flush at F                  no write from a phase-2 edge issued before F commits at or
                            after F + 1, the lanes return to the iteration-0 state, the
                            FIFO is empty, and no ``ctl_p1`` or ``ctl_p2`` is issued in
                            F and F + 1
Loads                       only between a flush and the next frame's first phase-1
                            edge
Next layer                  ``ctl_p1_next_layer`` and ``ctl_p1_next_zero`` are constant
                            over a layer's 32 phase-1 edges
==========================  ===========================================================

``lane_check`` is 0 after the core reset. A flush leaves it unchanged, so it
shows the last layer of the old frame until the first layer of the new frame
has completed.

At 80 lanes every rule above holds for sub-layers in place of layers, and
``ctl_p1_next_layer`` and ``ctl_p2_layer`` carry the sub-layer 2r + h
(section 3.11). A phase-2 edge of pass 0 writes elements 0 to 19 and one of
pass 1 elements 20 to 39, and a load writes all 40 from raw LLRs. The rules
below are added.

==========================  ===========================================================
Rule                        Value
==========================  ===========================================================
Pass order                  a phase-2 edge of pass 0 at Q and the phase-1 edge of pass
                            1 with the same edge index at P meet Q >= P + 1
Pass-1 read of a column     returns the column as it stood before pass 0's write-back,
                            since P + 1 < Q + 5
==========================  ===========================================================

3.5 Lane pipeline
-----------------

Phase 1 of an edge enters the partition's input register at L + 1, forms
T - E_old in the lane input register at L + 2, and updates the running
minimum and pushes T_ij into the FIFO at L + 3. Phase 2 reads the FIFO at
Q + 1, forms the old sign at Q + 2, adds E_new at Q + 4 and writes the bank
at the edge that ends Q + 5.

Each lane holds five message registers, two more than the plan counted
(design review, findings R4 and D1). A message magnitude is clamped at 24
before it is stored, so the four registers that hold finished messages keep
5-bit magnitudes, 47 bits in all (min1, min2, index and 32 signs). The
running accumulator works on raw magnitudes and keeps 7 bits for each
minimum, 51 bits in all. Every register also carries the parity of its 32
signs, so the sign of an edge's message is that parity with the edge's own
sign removed. The registers are listed below.

========  ==========  ==========================================================
Register  Bits        Content
========  ==========  ==========================================================
A         47 + 1      old message of the layer in phase 1
N         47 + 1      old message of the next layer, filled from the message
                      store
B         51 + 1      running accumulator (min1, min2, index, 32 signs)
C         47 + 1      new message of the layer in phase 2
D         47 + 1      old message of the layer in phase 2, for the hard
                      decision before it
========  ==========  ==========================================================

At the edge that ends L_last + 1, D takes A and A takes N. C takes the
accumulator's message, with the offset and the clamp applied, at the edge
that ends L_last + 4. The message registers are clock-gated through the
``clock_gate`` wrapper, whose test enable is ``scan_en``.

3.6 Message store
-----------------

The message store is single-port. It holds one 256-bit word per layer and
beat at address layer x 8 + beat, and beat b carries lanes 5b to 5b+4 at bits
[51m +: 51]. The stored word keeps the 51-bit message format, so the two
upper bits of each magnitude are written 0, and so is bit 255. A beat is
broadcast to all 40 lanes and loaded by the five lanes it carries, so no
wide shift register is needed. A free-running toggle shares the port. The eight read beats of the next layer
start at phase-1 edge 8 of a layer and use even cycles, and the eight write
beats of the new message start at the first phase-2 edge and use odd
cycles. A layer has at least 32 cycles, so 16 beats fit. A flush cancels
any write that is still pending. In iteration 0 the fetch is replaced by a
broadcast of the zero message.

3.7 Write-pending scoreboard
----------------------------

Write-back lags issue by about 41 cycles, more than one 32-edge layer, so a
read can meet a pending write-back from either of the two previous layers
(design review, finding R3). The sequencer keeps one pending bit per column.
A phase-1 read sets it, and the commit of the write-back clears it so that a
read issued afterwards meets P >= Q + 5. A read of a pending column stalls,
and an RTL assertion checks that no bank read issues to a pending column. A
new frame sets every bit, and each column's load clears its own bit. The
shipped schedule has no scoreboard stall (Chert-LDEC code and decoding
algorithm, section 4.4).

3.8 Stop decision and speculative layer 0
-----------------------------------------

The stop decision for iteration k is taken 10 cycles after its last phase-2
edge, 7 cycles of check latency and 3 of reduction in the sequencer. By then
layer 0 of iteration k + 1 has started. Its phase-1 edges issue
speculatively, and its phase 2 (write-backs and message writes) is held
until the decision. On "continue" phase 2 proceeds. On "stop" the sequencer
drops the held edges and flushes the partitions, so the frame unloaded is
exactly the state after iteration k (design review, finding R2). Because
rot[c] advances only at a commit, the dropped reads leave no trace.

3.9 Frame swap
--------------

After a stop the sequencer waits, for a passing frame, until the write
buffer has a free slot. A frame follows directly when run is set and the
staging holds a full frame. The swap then issues the unload read of column k
(passing frames, k < 112) together with the load of column k from the
staging, in column order. The read of a column at P meets its load at
L = P + 5, so the unload always reads the old frame's word. The flush is
issued with the fourth swap item, so that the first load reaches the
partitions two cycles after the flush.

The unload reads are paced at four in every five cycles, because the
unload's gearbox turns 160-bit columns into 128-bit words at that rate. The
fifth cycle carries the load of a parity column (112 to 127), which is never
unloaded, so the 16 parity loads fit into the gaps and a swap with an unload
takes 140 issue cycles. A swap without an unload (the first frame, or after
a failing frame) issues its 128 loads one a cycle. The last load carries
``seq_stg_release``, and the staging stays full for three more cycles so
that the last column read still finds the frame. The new frame's sequence
number (``stg_frame_seq``) comes from ingest with the staged frame. After the
last load every rotation is 0, every pending bit has been cleared by its
load, and the first phase-1 read of the new frame follows.

When no staged frame waits, or run is low, a passing frame is unloaded alone
with the same pacing, and the engine then goes idle. The last frame of a
restore is therefore written without a following frame. A failing frame with
nothing to follow leaves the engine idle at once.

The swap is counted from the old frame's last phase-1 or phase-2 issue to
the new frame's first phase-1 issue, the last layer's write-back tail
included, and is held to 165 cycles. SWAP_LAST is updated only when a new
frame directly follows a decoded one. The sequencer's scratch run with the
real partitions measured 144 cycles, up from 133 before the unload reads were
paced (section 9.3).

3.10 Write path
---------------

The unload checks the header's target and packs the image of a passing
frame into a free write-buffer slot of 128 words of 128 bits. The DDR4
scheduler takes one frame at a time from the buffer's head and writes it with
one ACT, 32 WR bursts of BL8 and one PRE, so at most one bank is open. It
releases the slot only after the slot's last buffer read. The two SEC-DED
encoders sit inside the scheduler and are registered there, so the DFI
output row at the bottom edge holds only the pin-side registers and the hop
to it is a plain register-to-register transfer. ``dfi_reset_n`` and
``dfi_cke`` pass one register more than the commands, and ``dfi_odt`` is
tied low because write termination comes from RTT_WR in MR2. The command
protocol, the scheduler's states and counters, the model checks and the
rules they forced are given in Chert-LDEC DDR4 command protocol and write
scheduler.

3.11 Two-pass schedule at 80 lanes
----------------------------------

At 80 lanes each layer r is processed as two passes h = 0 and 1. Each pass
is a sub-layer of the layer's 32 edges in the same edge order, so an
iteration has 32 sub-layers and sub-layer 2r + h is pass h of layer r.
Physical lane j (0 to 19) of partition p works in pass h on check node
k = 40p + 20h + j. The check-node arithmetic, the lane pipeline and the five
message registers are those of the 160-lane lane (section 3.5), each holding
one check node at a time, and only the lane count of a partition halves.
Every variable of a layer belongs to exactly one of its check nodes, so the
two passes give bit for bit the result of one 160-lane layer.

The read of pass h uses the relative shift d_h = (d + 20h) mod 160, so lane
(p, j) receives stored[c][(40p + j + d_h) mod 160], the 160-lane rule for
lanes j < 20. The sequencer adds the 20 to the table's shift in its lookup
stage, and the shifter is that of section 3.2. The source slices rotate by
r_h = d_h mod 40 and each destination slice keeps elements 0 to 19 of its
selection (q_h = d_h div 40), so ``lane_wdata`` has 160 bits. The bank is
read once for each pass.

The write-back of pass h writes elements 20h to 20h+19 of each partition's
bank word, which are stored positions 40p + 20h + j, through the macros'
write mask. After both passes every position holds the shift of the layer,
so section 3.1 holds from one completed layer to the next. The phase-1 and
phase-2 streams of the edge table each read a layer's 16 words twice.

A load writes a whole column in one cycle, as at 160 lanes. The destination
slice passes its 40 raw 4-bit LLRs (the 160 bits of ``lane_wdata``) and the
partition widens them to 8 bits in front of the bank, with -8 read as -7.
Two masked loads of 20 LLRs would also keep every memory's size, but they
would add 128 load cycles to every swap and lengthen the frame by about 3%.

The message store keeps its organization. Pass h of layer r uses beats 4h
to 4h+3 at address r x 8 + beat, which carry check nodes 20h to 20h+19 of
the partition, so a pass fetches and stores four beats. The layer fields of
the partition port carry the sub-layer 2r + h, and the store addresses a
pass's beat b as sub-layer x 4 + b, which is the same word. The FIFO keeps
its five macros and holds at most two sub-layers. Pass h writes elements
20h to 20h+19 of a FIFO word through the macros' write mask, as the
write-back does in the bank, and a pop reads the half of the pass that
pushed it, so FIFO element k holds check node 40p + k at either lane
count.

The second pass of a column must read it before the first pass writes it
back, because the first pass overwrites elements that the second pass
reads (design review, finding S4). The rules below keep that order, and an
RTL assertion in the sequencer checks that no first-pass write-back of a
column issues before the second pass has read the column.

==========================  ====================================================
Rule                        Effect
==========================  ====================================================
Pending bit                 set by the first-pass read and cleared only by the
                            commit of the second pass's write-back
Second-pass read            never waits for a column, since its own first pass
                            holds the bit and nothing else writes the column
Rotation                    rot[c] changes only at the second pass's commit
Pass order                  the first pass's phase 2 of edge e issues only after
                            the second pass's read of edge e has issued, however
                            either stream stalls
==========================  ====================================================

Without stalls the first pass's phase 2 of edge e issues 5 cycles after the
second pass reads edge e, so the order rule costs nothing. Phase 2 of a
sub-layer opens at L_last + 1, and the window of section 3.4 applies to
sub-layers as to layers.

A first-pass read still stalls on a column whose second-pass write-back
from the layer before is outstanding. Pass 1 of layer r stands to pass 0
of layer r + 1 as one layer to the next at 160 lanes, so a column stalls at
the same edge distances (section 3.7). The shipped schedule therefore has
no stall at 80 lanes either, and the
measured iteration equals the derived one below. A second-pass read waits
only for the window at its last edge, and the order rule binds only when a
second-pass read is held longer than that.

The stop rule samples ``lane_check`` after each sub-layer and passes an
iteration when all 32 samples pass. The speculative sub-layer of section 3.8
is pass 0 of layer 0. Its phase 2 waits for the decision, so a stop can end
the schedule in the middle of layer 0, after pass 0's reads and part of
pass 1's. No write-back of the new iteration has committed then, so the
flush leaves exactly the state after the last full iteration.

An iteration issues 1,024 phase-1 and 1,024 phase-2 edges. A later iteration
takes the 1,024 phase-2 edges from the decision on and 9 cycles to its own
decision, 1,033 cycles, and the first one 1,070 cycles, so a frame of four
iterations averages 1,042.25 cycles. The unload keeps its full-width path,
one read per column, and with one load per column the swap is the 140 issue
cycles of section 3.9, 144 cycles in all. The column address to lane input
latency is the 7 cycles of section 3.3 in every instance. The figures are
compared with the target in section 9.3.

4. Memories
===========

All 71 macros are the kit's fake RAMs, each behind a wrapper that is the only
place where a macro name appears. They are listed below.

======================  =========  =====  ======================  ============
Use                     Level      Count  Macro (wrapper)         Size (um)
======================  =========  =====  ======================  ============
posterior LLRs          partition  5 x 4  fakeregfile_128x64      8.36 x 33.6
                                          (``sram_2p_128x64``)
variable-to-check FIFO  partition  5 x 4  fakeregfile_128x64      8.36 x 33.6
                                          (``sram_2p_128x64``)
compressed messages     partition  4 x 4  fakeram7_128x64         16.72 x 21.6
                                          (``sram_1p_128x64``)
frame staging           top        10     fakeram7_128x64         16.72 x 21.6
                                          (``sram_1p_128x64``)
write buffer            top        4      fakeram7_128x64         16.72 x 21.6
                                          (``sram_1p_128x64``)
edge table              top        1      fakeram7_256x32         8.36 x 42.0
                                          (``sram_1p_256x32``)
======================  =========  =====  ======================  ============

Posterior and FIFO macro k of a partition holds lanes 8k to 8k+7, element j
at bits [8j +: 8] of the 320-bit word. Staging beat w goes to RAM w mod 10 at
address w / 10, so one read of all ten RAMs returns one 640-bit block column.
A write-buffer slot is two RAMs side by side, 128 words of 128 bits. The edge
table holds two 16-bit edges per word.

A two-port macro returns undefined data when one address is read and written
at the same edge. The FIFO never pops the entry it is pushing, and the
scoreboard keeps every posterior read at least 5 cycles behind the write-back
of its column.

The macros have a typical Liberty view only. Every timing figure through
them carries a 10% derate and is an estimate, and so is every power and
IR-drop figure that rests on their stated power (2.5 mW per 128x64 and 4 mW
per 256x32).

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The clocks are listed below. SDC clock names equal their port names.

========  ======  ==================  ========================================
Clock     Port    Period              Domain
========  ======  ==================  ========================================
``clk``   clk     0.833 ns (1.2 GHz)  decoder, spine, ingest, DFI
``pclk``  pclk    10 ns (100 MHz)     APB registers and scrub log
shift     both    10 ns               scan shift mode
========  ======  ==================  ========================================

The modes are ``func`` and ``shift``, each with its own constraint file. In
``shift`` ``scan_en`` is high and ``scan_mode`` holds the synchronized
resets of both domains inactive. It also holds the DFI outputs at fixed
values (``dfi_cs_n``, ``dfi_act_n`` and ``dfi_reset_n`` high, the rest
low), so that shifting sends no command to the DRAM and the pins carry no
timing path in that mode. Every flop is on a scan chain except the
synchronizer stages, chains never mix clocks, and no chain ends on a
synchronizer's first stage.
Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable.

5.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
passes both of its edges through a two-flop synchronizer with no
asynchronous clear, so assertion and release are both timed single-cycle
events at every flop (design review, finding S2). Every core flop has a
synchronous reset and maps to a scan flop.

The DRAM control state (DRAM_CTRL, WRLAT and the TIMING registers, the rank
flags and the handshake acknowledge) is reset only by power-on, which is
both resets asserted together. The OR of the two active-low pins, low only
while both are, is synchronized on ``pclk``, and power-on is decided there
once the overlap has been seen at three successive ``pclk`` edges (design
review, finding S1). That one decision is registered and passed to ``clk``
through a synchronizer, so both domains always agree and a short overlap is
a reset of each domain alone. The decision is held until the ``clk``
domain's registered answer has come back through a synchronizer on
``pclk``, and the APB side stays in reset until that answer has gone again.
The rank flags and the frame-written toggle are cleared and synchronized by
then, so the first access after a power-on reads them cleared and their
clearing raises no frame-written flag. Either reset
clears every clock-crossing handshake at both ends.

The core reset reaches the ``pclk`` domain as a copy that stays low until
its ``pclk`` image has come back through a synchronizer, so a core reset of
three ``clk`` cycles, shorter than a ``pclk`` cycle, still shows in
STATUS[0] and sets restore_aborted. An APB access that the master holds
through the APB reset is marked when the reset takes effect and refused
after it. The core takes DEC_CFG and ROW_COUNT from its own copy, which
stops following the APB registers two ``clk`` cycles after ``presetn``
falls, before the APB reset can change them.

The effect of each reset is listed below.

========================  ===============================  ===============================  ===============================
Item                      ``rst_n`` alone                  ``presetn`` alone                Both (power-on)
========================  ===============================  ===============================  ===============================
Decoder, staging,         cleared, frames in flight lost   run on, the frame in flight      cleared
write buffer                                               finishes and CTRL.run = 0
                                                           then stops the engine
``ingest_ready``          low                              unchanged                        low
DFI commands              ``dfi_cs_n`` = 11 during the     go on, refresh included          ``dfi_cs_n`` = 11
                          reset, recovery sequence after
``dfi_reset_n``,          unchanged                        unchanged                        DRAM_CTRL = 0, so
``dfi_cke``                                                                                 ``dfi_reset_n`` = 0, CKE low
Rank-ready flags          kept                             kept                             cleared
DRAM_CTRL, WRLAT,         kept                             kept                             defaults
TIMING0 to TIMING4
CTRL, DEC_CFG,            kept                             defaults                         defaults
ROW_COUNT, ETAB_ADDR,
IRQ_ENABLE, IRQ_STATUS
Counters, SWAP_LAST       cleared                          kept                             cleared
Scrub log                 kept (events not yet moved to    cleared                          cleared
                          it are lost)
STATUS.restore_aborted    set                              cleared                          cleared
Edge-table RAM            not cleared                      not cleared                      not cleared
APB access in flight      ends with ``apb_pslverr``        ends with ``apb_pslverr``        ends with ``apb_pslverr``
Core registers            ``apb_pslverr``, no effect       ``apb_pready`` low               ``apb_pready`` low
First APB access after    completes normally               completes normally, from the     held with wait states until the
the reset                                                  second ``pclk`` edge after       core has taken the power-on,
                                                           ``presetn`` rises                then completes normally
========================  ===============================  ===============================  ===============================

In every column, a core-domain register access that starts while ``rst_n``
is asserted or within four ``pclk`` cycles after it rises may end with
``apb_pslverr`` and no effect (Chert-LDEC interface specification, section
4.1).

An APB access in flight when either reset asserts ends as stated in
Chert-LDEC interface specification, section 4.1, which also gives the two
cases in which a core-register write that had already reached the core takes
effect.

After ``rst_n`` ends, the scheduler no longer knows the banks' state. Every
timing counter restarts at its largest value, so the scheduler waits 4,095
cycles (3.4 us) and thereby outlasts any command issued before the reset.
It then precharges all banks and refreshes each rank, but only on ranks
that are initialised (design review, finding R5, and Chert-LDEC DDR4 command
protocol and write scheduler, section 6). The DRAM is not refreshed while
``rst_n`` is held.

6. Ports
========

The top's ports are grouped by interface below. Every port, register and
protocol is specified in Chert-LDEC interface specification.

=========  =====  =======  ==========================================
Group      Pins   Clock    Edge
=========  =====  =======  ==========================================
Ingest     67     clk      top, in four 16-bit channel groups
DFI        176    clk      bottom, in PHY byte-lane order
APB        82     pclk     top, beside the spine
Test       44     shift    top
Clock      4               ``clk`` and ``rst_n`` bottom centre,
                           ``pclk`` and ``presetn`` top
=========  =====  =======  ==========================================

7. Floorplan
============

7.1 Die
-------

The die is a central spine between two columns of partitions,
312.228 x 383.40 um (119,708 um2). The right-hand copies are placed R0 and
the left-hand copies MY, so every partition's pins lie on its own west edge
and face the spine in one vertical order on both sides. The instances are
placed as listed below, with the lower left corner of each outline in um
(top DEF of run chert_ldec_route_3).

==================  ===========  ==================  ===============
Instance            Orientation  Origin (um)         Lanes
==================  ===========  ==================  ===============
``u_partition_0``   MY           (0, 194.40)         0 to 39
``u_partition_1``   R0           (196.128, 194.40)   40 to 79
``u_partition_2``   MY           (0, 10.80)          80 to 119
``u_partition_3``   R0           (196.128, 10.80)    120 to 159
==================  ===========  ==================  ===============

The width is two partitions and a spine of 80.028 um (1,482 sites),
2 x 116.10 + 80.028 = 312.228 um. The height is two partitions, a register
row of 10.8 um (40 rows) at each edge and a gap of 5.4 um between the upper
and lower pairs, 2 x 178.20 + 2 x 10.8 + 5.4 = 383.40 um. The floorplan
script reads the partition's size from its abstract, so the die follows the
partition outline.

The gap between the pairs is one M6 strap period. Abutted, the upper
pair's supply rails and edge shapes shorted those of the lower pair, and a
gap of four rows moved the upper pair off the strap period, where the
spine's M6 straps ran into the partitions' reserved M6 bands and their vias
clashed with the partitions' own (run chert_ldec_route_1).

Both outlines are frozen with the RTL. The sign-off limits hold them as
goals, ``die_area_um2`` at most 119,710 at the top and 20,690 in the
partition.

7.2 Spine
---------

From the top edge down, the spine holds the ingest input registers (in a row
along the top edge beside their pins), the staging RAMs in the centre
column flanked by the upper partitions' shifter slices, the sequencer with
the edge table at mid-height, then the write buffer, unload, SEC-DED encoders
and DDR4 scheduler flanked by the lower partitions' shifter slices. The DFI
output registers stand in a row along the bottom edge beside their pins.

Each partition's source rotator and destination select are held in a strip
of the spine 14.58 um wide beside that partition's pins, about 4,400 cells
at 45%. The RAMs stand in two columns back to back on the spine's centre
line, the west column R0 and the east column MY, so that every RAM's pins
face the logic beside it. The macros as built are listed below (top DEF of
run chert_ldec_route_3).

=====================  ========================  ============================
Macros                 Lower left x (um)         Rows (y of lower edge, um)
=====================  ========================  ============================
Staging, 10 RAMs       139.266 (R0),             219.792, 243.312, 267.072,
                       156.276 (MY)              290.544, 314.304
Edge table             147.744 (R0)              173.376, centred on
                                                 mid-height
Write buffer, 4 RAMs   139.266 (R0),             27.024, 50.496
                       156.276 (MY)
=====================  ========================  ============================

The write buffer stands 16.2 um above the DFI row, which leaves room for
the scheduler and its encoders between them. Back-to-back RAMs are 0.29 um
apart, because their M4 obstructions reach the outline. Stacked RAM rows
are 1.9 to 2.2 um apart, and the staging stands 4.4 um above the edge
table. The widest plain channel of the top, with no cells in it, is the
5.4 um gap between the partition pairs, within the limit of 10 um. The
wider spaces between the RAM columns and the partitions hold the shifter
slices and the sequencer.

At mid-height 1,280 source bits cross between the upper and lower halves,
640 each way. The 80 um spine has 1,250 vertical M7 tracks and 1,666
vertical M5 tracks, so the crossing needs less than half of two layers.

7.3 Partition
-------------

The partition outline is 116.10 x 178.20 um (2,150 sites by 660 rows,
20,689 um2), long edge vertical, with an aspect ratio of 1.535. Its
utilization after routing is 61.3% (run ldec_partition_signoff_3).

The outline was set in two steps. The first estimate came from the plan.
The 14 macros take 10 x 8.36 x 33.6 + 4 x 16.72 x 21.6 = 4,254 um2, and
area grows 8 to 24% from the scan netlist to routing (design review,
finding R11), so the first outline of 123.12 x 184.14 um (22,671 um2) was
sized to hold 62% with room for that growth. The outline was then refitted
from the area that the first clean route on it used. The table below gives
that route's area at each stage (run ldec_partition_final_1).

===============================  ===========  ===========
Stage                            Area (um2)   Share
===============================  ===========  ===========
placed and repaired              12,346       54.5%
after the tree and hold repair   12,729       56.1%
after repair on global routes    12,857       56.7%
===============================  ===========  ===========

For the routed block to stand at 62%, the core must be
12,857 / 0.62 = 20,737 um2. The five lane groups stack their 33.6 um
posterior and FIFO macros with a 1 um halo on each side, so the long edge
must be at least 175 um. It is made a whole number of 5.4 um strap periods,
so that the reserved M6 bands are a third of the tracks, and 33 periods give
178.20 um. The width is then 20,737 / 178.20 = 116.4 um, taken down to
2,150 sites (116.10 um) so that the block lands just above 62%.

The routed utilization on this outline is listed below. It fell as hold
repair changed, and stayed within the 62 +- 1% that the floorplan check
allows, so the outline was kept.

===========================  ===========
Run                          Utilization
===========================  ===========
ldec_partition_final_1       62.3%
ldec_partition_final_2       62.1%
ldec_partition_final_3       61.4%
ldec_partition_signoff_3     61.3%
===========================  ===========

The lanes are bit slices stacked from south to north in lane order beside
the west pins, in five groups of eight with a group pitch of 35.64 um. Each
group's posterior macro (R0, pins west to the port registers and lanes) and
FIFO macro (MY, pins east to the phase-2 logic) stand back to back, the
posterior at x = 59.994 um and the FIFO at x = 68.422 um. The 68 nm between
them puts the FIFO's pin centres 6 nm outward of an M5 track, as the
posterior's are. An abutted FIFO, with its pins 14 nm inward of a track,
left about 200 router violations at its pin edge (run
ldec_partition_route_1). The pairs stand 2.0 to 2.1 um apart. The four
message RAMs stand on the east edge at x = 99.36 um, one in each quarter of
the height, with the lane logic between them.

7.4 Partition pins
------------------

All 742 partition pins lie on the west edge on M4. From south to north,
lanes 0 to 19 come first, then a 12 um control band with ``clk`` at its
centre, then lanes 20 to 39. Each lane has a slot of
(178.20 - 12) / 40 = 4.155 um that holds ``lane_wdata[8i+b]`` and
``bank_rdata[8i+b]`` alternately for b = 0 to 7 and then ``lane_check[i]``,
17 pins. The 680 datapath pins are 40 x 17. The 62 control pins fill the
band in dictionary order, split in two around ``clk``. A copy placed MY
keeps the same south-to-north order, so one pin order serves both sides.

7.5 Floorplan at 80 lanes
-------------------------

The 80-lane product keeps the arrangement of section 7.1, a spine between
two columns of partitions with the left copies placed MY, and its own
partition is planned anew. Its RTL holds the same 14 macros beside half
the lanes, and every FIFO macro is written and read, since pass h keeps
its words in FIFO elements 20h to 20h+19 (section 3.11). The macros
(4,254 um2) take 48% of the partition's routed area against a third at
160 lanes, so five register-file pairs no longer fit one column along the
long edge.

The outlines are listed below (DEFs of runs ldec_partition_l80_route_4
and chert_ldec_l80_route_4).

======================  ==================  ===========  ===========  =========================
Level                   Size (um)           Area (um2)   Aspect       Routed utilization
======================  ==================  ===========  ===========  =========================
``ldec_partition_l80``  99.468 x 145.80     14,502       1.466        61.3%
``chert_ldec_l80``      278.964 x 318.60    88,878       1.142        79% (partitions in)
======================  ==================  ===========  ===========  =========================

7.5.1 Partition outline
^^^^^^^^^^^^^^^^^^^^^^^

The partition is 1,842 sites by 540 rows, long edge vertical and facing
the spine. The height comes from the west macro column, which stacks four
register files of 33.6 um with a 1 um halo on each side and so needs at
least 4 x 33.6 + 3 x 2 + 2 = 142.4 um. It is a whole number of 5.4 um
strap periods, so that the reserved M6 bands are a third of the tracks,
and 27 periods give 145.80 um. Twenty-six periods (140.4 um) are too short.

The width was set from the area that a clean route used. The first
outline, 96.606 um wide, came from synthesis. The 160-lane partition grew
by a factor of 1.25 from synthesis to sign-off (6,662 to 8,335 um2 of
cells), which predicted 8,721 um2 with 14 macros, and the block placed at
8,635 um2 on it (run ldec_partition_l80_place_1). The outline was then
widened to 99.468 um, and a clean route on it came to 8,858 um2 (run
ldec_partition_l80_route_2). The pass select of the FIFO adds 154
cells, three of them registers, and the build of run
ldec_partition_l80_route_4 stands at 8,891 um2, 61.3%. An outline for
exactly 62% would be 98.35 um wide, which cannot hold the fifth pair at
its column position (section 7.5.2) within the outline, so the width of
99.468 um is kept. The area of the final build at each stage is listed
below (run ldec_partition_l80_route_4).

===============================  ===========  ===========
Stage                            Area (um2)   Share
===============================  ===========  ===========
placed and repaired              8,659         59.7%
after the tree and hold repair   8,822         60.8%
after repair on global routes    8,891         61.3%
routed, filled                   8,891         61.3%
===============================  ===========  ===========

7.5.2 Partition macros
^^^^^^^^^^^^^^^^^^^^^^

The macros stand in two columns east of the lanes, as listed below (DEF
of run ldec_partition_l80_route_4). The west column holds four posterior
and FIFO pairs back to back in slots of 145.80 / 4 = 36.45 um, the
posteriors R0 with their pins west to the lanes and port registers, the
FIFOs MY with their pins east. Posterior k holds elements 8k to 8k+7,
whose ``bank_rdata`` pins lie in lane slots 4k to 4k+3, so pairs 0 to 3
rise from south to north, and FIFO k holds elements 8k to 8k+7 beside
posterior k.

The message RAMs stand against the east edge, R0 with their pins west into
the channel, and pair 4 stands level with the top slot above them, on the
last column position that keeps it inside the outline.

=========================  ================  ===========  ===========================================
Macros                     Lower left x      Orientation  Rows (y of lower edge, um)
                           (um)
=========================  ================  ===========  ===========================================
Posteriors 0 to 3          49.194            R0           1.392, 37.824, 74.256, 110.736
FIFOs 0 to 3               57.622            MY           1.392, 37.824, 74.256, 110.736
Posterior 4                81.594            R0           110.736
FIFO 4                     90.022            MY           110.736
Message RAMs 0 to 3        82.728            R0           2.736, 30.000, 57.264, 84.240
=========================  ================  ===========  ===========================================

The channel between the west column and the RAMs is 16.7 um wide and
holds the FIFO, pass select and message store logic, so it is not a plain
channel. The stacked macros stand 2.8 to 5.7 um apart.

Every register-file column stands where the 160-lane column stands with
respect to the partition's M5 straps and tracks. Both repeat every 10.8 um
(four strap periods of 2.7 um and 225 track pitches of 0.048 um), and each
column's edge lies 5.994 um past a multiple of 10.8 um, as the 160-lane
posteriors at 59.994 um do. With the west column at 54.906 um the router
left 406 violations along the register files' pin edges, and at 49.194 um
it left none (runs ldec_partition_l80_route_1 and
ldec_partition_l80_route_2).

7.5.3 Partition pins
^^^^^^^^^^^^^^^^^^^^

All 564 partition pins lie on the west edge on M4, lanes 0 to 9 below a
12 um control band and lanes 10 to 19 above it, with ``clk`` at the centre
of the band. Slot j carries elements 2j and 2j+1 and lane j, in a slot of
(145.80 - 12) / 20 = 6.69 um. For each element it holds the two
``bank_rdata`` bits of each of four pairs followed by one bit of the
element's 4-bit LLR on ``lane_wdata``, then ``lane_check[j]``, 25 pins in
all. In phase 1 the same eight ``lane_wdata`` bits carry lane j's
posterior. The 500 datapath pins are 20 x 25, and the 64 control pins
fill the band in dictionary order around ``clk``. A copy placed MY keeps
the same south-to-north order, so one pin order serves both sides.

The M6 reservation of section 8.1 applies unchanged: 27 bands of 1.8 um,
756 of the partition's 2,278 M6 tracks, and the abstract shows 36.9% of
the M6 tracks free (run ldec_partition_l80_route_3).

7.5.4 Die and spine
^^^^^^^^^^^^^^^^^^^

The die is 2 x 99.468 + 80.028 = 278.964 um wide and
2 x 145.80 + 2 x 10.8 + 5.4 = 318.60 um high. The instances are placed as
listed below, with the lower left corner of each outline (top DEF of run
chert_ldec_l80_route_4).

=======================  ===========  ===================
Instance                 Orientation  Origin (um)
=======================  ===========  ===================
``u_partition_0``        MY           (0, 162.00)
``u_partition_1``        R0           (179.496, 162.00)
``u_partition_2``        MY           (0, 10.80)
``u_partition_3``        R0           (179.496, 10.80)
=======================  ===========  ===================

The spine keeps its 160-lane width of 80.028 um. Its RAM column keeps
its length and its logic outside the shifter is almost unchanged (29,662
cells against 36,735 at the top, most of the difference in the shifter),
while the die is 18% lower. A shifter slice keeps 20 elements of its
selection and has 368 registers against 688 at 160 lanes, so its strip
beside each partition's pins is 10.26 um wide (190 sites) instead of
14.58 um, and the band between the slices and the RAM column widens by the
same amount. The ingest registers keep the row along the top edge and the
DFI registers the row along the bottom edge, each under its own pins.

The RAMs stand in the spine's centre column as at 160 lanes, placed for
the lower die as listed below.

=====================  ========================  ==========================================
Macros                 Lower left x (um)         Rows (y of lower edge, um)
=====================  ========================  ==========================================
Staging, 10 RAMs       122.634 (R0),             187.392, 210.912, 234.672, 258.144,
                       139.644 (MY)              281.904
Edge table             131.112 (R0)              140.976, centred on mid-height
Write buffer, 4 RAMs   122.634 (R0),             27.024, 50.496
                       139.644 (MY)
=====================  ========================  ==========================================

The top staging row ends 4.3 um below the ingest row. The widest plain
channel is the 5.4 um gap between the partition pairs, as at 160 lanes.
The bump model of section 8.2 covers the die with 42 VDD and 42 VSS bumps,
378 feed points on each rail.

8. Layers, power grid and clock tree
====================================

8.1 Layers
----------

Partitions route signals on M2 to M6 and place their pins on M4. One third
of their M6 tracks is left free for the top's DFI and ingest buses and
shifter wiring that cross them. M6 runs horizontally at a 0.064 um pitch, so
a partition has 2,784 M6 tracks. In every 5.4 um strap period a 1.8 um band
(28 tracks) between the supply straps is blocked, starting at 2.7 um from
the south edge, 33 bands and 924 tracks in all. The partition abstract
shows these tracks as free, and 36.7% of its M6 tracks were free in the
first abstract at this outline (run ldec_partition_final_1).

The top routes signals on M2 to M7, places its pins on M5 and uses M8 and
M9 for power only.

8.2 Power grid
--------------

The partition grid has M1 and M2 rails, M5 straps of 0.12 um at a 2.7 um
pitch and M6 straps of 0.288 um at a 5.4 um pitch, with its supply pins on
M6. Over each RAM the M5 straps stand every 1.8 um, 1.5 um clear of both
edges so that the pins stay open, and join the RAM's M4 supply rails below
and the M6 straps above (run ldec_partition_grid_1).

The top grid is listed below. Each strap pitch is that of one rail, and
the other rail's straps stand half a pitch away.

==========  ===============  ===========  ===========================================
Layer       Width (um)       Pitch (um)   Extent
==========  ===============  ===========  ===========================================
M1, M2      0.018            row          rails over the spine and the edge rows
M5          0.12             5.4          spine and edge rows
M5          0.12             1.8          over each spine RAM, 1.5 um clear of its
                                          edges
M6          0.288            5.4          spine and edge rows
M7          0.544            10.8         whole die, down to the partitions' M6 pins
M8, M9      1.4              5.0          whole die, supply only
==========  ===============  ===========  ===========================================

The feed points are modelled as bumps at a 45 um pitch on each rail, 56 VDD
and 56 VSS bumps with the two rails half a pitch apart. Each bump is a
16 um pad centred on a crossing of its rail's M8 and M9 straps, and is fed
at the nine crossings of those straps under the pad, 504 points on each
rail. The 5 um strap pitch is a ninth of the bump pitch, so every bump
lands on a crossing of its own rail.

The partition's abstract gives each M6 supply strap as abutting segments
of 2.7 um, one for each of its M5 straps. The top's drop analysis draws a
block's current at the centre of each pin shape, so a strap given whole
would take the partition's current at its mid-point alone. The partition's
own analysis feeds its pins over their whole length, and the segments keep
the two levels' analyses in agreement.

The static IR-drop limit of 3% per rail (21 mV at 0.7 V) is shared between
the levels, because their drops add. The partition has 0.8% (5.6 mV) and the
top 2.2% (15.4 mV). The split was derived from the plan's estimates as
follows.

* The 14 macros of a partition draw 14 x 2.5 = 35 mW over 0.0227 mm2, about
  1.6 W/mm2, and with the logic about 2.3 W/mm2, 52 mW and 75 mA at 0.7 V
  per partition (estimates).
* The whole die, near 0.127 mm2 at the same density, draws about 0.29 W
  (estimate). The top carries all of it from the bumps to the partition
  pins.
* On this kit 1.6 W/mm2 with bumps 50 um apart dropped 1.3 to 2.7% at the
  top, and a top share of 2.0% failed in every point-fed case (design
  review, finding R10).
* The partition's M5 straps every 2.7 um keep every rail run within
  1.35 um of a strap, also in the rows that end at a RAM column. At 5.4 um
  those rows and the RAMs themselves dropped 1.0 to 1.2% (run
  ldec_partition_grid_1).

The power and drop measured at sign-off are listed below against the plan.
Power is taken at TT on the testbench's ``workload`` run. The RAMs' power
is what their views state, so these figures are estimates as well.

==============================  ==============  ====================  ==========================
Figure                          Plan            Sign-off              Run
==============================  ==============  ====================  ==========================
Partition power                 52 mW           134.05 mW             ldec_partition_signoff_3
Die power                       0.29 W          650.6 mW              chert_ldec_signoff_3
Partitions and RAMs of the die                  625.6 mW              chert_ldec_signoff_3
Static drop, partition          0.8%            0.44% (3.08 mV)       ldec_partition_signoff_3
Static drop, top, VDD           2.2%            1.22% (8.53 mV)       chert_ldec_signoff_3
Static drop, top, VSS           2.2%            1.31% (9.15 mV)       chert_ldec_signoff_3
Static drop, both levels        3%              1.75%                 chert_ldec_signoff_3
==============================  ==============  ====================  ==========================

The die draws about 5.4 W/mm2, more than twice the plan's density. With
its M8 and M9 straps repeated only at the bump pitch the top dropped 7.18%
on VDD and 20.33% on VSS (run chert_ldec_signoff_2). The grid above, with
the straps every 5 um, the pad model and the segmented partition pins, was
built in run chert_ldec_route_3. Its worst points are the staging RAMs of
the spine on both rails (run chert_ldec_signoff_3).

8.3 Clock tree
--------------

The ``clk`` tree enters at the bottom centre, runs up the spine and taps each
partition's clock pin at mid-height of its west edge. The tree is built of
LVT buffers, and its builder reads each partition's insertion delay from the
partition's timing view and delays the spine's registers to match it. At
sign-off the mean clock arrival at the top's ``clk`` registers is 464 ps at
SS, and the partition's own tree adds 253 ps inside each instance (runs
chert_ldec_signoff_3 and ldec_partition_signoff_3).

The DFI budget counts from the clock pin, because the PHY at the die edge is
clocked there, so the DFI output row has its own early branch from the clock
pin along the bottom edge. Its registers are listed as clocked apart for pin
timing. The branch is a root buffer beside the clock pin with two levels of
SLVT buffers below it, in clusters of up to 36 registers, wide enough for a
byte lane and its neighbour. The common RVT buffers and clusters reached
the row at 240 ps (run chert_ldec_cts_1).

The branch is derived from the 455 ps DFI budget, which leaves
833 - 455 = 378 ps for the launch. With 50 ps clock to output and 15 ps of
wire, an early branch of 120 ps needs 1.05 x (120 + 50 + 15) + 25 = 219 ps,
while a balanced register at 360 ps needs 471 ps and fails (design review,
finding R9). The SEC-DED output is registered in the spine, and the hop from
that register to the DFI row is a plain register-to-register transfer,
because it sees up to 300 ps of clock skew against it.

Four parts of the tree depart from a balanced build, for the reasons below.

* Each RAM is taken off the tree and hung on a buffer of its own, two levels
  above the nearest leaf of its own clock, so that it is clocked about one
  buffer ahead of its registers and hold into it closes with few buffers.
* The last stages of the core and power-on reset synchronizers take their
  clock two levels up their branch, about 140 ps sooner at SS, because
  the DFI row captures their paths about 500 ps before the main tree
  launches them, and those paths missed setup (run chert_ldec_cts_1).
* The ingest pin registers, the farthest sinks from the clock pin, take
  their leaf buffers' input one level higher, because they came up to
  45.5 ps after the mean arrival at SS against the port skew limit of
  41.65 ps (run chert_ldec_route_3).
* The ``pclk`` registers have a tree of their own.

The arrivals at the clock-tree stage of the final build are listed below,
late at SS and early at FF with the derates, from placement estimates (run
chert_ldec_route_3). The clock pin itself is reached about 26 ps after the
edge (run chert_ldec_cts_1).

==================  =======  ==============  ==============
Sinks               Pins     Late (ps)       Early (ps)
==================  =======  ==============  ==============
DFI row             180      133 to 147      69 to 81
spine registers     7,180    442 to 575      244 to 303
RAMs                15       456 to 531      248 to 283
partition pins      4        213 to 236      120 to 134
``pclk`` registers  486      254 to 263      139 to 147
==================  =======  ==============  ==============

The DFI row is therefore reached about 107 to 121 ps after the pin. At sign-off
the worst DFI output met its budget by 74.1 ps (``dfi_wrdata_en``), the
ingest and other port registers stood within 33.8 ps of the mean arrival
against the limit of 41.65 ps, and the worst clock slew was 37.5 ps at TT
against 60 ps (run chert_ldec_signoff_3).

9. Budgets
==========

9.1 Timing
----------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
25 ps setup and 8 ps hold uncertainty and extracted parasitics, per level and
flat across the hierarchy. The macros carry a 10% derate (section 4). Every
path must fit 0.833 ns in about 20 to 25 cell levels per stage. SLVT cells
are at most 28% of cells, and LVT is free. The slack and SLVT share as
signed off in release 1.3 are listed below (run release_1_3).

==========================  ===============  ===============  ===============
Level                       Setup, SS        Hold, worst      SLVT share
==========================  ===============  ===============  ===============
``ldec_partition``          +5.2 ps          +8.0 ps (FF)     3.3%
``chert_ldec``              +28.3 ps         +9.8 ps (FF)     14.2%
both levels, flat           +15.7 ps         +9.8 ps (FF)
``ldec_partition_l80``      +20.0 ps         +3.7 ps (FF)     4.0%
``chert_ldec_l80``          +14.7 ps         +10.6 ps (FF)    4.3%
both levels, flat, 80       +5.1 ps          +10.4 ps (FF)
==========================  ===============  ===============  ===============

The slack of each level comes from its sign-off run, the flat slack from
the flat timing step of ``make signoff`` in the functional mode, and the
SLVT share from the own check. Figures through the RAMs rest on their
typical-only views and are estimates.

9.2 Port budgets
----------------

The port budgets are listed below. A budget is the delay outside the block,
counted from the reference in the last column.

==============================  =====  ==================  ============================
Ports                           Mode   Budget              Counted from
==============================  =====  ==================  ============================
``ingest_*``                    func   375 ps              mean register clock arrival
``dfi_*``                       func   455 ps              the ``clk`` pin
``apb_*``                       func   4 ns                mean register clock arrival
``scan_in[19:0]``               func   100 ps              mean register clock arrival
``scan_out[19:0]``              func   150 ps              mean register clock arrival
``scan_in[20]``,                func   4 ns                mean register clock arrival
``scan_out[20]``
every top port                  shift  4 ns                mean register clock arrival
partition datapath, control,    func   580 ps spine,       mean register clock arrival
``rst_n`` and scan                     253 ps partition
==============================  =====  ==================  ============================

Every partition datapath and control port is registered at the edge, so the
spine, which carries the long wires to the farthest partition, keeps 580 ps
of the cycle and the partition 253 ps. The 80-lane partition keeps the same
budgets on its narrower ports (Chert-LDEC interface specification, section
3). The scan ports are idle in the
functional mode, but each chain's first and last flop still time them
against its clock. The ``clk`` chains run about 300 um from the partitions'
control pins to the top edge within the 580 ps that the partition leaves to
the spine, so a top ``scan_in`` port gets 100 ps and a ``scan_out`` port
150 ps. The ``pclk`` chain (bit 20) keeps 4 ns. Both resets are bounded by one
``clk`` period to their synchronizers, and every crossing between ``clk``
and ``pclk`` by one ``clk`` period, with no hold check on either.

The DFI outputs hold fixed values in scan mode (Chert-LDEC interface
specification, section 1), so the shift mode counts them from the mean
clock arrival like every other port.

9.3 Throughput
--------------

At 1.2 GHz, 1.0 GB/s for a 2,048-byte image allows 2,048 / 1.0 GB/s =
2,457 cycles per frame. A frame takes four iterations and one swap, so the
rate holds while 4 x iteration + swap <= 2,457. An iteration of 576 cycles
with a swap of 165 would give 2,469 cycles (0.995 GB/s), so the design
target is 544 cycles, which gives 4 x 544 + 165 = 2,341 cycles (1.05 GB/s)
and 116 cycles of margin.

The figures are listed below. The schedule check is a model of the issue
rules (Chert-LDEC code and decoding algorithm, section 4.4) and does not
pace the unload. The measured figures come from the APB counters in the
testbench's ``workload`` run at sign-off, where the iteration is the mean
over the run (``decode_active`` cycles per iteration).

==============================  ==============  ==========================
Figure                          Schedule check  Measured
                                                (chert_ldec_signoff_3)
==============================  ==============  ==========================
Iteration, first of a frame     512 cycles
Iteration, later                521 cycles
Iteration, mean                                 530.2 cycles
Swap                            146 cycles      144 cycles
Frame at four iterations        2,266 cycles    2,264 cycles, from the
                                                rate
Restore rate                    1,085 MB/s      1,085.5 MB/s
==============================  ==============  ==========================

Everything else is hidden behind decoding. Ingest takes 1,280 cycles per
frame at one beat a cycle. The unload and the load share the swap's 140
issue cycles. The DRAM writes of a frame take about 300 cycles with
refresh.

At 80 lanes the requirements ask for half the rate, 0.5 GB/s, which allows
2,048 / 0.5 GB/s = 4,915 cycles per frame. The iteration limit of 1,152
cycles is twice that of 160 lanes, and 4 x 1,152 + 165 = 4,773 cycles
(0.515 GB/s) keeps 142 cycles of margin. The two-pass schedule doubles the
issue of a layer and leaves the swap as it is (section 3.11), so the frame
takes 4 x 1,042.25 + 144 = 4,313 cycles. The figures are listed below. The
derivation is that of section 3.11, and the measured figures come from the
``workload`` run of the 80-lane bench.

==============================  ==============  ==========================
Figure                          Derived         Measured (80 lanes)
==============================  ==============  ==========================
Iteration, first of a frame     1,070 cycles
Iteration, later                1,033 cycles
Iteration, mean                 1,042.25        1,042.2 cycles
                                cycles
Swap                            144 cycles      144 cycles
Frame at four iterations        4,313 cycles    4,313 cycles, from the
                                                rate
Restore rate                    570.0 MB/s      570.0 MB/s
==============================  ==============  ==========================

The 80-lane figures come from one run of the bench under the sign-off
command at ``--only design,bench``. The own latency check's simulator gave
570.2 MB/s for the same run, because its APB reads of the cycle counter
fall a few cycles apart.

9.4 Memory ports
----------------

The message store needs 8 read and 8 write beats per layer on its single
port, 16 of the 32 or more cycles of a layer. The FIFO holds at most two
layers, 64 of its 128 entries. The edge table is read on alternate cycles
for phase 1 and phase 2, two edges a word, so each stream gets one edge a
cycle. The staging is written one beat per RAM every ten cycles and read on
every RAM for each of the 128 loads of a swap, while ingest waits.

10. Verification and sign-off
=============================

10.1 Reference model
--------------------

The Python reference model defines the bit-exact result that the RTL must
match, and the bench compares the two. It builds the code and
the edge table, decodes with plain or rotated storage, checks the schedule
and writes the bench cases in ``tests/cases`` (Chert-LDEC code and decoding
algorithm, section 5). Its self-test passes. The schedule check fails when
an iteration exceeds 576 cycles, or 1,152 at 80 lanes.

The model takes the lane count as a parameter. At 80 lanes it decodes each
layer in two passes over rotated storage, as the banks hold it. Each pass
reads the layer's 32 columns, keeps the results of its own checks and
writes back only its own positions, and only the second pass's write-back
moves a column's rotation (section 3.11). The result equals that of the
160-lane model bit for bit. When the first pass's write-back is applied
before the second pass's reads, the order that design review finding S4
forbids, every frame of the ``passes`` case that was chosen for it decodes
differently.

The cycle model of the schedule check issues sub-layers at 80 lanes by the
rules of section 3.11. For the shipped table it gives 1,024 cycles for the
first iteration of a frame and 1,033 for each later one, counted from one
iteration's first phase-1 edge to the next, no scoreboard stall and a frame
of 4,314 cycles at four iterations (570 MB/s). It also gives the phase-1
reads of layer 0 issued when each stop is decided, and the cycles by which
each case's table lengthens DECODE_CYCLES over the shipped table, for the
first iteration of a frame and for each later one. The case carries these
four figures, 160 lanes first, in ``stalls.hex``. The count runs from a
frame's first phase-1 read to the decision that stops it, as the counter
does. With a probe bound into the sequencer, outside the sign-off bench,
the RTL issued each of the 4,107 phase-1 reads of the last ``reuse`` frame
at 80 lanes in the cycle that the model gives, and the stop places agreed.
The model's counts and the RTL's DECODE_CYCLES of the ``hazard`` run are
compared below.

=====================  =====  =================  ==============  =========
Run                    Lanes  Stalls, first and  DECODE_CYCLES,  RTL
                              later iteration    model
=====================  =====  =================  ==============  =========
``hazard``             160    34 and 34          6,771           6,771
``hazard``, ``reuse``  80     525 and 551        11,121          11,121
=====================  =====  =================  ==============  =========

The least difference between the starts of two iterations is a different
measure, 551 cycles for the ``reuse`` table at 80 lanes, while the RTL
counts 540 an iteration. The counter stops at the decision, and with the
``reuse`` table the speculative first-pass reads of layer 0 stall on the
second pass of layer 15, so 11 of them have issued by the decision against
46 with the shipped table. A frame's last iteration therefore counts 35 stall cycles
fewer. Its first counts 9 more, because the shipped table's first
iteration waits for no decision, so a frame of k iterations counts
551k - 26 stall cycles.

10.2 Testbench
--------------

The self-checking top-level testbench is written from this specification,
apart from the RTL. It drives ingest and APB, models the DDR4 module with
every timing rule and the SEC-DED bits, and compares every written image,
the log and the counters with the model's expectations. Its PHY model
answers ``dfi_init_start`` with ``dfi_init_complete`` and treats
``dfi_init_start`` high while DRAM_CTRL bit 3 is clear as a protocol error.
Every run keeps ``pclk`` at its nominal 10 ns, and the APB master can hold
an access on the bus through ``presetn``. Its runs are listed below.

================  ============================================================
Run               Coverage
================  ============================================================
``workload``      sustained decoding at four iterations a frame, printing
                  ``FIGURE restore_mb_s``, ``iteration_cycles`` and
                  ``swap_cycles``, giving the activity for power, and
                  the column address to lane latency in all four
                  instances where the latency check binds its probes
                  (section 3.3), then the register defaults, the LANES
                  register and a refused write to it
``converge``      frames that stop after 1 to 4 iterations, one with every
                  parity met while a sign still changes, and one whose only
                  sign change is in a check of lane 38
``fail_limit``    a frame failing at the limit, its log entry and interrupt,
                  then a frame failing at iteration limit 1 among six
                  one-beat frames whose length errors fall from two cycles
                  before the failure to three after it, all seven logged
                  in order with no loss
``bad_target``    four kinds of bad target and the highest good address
``log_full``      ten log entries against eight places, overflow and lost
                  count, then ten length errors in ten cycles while the log
                  is read, nine logged and one lost, then twice a bad
                  target that meets the core-domain queue with one free
                  place, 1 and 24 cycles after eight length errors, logged
                  after them while the length error that follows it is
                  lost
``wrong_length``  short and long frames, ingest gaps and back-pressure
``core_reset``    ``rst_n`` alone two cycles after a WR and in a refresh, APB
                  access during it and in the first cycle after it, five
                  core resets of exactly three ``clk`` cycles across one
                  ``pclk`` period, each setting restore_aborted, and four
                  core resets of 3 to 12 ``clk`` cycles inside APB resets of
                  four to eight ``pclk`` cycles, which must leave the DRAM
                  pins, DRAM_CTRL and the rank flags as they were
``apb_reset``     ``presetn`` alone in the access phase of a DRAM command that
                  the master holds through the reset, refresh through it,
                  first access after it, then an ETAB_DATA write and a
                  counter read held the same way, each refused with
                  ETAB_ADDR back at 0 and the next frame written whole,
                  then three power-on resets of just over three ``pclk``
                  cycles with both ranks ready and an odd number of frames
                  written, at three phases and both release orders, each
                  followed from its first ``pclk`` cycle by reads of
                  STATUS, IRQ_STATUS and DRAM_CTRL that must complete
                  normally with the rank flags, restore_aborted, IRQ_STATUS
                  and DRAM_CTRL at 0 and ``apb_irq`` staying low
``busy``          idle-only writes while decoding, refused with no effect
``hazard``        a schedule with two-layer reuse that fails without the
                  scoreboard
``dram_init``     writes held until both ranks are initialised
``dram_power``    power-on reset with the DRAM up, both resets together, two
                  log entries back to back, and the first refresh of each
                  rank within a tREFI of 1,816 written while idle
================  ============================================================

The bench instantiates the top that the configuration header names and
takes every figure that depends on the lane count from the header's
``CHERT_LANES``, so the same runs check both products without a parameter
override. The figures that differ are listed below.

===============================  =======================  =======================
Figure                           160 lanes                80 lanes
===============================  =======================  =======================
Restore rate, ``workload``       at least 1,000 MB/s      at least 500 MB/s
Iteration, ``workload``          at most 576 cycles       at most 1,152 cycles
LANES register                   160                      80
DECODE_CYCLES of a frame of      558 + 521 (k - 1)        1,070 + 1,033 (k - 1)
k iterations, shipped table
===============================  =======================  =======================

The swap limit of 165 cycles is the same at both lane counts. A case whose
table stalls adds the figures of its ``stalls.hex`` for the first and each
later iteration (section 10.1). DECODE_CYCLES must lie within two cycles
of that count for each decoded frame, so a run fails when the scoreboard
stops holding reads and also when the schedule waits longer than its
rules require.

The 80-lane descriptions list the same twelve runs, and two of them read
another case through the plusarg ``+case=NAME``. They are listed below.

===============================  ==============================================
Run at 80 lanes                  Coverage
===============================  ==============================================
``fail_limit``, case ``passes``  block columns whose relative shifts are 0, 19,
                                 20, 39, 140 and 159, mostly 20, so that both
                                 passes meet the edges of the quotient and the
                                 wrap and the first pass reads elements that
                                 the second pass's positions own. The first
                                 four frames stop after 2, 3, 4 and 12
                                 iterations, and each decodes differently
                                 without the pass order. The fifth runs a
                                 different number of iterations if any one of
                                 at least 28 of lanes 80 to 119 loads -4 as
                                 -7. The next three carry -8 on every 1 bit
                                 and on 3% of the 0 bits of lanes 0 to 39, and
                                 one of them runs a different number of
                                 iterations if any one of 34 of these lanes
                                 keeps -8 instead of reading it as -7. The
                                 last fails at the 12-iteration limit
                                 with its log entry and interrupt, and with no
                                 frame after it the engine goes idle at once.
                                 Every image is compared with the model at 80
                                 lanes.
``hazard``, case ``reuse``       neighbouring layers that share columns, read
                                 first in a layer and last in the one before,
                                 so that first-pass reads stall on the second
                                 pass of the layer before while second-pass
                                 reads never wait. Every stop is decided after
                                 11 of the first pass's reads of layer 0. Two
                                 of the three frames decode differently
                                 without the scoreboard, and DECODE_CYCLES
                                 must show the stalls.
===============================  ==============================================

The two-layer reuse of the ``hazard`` case never stalls at 80 lanes,
because a column written by pass 1 of layer r is next read by pass 0 of
layer r + 2, three sub-layers on. The frame that fails at the limit in the
``fail_limit`` case has its counterpart in ``passes``. The items of the
80-lane test plan are covered as listed below.

==================================================  ==========================================
Item                                                Run at 80 lanes
==================================================  ==========================================
``workload`` with the 80-lane limits and the        ``workload``
same FIGURE lines
relative shifts of 20, and of 0, 19, 39, 140 and    ``fail_limit``, case ``passes``
159, every image against the 80-lane model
a first-pass read stalling on the second pass of    ``hazard``, case ``reuse``
the layer before, with second-pass reads that
never stall
frames that stop after 1 to 4 iterations, each      ``converge``
stop decided after 14 of pass 1's reads of layer 0
a stop decided within pass 0 of layer 0             ``hazard``, case ``reuse``
a frame whose only sign change lies in a check of   ``converge`` (checks 38 and 63 lie in
pass 1                                              pass 1 of partitions 0 and 1)
frames at the 12-iteration limit, passing and       ``fail_limit``, case ``passes``
failing
LANES reads 80 and refuses a write                  ``workload``
==================================================  ==========================================

An RTL assertion in the sequencer (``second_read_first``) checks in every
run that no first-pass write-back of a column issues before the second pass
has read it (design review, finding S4), and two more that a first pass
reads no pending column and a second pass only the column that its first
pass holds pending. They held in all twelve runs.

The order rule of section 3.11 never holds an edge in these runs. A probe
bound into the sequencer found each first-pass phase-2 edge at least 5
cycles after the second pass's read of the same edge in all twelve runs.
The second pass waits only at its last edge, for the window, which opens
when the first pass's phase 2 reaches edge 25, six edges before its own
last one. A copy of the sequencer without the rule passed every run, and so
did a copy of the partition that writes the whole FIFO word at each push,
because every push has its own address and a pop reads only the half of
its pass. No run can show either change, and a mutant of either is taken
as equivalent.

The partition is tested where it stands, by this bench. The counterexamples
of the DDR4 model checks are tested by these runs (Chert-LDEC DDR4 command
protocol and write scheduler, section 8). The results of the sign-off runs
of release 1.0 (run release_1_0) are listed below.

==================================  =======================  =========================
Figure                              ``ldec_partition``       ``chert_ldec``
==================================  =======================  =========================
Bench runs                          12 of 12 pass            12 of 12 pass
Line coverage                       100%                     97.2%
Branch coverage                     100%                     96.4%
Mutants caught, all                 28 of 30 (93.3%)         29 of 30 (96.7%)
Mutants caught, control draw        19 of 20 (95%)           16 of 20 (80%)
Gate-level runs                     24 of 24 pass            24 of 24 pass
==================================  =======================  =========================

The bars are 90% for coverage and 85% of all mutants and 70% of the control
draw. Every survivor is shown to be equivalent in the functional mode
(runs bench_mutants_3 to bench_mutants_5). The top's mutant 22, which holds
the ``dfi_init_start`` pin register at 1 from reset, survived chert_ldec_signoff_3
because the PHY model answered the request and every run waited for the
answer only after raising it. The PHY model's check of ``dfi_init_start``
against DRAM_CTRL bit 3 catches it in all twelve runs (release_1_0). The
twelve runs take 32.3 s of simulation one after another (release_1_0).

The bench of both lane counts, with the DECODE_CYCLES check, the cases of
this section and ``pclk`` at 10 ns, was judged in the release sign-off
runs of release 1.3 as listed below (run release_1_3).

==============================  ==================  ==============  ======================  ==================
Figure                          ``ldec_partition``  ``chert_ldec``  ``ldec_partition_l80``  ``chert_ldec_l80``
==============================  ==================  ==============  ======================  ==================
Bench runs                      12 of 12 pass       12 of 12 pass   12 of 12 pass           12 of 12 pass
Runs together                   42.8 s              56.6 s          25.2 s                  32.5 s
Line coverage                   100%                97.7%           100%                    97.7%
Branch coverage                 100%                97.0%           100%                    97.1%
Mutants caught, all             28 of 30            28 of 30        28 of 30                28 of 30
Mutants caught, control draw    19 of 20            16 of 20        19 of 20                17 of 20
Gate-level runs                 24 of 24 pass       24 of 24 pass   24 of 24 pass           24 of 24 pass
==============================  ==================  ==============  ======================  ==================

The log queue's mutant that holds the slot of a bad target at 1 (160
lanes 17, 80 lanes 18) drops a bad target that meets the core queue with
exactly one free place. The ``log_full`` run's last case brings that about,
and both tops' mutant runs catch it, 29 of 30 in all (run mutants_1_3). The
table above gives the release runs, whose bench did not yet hold that case.
The other survivors of the tops are the same mutations at both lane
counts (mutants 6, 94, 96 and 98 at 160 lanes are 6, 92, 93 and 95 at 80),
and the 160-lane control draw also keeps mutant 105, which holds
``status_valid`` at 1 in the parity hold of lane 20 (run bench_mutants_5,
section 5.2). Each survivor at 80 lanes
is taken as equivalent in the functional mode for the reason given below. The reasons for mutants 10, 14
and 102 rest on every sub-layer having exactly 32 phase-2 edges in
consecutive cycles, which the sequencer's assertion ``phase2_unbroken``
checks in every run, and on ``lane_check`` taking the status in the cycle
after the last edge.

* Partition mutant 10 reads the parity register of lane 5 inverted, in its
  own update and hold as well. The 31 edges of a sub-layer after the first
  invert it an odd number of times, so after the last edge the inverted
  read gives the true parity. The idle cycles that invert it again come
  after the status has been taken.
* Partition mutant 14 inverts the next value of the parity register of
  lane 18, its hold included. Over the 32 edges it is inverted an even
  number of times, and the idle cycles that invert it again come after the
  status has been taken.
* Partition mutant 102 loads the sign-change flag of lane 18 in every
  cycle. The values it takes between sub-layers are overwritten by the next
  sub-layer's first edge, and the status is taken before the first of them.
* Top mutant 6 holds bit 1 of the sum of the unload shift and the element
  index at 0 before the compare with 40. Because 40 is a multiple of 4,
  clearing bit 1 never moves a sum across 40, so the wrap select is the
  same for every shift.
* Top mutant 92 never reloads the four-activate window. The window cannot
  bind, because the scheduler writes one frame at a time with one ACT and
  32 bursts at least 4 cycles apart, so five ACTs to a rank span at least
  496 cycles, more than the largest tFAW of 255. After a core reset every
  window slot counts down from 255 before the next ACT.
* Top mutant 93 holds the edge-table write strobe at 1. The table is then
  written in every idle cycle with the address and data of the last
  accepted ETAB_DATA write, which the table already holds. Before the
  first write after power-on the word written is undefined, like the rest
  of the table until it is loaded.
* Top mutant 95 removes the reset from the capture enable of the message
  store's broadcast register. The register then keeps its old value
  through a reset, but no lane loads it before the flush that starts the
  next frame, which clears it.

Two mutants at 80 lanes are caught only by the ``passes`` case. Top mutant
14 loads -4 as -7 in one element of ``u_partition_2``, which the case's
fifth frame shows, and partition mutant 23 inverts bit 2 of the index of
the old message that lane 7 takes at each layer advance. Both fail the
``fail_limit`` run on ITERATIONS and DECODE_CYCLES.

The 80-lane logic was also changed by hand, one change to a copy, and each
copy ran the twelve 80-lane runs in the own checks' simulator without the
RTL assertions, as the mutant runs do. The changes are listed below with
the run that failed first. A copy that left the FIFO's upper half unwritten
or read the wrong half met unknown data there and hung.

================================================  ==================================
Change                                            First failing run
================================================  ==================================
FIFO push to the lower half only, or to the       ``workload`` (hangs), 11 of 12
half of the other pass
FIFO pop from the lower half only, or from the    ``workload`` (hangs), 11 of 12
half of the other pass
write-back to the lower half only, to the half    ``workload``, ITERATIONS, 11 of 12
of the other pass, or without the write mask
second pass without the added 20, or with its     ``workload``, ITERATIONS, 11 of 12
wrap one element off
second pass waiting for pending columns           ``workload`` (hangs), 11 of 12
first pass's write-back committing the column     ``hazard``, case ``reuse``, ITERATIONS
edge table with the pass bit in its address       ``workload`` (hangs), 11 of 12
-8 kept, or loaded as -5, in every element        ``fail_limit``, case ``passes``
-8 kept in element 9 of ``u_partition_0``         ``fail_limit``, case ``passes``
-6 loaded as -7 in every element                  ``fail_limit``, case ``passes``
-8 kept in element 11 of ``u_partition_0``        none, element 11 is not among the 34
FIFO word written whole at each push              none (equivalent)
order rule off, or one read earlier               none (equivalent)
================================================  ==================================

10.3 Own checks
---------------

The project's scripts cover what the sign-off command does not measure. They
are listed below with their last results.

===================================  ==========================  =====================================
Check                                Make target                 Last result (run)
===================================  ==========================  =====================================
floorplan check (outline,            ``LEVEL-check``, and        every item passes (release_1_0)
utilization, keep-outs, channels,    ``check-floorplan`` on
pins, macro orientation, layers,     the routed partition
M6 reservation)
flow check (slack, unconstrained     in CI after each level's    0 items failed at either level
endpoints, unmatched constraints,    last stage                  (ci_1)
illegal cells, opens, supplies,
router violations)
cells per unit                       ``LEVEL-units``
schedule check in the model          ``python3                   passes
                                     model/test_model.py``
DDR4 command and scheduler models    ``make model`` (outside
                                     CI)
scan shift through every chain       ``scan-shift`` (partition)  21 chains, 0 wrong bits, DFI outputs
                                     and ``scan-shift-top``      held (release_1_0)
four-state reset simulation          ``reset-xcheck``            0 unknown samples (release_1_0),
                                                                 and at 80 lanes
flat timing across both levels       ``flat-timing``             setup +28.7 ps, hold +9.4 ps
                                                                 (release_1_0)
column address to lane latency       ``latency-check``           7 cycles in all four, spread 0
in the workload run                                              (release_1_0)
latency check on a late slice        ``latency-check-late``      fails with a spread of 1
                                                                 (column_latency_fail_1)
column latency at 80 lanes           ``latency-check-l80``       7 cycles in all four, spread 0,
                                                                 over 16,568 reads, passes
SLVT share                           ``slvt-share``              partition 2.9%, top 17.8%
                                                                 (release_1_0)
IR drop split between the levels     ``ir-split``                1.75% of 3% (release_1_0)
equivalence of each level's last     ``equiv-partition`` and     both proved (release_1_0)
netlist with its RTL                 ``equiv-top``
===================================  ==========================  =====================================

``make signoff`` runs the sign-off command on each level, then equivalence,
flat timing, the reset, latency, scan shift and SLVT checks, the IR split
and the partition's floorplan check. The flow check, the cells per unit and
the model checks run outside it. Each check was seen to fail on a bad input
(runs own_checks_1 to own_checks_4, and column_latency_fail_1 for the
latency check in its present form). Equivalence holds ``scan_en`` at 0 and
does not compare the scan outputs, which the scan shift check covers.

With ``LANES=80`` the level targets, ``make signoff``, ``make handoff`` and
the own checks work on the 80-lane levels, in ``build/ldec_partition_l80``,
``build/chert_ldec_l80``, the sign-off folders of those names and
``build/handoff_l80``. On the layouts of runs ldec_partition_l80_route_3
and chert_ldec_l80_route_3 the floorplan check, scan shift of the
partition, equivalence of the partition, the four-state reset check and
the SLVT share (6.4% and 4.2%) passed, and flat timing passed at SS and FF
in both modes with the project's SDC in place of the hand-off SDC (run
flat_timing_l80_1).

The four-state reset harness instantiates the top that the configuration
header names (``CHERT_TOP``), and the check fails when the description's
top is not that name, so ``make reset-xcheck LANES=80`` checks
``chert_ldec_l80``. It counted no unknown sample over 1,764 ``clk`` and
149 ``pclk`` cycles at either lane count. At 80 lanes it failed on a copy
of the frame staging whose full flag had lost its reset, with 1,627
unknown samples of ``ingest_ready``. The check misses a register that has
lost its reset but loads a known input at every other edge. At the first
clock edge the registered reset is still unknown, so the ``if`` takes its
load branch and the register takes the input's value. A copy whose
``dfi_act_n`` pin register had lost its reset passed in this way.

10.4 Sign-off state
-------------------

Release 1.3 was built from scratch and judged in one run of
``make signoff`` for each lane count, each followed by the sign-off
command's release runs of its two levels (run release_1_3). All four
levels ended SIGNOFF PASS and passed the release bars. The top's limits carry no
column latency goal, because its sign-off bench may not observe the inside
of the design; the own latency check measures it (section 3.3) at both
lane counts. The die-area goals of section 7.1 pass at both 160-lane
levels, and the 80-lane levels meet their cell ceilings and their rate and
iteration goals. The sign-off pending list is empty. Flat timing across
both levels is met for both products in both modes at SS and FF (hold at
FF +9.8 ps at 160 lanes and +10.4 ps at 80). The bench misses its aim of
40 s for the twelve runs at 160 lanes (56.6 s for the top and 42.8 s for
the partition) since every run keeps ``pclk`` at 10 ns. The figures of
each run are recorded in ``runs/``.
