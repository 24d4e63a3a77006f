.. ---------------------------------------------------------------------------
.. code.rst : code, decoding algorithm and layer schedule
.. ---------------------------------------------------------------------------

======================================
Chert-LDEC code and decoding algorithm
======================================

1. Code
=======

A frame is a codeword of a quasi-cyclic LDPC code with a base matrix of 16 block rows by 128 block
columns and lifting size Z = 160, so N = 20,480, K = 17,920 and the rate is 7/8. Block columns 0
to 111 carry the information and block columns 112 to 127 the parity. A base-matrix entry is
either empty or a circulant with shift s (0 to 159), which connects check i of the block row to
variable (i + s) mod 160 of the block column. Every block row holds exactly 32 circulants, so a
layer has 5,120 edges and an iteration 81,920.

The column weights are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Block columns
     - Weight
     - Rows and shifts
   * - 0 to 111
     - 4 (81 columns) or 5 (31 columns)
     - chosen by the construction in section 1.1
   * - 112
     - 3
     - rows 0, 7 and 15 with shifts 57, 0 and 57
   * - 113 + k (k = 0 to 14)
     - 2
     - rows k and k + 1, both with shift 0

1.1 Construction
----------------

The parity part is fixed first. Each information column then receives its rows from a seeded
greedy pass that takes the rows with the most remaining room and never takes two rows that are
adjacent in the processing order of section 4.1, the wrap from the last position to the first
included. This fills every row to exactly 32 circulants. The shifts are drawn at random, and a
shift is rejected when the difference of two rows' shifts in its column repeats a difference
already used by another column on the same pair of rows, so the Tanner graph has no 4-cycles. The
seeds are fixed in ``model/qc_code.py`` and the construction is reproducible.

1.2 Encoding
------------

The encoder is systematic. P^s denotes the circulant with shift s, (P^s x)[i] = x[(i + s) mod 160],
and a_r is the sum (XOR) of P^s x_c over the information circulants (c, s) of block row r. In the
sum of all 16 block rows every dual-diagonal column appears twice with shift 0 and cancels, and
the two terms of column 112 with shift 57 cancel as well, so p_112 = a_0 + a_1 + ... + a_15. The
other parity columns follow row by row:

* p_113 = a_0 + P^57 p_112
* p_(113+k) = a_k + p_(112+k) for k = 1 to 14, with p_112 added for k = 7

Block row 15 is then met without further work, and the model checks every encoded frame against
all 16 block rows.

1.3 Bit order
-------------

Bit n of the codeword (0 to 20,479) is variable n mod 160 of block column n / 160, rounded down.
Information bit n is therefore bit n of the codeword for n below 17,920. Channel LLRs arrive in
the same order. The header, image and ingest beat formats built on this order are specified in the
Chert-LDEC interface specification.

2. Fixed-point formats
======================

The decoder's quantities and their formats are listed below. The magnitude clamp of 24 keeps the
posterior of the heaviest column within 7 + 5 x 24 = 127, so the posterior never saturates in
normal decoding. The saturation is kept so that every format stays closed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 20 28

   * - Quantity
     - Format
     - Range
     - Note
   * - Channel LLR
     - 4-bit two's complement
     - -7 to +7
     - -8 is loaded as -7; positive favours bit 0
   * - Posterior T, extrinsic T_ij
     - 8-bit two's complement
     - -127 to +127
     - saturated after every add and subtract
   * - Raw minimum
     - 7-bit unsigned
     - 0 to 127
     - running accumulator of phase 1
   * - Message magnitude
     - 7-bit unsigned
     - 0 to 24
     - min(max(raw - offset, 0), 24)
   * - Offset
     - 4-bit unsigned
     - 0 to 15
     - DEC_CFG, default 1
   * - Hard decision
     - 1 bit
     - 0, 1
     - 1 when T is negative

3. Decoding algorithm
=====================

The decoder runs horizontal layered offset min-sum (NISC-based LDPC decoder paper, Section III,
Algorithm 1). Layers are processed in the order of section 4.1. Lane i handles check i of the
current layer and takes one edge per cycle, so a layer takes 32 cycles in each of its two
phases. The posterior is loaded with the channel LLRs at the start of a frame, and every old
message reads as zero during iteration 1.

3.1 Phase 1
-----------

For edge j of a layer, with block column c and shift s, lane i reads T = P[c][(i + s) mod 160],
forms T_ij = sat(T - E_old,j), keeps T_ij in the variable-to-check FIFO and updates its
accumulator with x = T_ij. The accumulator registers are listed below. Comparisons are strict, so
a tie keeps the earlier edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Register
     - Width
     - Edge 0
     - Edge j
   * - min1
     - 7
     - abs(x)
     - abs(x) when abs(x) < min1
   * - min2
     - 7
     - 127
     - old min1 when abs(x) < min1, else abs(x) when abs(x) < min2
   * - idx
     - 5
     - 0
     - j when abs(x) < min1
   * - sign[j]
     - 1
     - sign bit of x
     - sign bit of x

At the end of phase 1 the offset and clamp are applied to min1 and min2, and the result is the
layer's new compressed message. A message takes 51 bits per check and layer, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [6:0]
     - min1 after offset and clamp
   * - [13:7]
     - min2 after offset and clamp
   * - [18:14]
     - idx, the edge of min1
   * - [50:19]
     - sign[31:0], the sign of T_ij for edge j

A message expands to E_j = (-1)^(S xor sign[j]) x M_j, where S is the XOR of all 32 signs and
M_j is min2 for j = idx and min1 for every other edge.

3.2 Phase 2
-----------

For edge j, lane i forms E_new,j from the new message and writes T_new = sat(T_ij + E_new,j) back
to P[c][(i + s) mod 160]. The old sign is the sign of sat(T_ij + E_old,j), which is the hard
decision before the layer, and the new sign is the sign of T_new.

3.3 Check status and stop rule
------------------------------

Lane i is satisfied for a layer when the XOR of the 32 new signs is 0 and no edge has a new sign
that differs from its old sign. An iteration is satisfied when every lane is satisfied in every
one of its 16 layers. After iteration k the decoder makes one of three decisions:

#. stop and pass when k >= min_iter and iteration k is satisfied,
#. stop and fail when k = iter_limit,
#. continue otherwise.

min_iter (default 1) lets a run fix the iteration count, and iter_limit defaults to 12 (range 1 to
15). A failing frame is logged and never written. Note that parity alone is not enough: an
iteration can meet every check while a hard decision still changes, and such an iteration does
not stop the frame (design review, finding R4). The third frame of case ``converge`` has such an
iteration.

The frame unloaded is the posterior after the last write-back of the stopping iteration. The first
layer of the next iteration is issued before the decision is known, and its write-backs and message
writes are held until the decision and dropped on a stop (design review, finding R2). The model
therefore stops at iteration k and never applies that layer.

3.4 Rotated storage
-------------------

The banks keep each block column at the rotation of its last write-back, stored[c][k] =
P[c][(k + rot[c]) mod 160]. An edge reads with the relative shift d = (s - rot[c]) mod 160, lane
i receives stored[c][(i + d) mod 160] and writes its result at its own position k = i, and rot[c]
becomes s when the write-back commits. A new frame is loaded with rot = 0, and the unload reads
with d = -rot[c] mod 160. The model decodes with either plain or rotated storage and the two give
the same posterior, which its self-test checks.

4. Layer schedule
=================

4.1 Layer order
---------------

Processing position t handles base row 3t mod 16. The dual diagonal puts rows k and k + 1 on a
common column and column 112 joins rows 0, 7 and 15, and a stride of 3 keeps every such pair apart.
The construction keeps the information columns apart in the same way, so two layers that are
adjacent in processing order never share a block column. The edge table and the message store are
indexed by processing position.

4.2 Edge order
--------------

The sequencer issues one phase-1 read a cycle. Without stalls the read of edge j of a layer issues
at P_0 + j, reaches the lanes at L = P + 5, and phase 2 of the layer starts at L_last + 1 = P_0 + 37.
A write-back issued at Q is visible to reads issued from Q + 5, so the column of edge j is free
again at P_0 + j + 42. Two layers later the read of edge j' issues at P_0 + 64 + j', and it
stalls unless j - j' <= 22. Inside each layer the columns that are read again two layers later
therefore come first, the columns that were written two layers earlier come last, and the others
lie between them in column order. A distance of one layer would need j - j' <= -10, which is why
the construction keeps adjacent layers disjoint.

4.3 Schedule check
------------------

``model/schedule.py`` is a cycle model of the sequencer's issue rules. It checks the shipped table
and exits with status 1 when an iteration takes more than 576 cycles. The rules it applies are as
follows:

* One phase-1 read and one phase-2 edge issue per cycle, phase 2 in the order of phase 1.
* A read waits while its column has a write-back outstanding (the write-pending scoreboard).
* The last phase-1 edge of a layer waits until the previous layer's last phase-2 edge is sure to
  issue within five cycles.
* Phase 2 of a layer starts at L_last + 1.
* Phase 2 of the first layer of iteration k + 1 waits for the decision on iteration k, taken 10
  cycles after the last phase-2 edge of that iteration (7 cycles of check latency and 3 of top
  logic).
* After a stop the flush comes at the later of the decision and the last issue + 6. The swap then
  runs 139 slots from the flush + 1. Information column m is unloaded and loaded in slot
  m + m div 4, and parity column 112 + k is loaded in slot 5k + 4, so unload reads come four in
  every five cycles. A loaded column is read no earlier than one cycle after its load reaches the
  port, and the next frame issues after the last slot.

The swap figures rest on these last assumptions, which are the model's and not a copy of the
sequencer.

4.4 Schedule results
--------------------

The figures below are generated by ``model/doc_tables.py`` from the schedule check, for the
shipped table and for the hazard table of case ``hazard``. Stalls are counted in a later iteration
of a frame. The hazard table runs the layers in reverse with every layer's edge order kept, so each
two-layer reuse is written late and read early (design review, finding R3). The model can also
replay a table with the scoreboard removed, so that a read of a pending column takes the word as it
was before the pending write-back. Every frame of case ``hazard`` then ends with a different
iteration count or image, so the case fails on a sequencer that lets such a read through.

.. begin schedule

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Shipped table
     - Hazard table
     - Limit
   * - Scoreboard stalls per iteration
     - 0
     - 37
     - 
   * - Window stalls per iteration
     - 9
     - 6
     - 
   * - Cycles per iteration (first / later)
     - 512 / 521
     - 546 / 555
     - 576 (target 544)
   * - Swap cycles
     - 146
     - 146
     - 165
   * - Cycles per frame at four iterations
     - 2,266
     - 2,402
     - 2,457
   * - Restore rate at 1.2 GHz (MB/s)
     - 1,085
     - 1,023
     - 1,000

The occurrence pairs and the stalls that each layer distance causes are listed below. Slack is counted in cycles without stalls, and a negative slack is a scoreboard stall.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 14 22 18

   * - Distance
     - Pairs
     - Minimum slack
     - Stalls
     - Hazard minimum slack
     - Hazard stalls
   * - 2
     - 147
     - 17
     - 0
     - -7
     - 37
   * - 3
     - 118
     - 27
     - 0
     - 48
     - 0
   * - 4
     - 87
     - 59
     - 0
     - 79
     - 0
   * - 5
     - 63
     - 91
     - 0
     - 112
     - 0
   * - 6
     - 36
     - 123
     - 0
     - 147
     - 0
   * - 7
     - 23
     - 155
     - 0
     - 180
     - 0
   * - 8
     - 15
     - 186
     - 0
     - 210
     - 0
   * - 9
     - 5
     - 224
     - 0
     - 258
     - 0
   * - 10
     - 3
     - 251
     - 0
     - 303
     - 0
   * - 11
     - 15
     - 306
     - 0
     - 309
     - 0

.. end schedule

4.5 Edge table
--------------

The edge table holds 512 edges in processing order, edge e = 32t + j for edge j of position t.
Word w of the table holds edge 2w in bits [15:0] and edge 2w + 1 in bits [31:16]. An edge field
holds the block column in bits [6:0] and the shift in bits [14:7], and bit 15 is 0.

5. Reference model and cases
============================

The model is written in Python 3.11 with NumPy and is run from the repository root. Its files are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``model/qc_code.py``
     - base matrix, processing order, edge order, encoder and parity check
   * - ``model/decoder.py``
     - bit-exact decoder with plain or rotated storage, and a per-iteration trace of one case
       frame (``python3 model/decoder.py tests/cases/converge 2``)
   * - ``model/schedule.py``
     - schedule check and edge-table writer
   * - ``model/dram.py``
     - channel, frame layout, header target, SEC-DED and the expected BL8 writes
   * - ``model/make_cases.py``
     - writes ``tests/cases`` (``python3 model/make_cases.py``)
   * - ``model/doc_tables.py``
     - rewrites the generated tables of this chapter
   * - ``model/test_model.py``
     - self-tests (``python3 model/test_model.py``)

5.1 Channel
-----------

Bits are sent as +1 for 0 and -1 for 1 over an AWGN channel whose noise follows from Eb/N0 at rate
7/8. The received amplitude is quantized in steps of 0.25 and clipped to -8 to +7, so a clean bit
reads about 4 and the offset of 1 is a quarter of that. Frames that need a given iteration count
are found by drawing seeded frames until the decoder gives that count. The shipped code needs
about 5 dB for every frame to pass within 12 iterations, and 8 dB gives two iterations.

5.2 Case files
--------------

Every case folder holds the files listed below, all read with ``$readmemh``, and a README line
naming its generator. Sequence numbers count frames from 0 in the order that ingest sees them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - File
     - Lines
     - Content
   * - edge_table.hex
     - 256
     - edge-table word w, 8 hex digits
   * - config.hex
     - 1
     - DEC_CFG value, 8 hex digits
   * - frames.hex
     - 1,280 per frame
     - ingest beats, 16 hex digits, frames back to back
   * - lengths.hex
     - 1 per frame
     - beats sent, 4 hex digits; the last beat sent carries ingest_last
   * - outcome.hex
     - 1 per frame
     - [7:0] outcome (0 written, 1 decode failure, 2 bad target, 3 wrong length), [15:8]
       iterations run (0 when not decoded), [31:16] sequence number
   * - target.hex
     - 1 per frame
     - header target, 16 hex digits, 0 when the frame is not written
   * - image.hex
     - 256 per frame
     - image word w, 16 hex digits, 0 when the frame is not written
   * - count.hex
     - 1
     - number of frames, 4 hex digits

A frame longer than 1,280 beats repeats its beats from beat 0, so beat w is line w mod 1,280 of
that frame.

5.3 Cases
---------

The cases are listed below, generated by ``model/doc_tables.py`` from ``tests/cases``.

.. begin cases

.. list-table::
   :header-rows: 1
   :widths: 12 7 11 35 35

   * - Case
     - Frames
     - DEC_CFG
     - Outcome and iterations
     - Content
   * - ``workload``
     - 4
     - ``00004c01``
     - written 4, written 4, written 4, written 4
     - Sustained run at four iterations a frame.
   * - ``converge``
     - 4
     - ``00001c01``
     - written 1, written 2, written 3, written 4
     - Frames that stop after 1, 2, 3 and 4 iterations. The third meets every parity in an earlier iteration while a sign still changes.
   * - ``fail_limit``
     - 3
     - ``00001c01``
     - written 2, failed 12, written 2
     - A frame that fails at the 12-iteration limit between two good ones.
   * - ``bad_target``
     - 5
     - ``00001c01``
     - bad target 1, bad target 1, bad target 1, bad target 1, written 1
     - Targets with rank 2, row at ROW_COUNT, a misaligned column and a high bit set, then the highest good address.
   * - ``log_full``
     - 10
     - ``00001c01``
     - bad target 1, bad target 1, bad target 1, bad target 1, bad target 1, bad target 1, bad target 1, bad target 1, bad target 1, bad target 1
     - Ten bad-target frames, two more than the log holds.
   * - ``wrong_length``
     - 5
     - ``00001c01``
     - written 1, wrong length, written 1, wrong length, written 1
     - A short frame of 700 beats and a long one of 1290 between good frames; beats past 1280 repeat the frame from beat 0.
   * - ``hazard``
     - 3
     - ``00001c01``
     - written 4, written 4, written 4
     - Reversed layer order with two-layer reuse written late and read early. Every frame decodes differently if a read can take a pending column.
   * - ``resets``
     - 4
     - ``00001c01``
     - written 2, written 2, written 2, written 2
     - Good frames for reset runs.
   * - ``busy``
     - 3
     - ``00001c01``
     - written 5, written 5, written 5
     - Long decodes for configuration writes while the engine is busy.

.. end cases

6. Code tables
==============

The tables of this section are generated by ``model/doc_tables.py`` from ``model/qc_code.py``. The
processing order is listed first.

.. begin order

.. list-table::
   :header-rows: 1
   :widths: 20 20

   * - Position
     - Base row
   * - 0
     - 0
   * - 1
     - 3
   * - 2
     - 6
   * - 3
     - 9
   * - 4
     - 12
   * - 5
     - 15
   * - 6
     - 2
   * - 7
     - 5
   * - 8
     - 8
   * - 9
     - 11
   * - 10
     - 14
   * - 11
     - 1
   * - 12
     - 4
   * - 13
     - 7
   * - 14
     - 10
   * - 15
     - 13

.. end order

The base matrix is listed by processing position in edge order, each entry as column:shift.

.. begin edges

.. list-table::
   :header-rows: 1
   :widths: 8 6 22 22 22 22

   * - Position
     - Row
     - Edges 0-7
     - Edges 8-15
     - Edges 16-23
     - Edges 24-31
   * - 0
     - 0
     - 26:55 45:144 48:130 56:37 72:64 83:125 86:28 99:30
     - 0:56 7:59 23:1 25:44 29:82 31:85 32:147 39:19
     - 42:34 76:63 89:134 93:90 100:80 106:104 109:107 112:57
     - 113:0 3:4 13:94 17:79 21:104 30:22 36:15 84:19
   * - 1
     - 3
     - 5:1 54:133 60:81 68:118 81:98 90:41 4:1 9:134
     - 10:26 12:106 18:103 35:64 41:92 52:78 57:18 65:131
     - 67:29 69:141 78:60 79:96 87:129 94:91 98:82 105:144
     - 115:0 116:0 33:7 46:98 47:137 49:7 88:159 101:86
   * - 2
     - 6
     - 24:26 40:105 71:109 92:87 2:120 15:57 20:113 37:54
     - 38:70 45:74 53:23 56:68 58:75 59:0 62:140 80:73
     - 86:57 95:77 96:22 104:120 111:32 118:0 119:0 0:144
     - 25:122 26:3 32:127 48:25 72:80 83:76 99:77 106:24
   * - 3
     - 9
     - 3:41 14:67 21:130 22:149 61:137 70:125 103:150 7:123
     - 11:102 13:10 28:83 36:98 42:104 51:13 55:79 60:122
     - 63:92 64:134 68:110 76:51 84:132 87:126 90:57 91:79
     - 100:75 121:0 122:0 4:128 5:31 54:40 78:37 81:18
   * - 4
     - 12
     - 31:138 34:50 35:93 43:148 66:156 1:46 10:157 12:4
     - 24:39 39:96 44:38 45:78 46:29 52:94 57:4 65:36
     - 67:110 69:32 75:26 86:98 88:121 93:1 97:108 101:122
     - 108:129 109:33 124:0 125:0 40:9 56:21 71:70 92:132
   * - 5
     - 15
     - 6:141 18:105 37:102 74:159 94:82 102:1 107:114 2:126
     - 8:30 16:93 22:48 27:115 29:143 30:92 47:79 48:11
     - 83:123 90:21 99:85 103:104 104:120 111:9 112:57 127:0
     - 3:99 14:132 21:47 60:30 61:131 68:28 70:108 87:151
   * - 6
     - 2
     - 20:145 50:116 73:156 77:100 79:128 89:120 95:12 98:54
     - 0:129 17:138 23:9 24:116 38:25 43:138 45:133 53:99
     - 58:147 72:121 80:109 82:75 84:72 96:133 105:78 106:86
     - 110:104 114:0 115:0 31:86 34:2 35:1 66:29 86:135
   * - 7
     - 5
     - 1:28 19:34 108:128 5:58 10:68 22:55 25:123 28:105
     - 33:93 37:122 41:3 42:43 46:77 49:60 54:119 57:124
     - 65:21 67:102 74:142 75:50 81:2 85:64 94:52 97:108
     - 117:0 118:0 6:66 18:124 90:17 102:114 103:49 107:78
   * - 8
     - 8
     - 7:76 12:72 16:151 70:58 91:159 2:109 4:109 9:127
     - 20:22 24:44 27:91 39:85 40:21 50:30 51:69 55:57
     - 61:69 62:40 63:98 69:7 73:158 79:13 99:72 101:139
     - 120:0 121:0 43:38 45:22 77:108 89:42 95:101 98:98
   * - 9
     - 11
     - 47:27 64:39 110:100 111:152 1:2 3:45 15:37 17:60
     - 19:15 23:148 26:61 30:114 31:39 38:34 48:4 60:129
     - 82:65 84:90 88:83 93:146 96:150 100:19 104:91 105:152
     - 109:99 123:0 124:0 22:152 37:154 74:7 94:10 108:49
   * - 10
     - 14
     - 11:117 44:93 59:74 66:35 78:67 85:51 97:82 6:13
     - 7:108 16:119 18:114 20:34 29:117 41:25 42:132 53:18
     - 56:37 57:5 58:55 73:134 75:155 76:39 91:20 102:137
     - 103:55 126:0 127:0 12:41 24:50 50:151 70:145 79:82
   * - 11
     - 1
     - 8:112 28:15 33:53 39:41 52:65 67:46 72:21 80:11
     - 107:143 0:92 1:14 13:140 14:99 25:125 32:47 36:88
     - 51:72 54:127 61:142 63:65 68:40 71:58 77:71 95:7
     - 106:59 113:0 114:0 19:7 47:73 64:78 110:87 111:45
   * - 12
     - 4
     - 9:123 27:16 10:13 11:99 26:135 35:29 40:24 44:23
     - 46:24 59:19 62:108 65:92 66:150 69:13 74:99 83:152
     - 92:91 98:154 100:32 101:136 108:12 109:84 116:0 117:0
     - 7:111 16:40 20:77 73:70 78:105 85:95 91:11 97:39
   * - 13
     - 7
     - 15:54 34:87 38:133 49:57 55:23 82:126 5:27 8:56
     - 22:95 23:4 29:88 33:116 41:152 50:56 60:42 76:54
     - 81:108 89:119 93:146 94:55 102:49 112:0 119:0 120:0
     - 1:130 28:141 39:91 52:57 67:159 72:57 80:63 107:132
   * - 14
     - 10
     - 0:68 3:90 13:112 17:37 21:13 25:107 30:149 32:133
     - 36:57 84:9 106:97 14:130 43:50 64:85 70:3 71:43
     - 75:2 77:59 79:90 90:116 96:46 104:113 105:81 111:108
     - 122:0 123:0 9:130 11:88 27:111 44:106 59:49 66:55
   * - 15
     - 13
     - 4:42 46:69 47:47 78:74 87:69 88:120 101:86 2:14
     - 6:110 16:2 19:83 33:62 49:114 51:4 53:120 58:69
     - 62:30 63:21 74:84 85:142 91:146 92:55 97:33 110:48
     - 125:0 126:0 8:39 15:24 34:45 38:57 55:12 82:31

.. end edges
