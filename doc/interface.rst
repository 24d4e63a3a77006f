.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and protocols seen from outside
.. ---------------------------------------------------------------------------

===================================
Chert-LDEC interface specification
===================================

1. Top ports
============

``chert_ldec`` has four interfaces on two clocks: the flash ingest stream and
the DFI on ``clk``, the APB on ``pclk``, and the scan ports. No port accepts a
transfer while the logic behind it is in reset. The 80-lane product
``chert_ldec_l80`` has the same ports, and software tells the two apart by
the LANES register (section 4.2). The ports are listed below.
The reset value is the value that the reset named in section 2 sets. The
resets pass synchronizers and output registers first, so ``ingest_ready`` is
low from the third ``clk`` edge after ``rst_n`` falls and the DFI is
deselected from the fourth. At power-on ``dfi_reset_n``, ``dfi_cke`` and
``dfi_init_start`` are low within five ``pclk`` cycles and four ``clk``
cycles (55 ns) of both resets being asserted. A budget is the external delay
that the port may use (Chert-LDEC specification, section 9.2).

=====================  ===  =====  =====  ===========================  ===============
Port                   Dir  Width  Clock  Reset value                  Budget
=====================  ===  =====  =====  ===========================  ===============
``clk``                in   1
``rst_n``              in   1      async                               to synchronizer
``pclk``               in   1
``presetn``            in   1      async                               to synchronizer
``ingest_valid``       in   1      clk                                 375 ps
``ingest_ready``       out  1      clk    0 (core reset)               375 ps
``ingest_data``        in   64     clk                                 375 ps
``ingest_last``        in   1      clk                                 375 ps
``dfi_address``        out  17     clk    0 (core reset)               455 ps from pin
``dfi_bank``           out  2      clk    0 (core reset)               455 ps from pin
``dfi_bg``             out  2      clk    0 (core reset)               455 ps from pin
``dfi_act_n``          out  1      clk    1 (core reset)               455 ps from pin
``dfi_cs_n``           out  2      clk    11 (core reset)              455 ps from pin
``dfi_cke``            out  2      clk    DRAM_CTRL[2:1], 00 at        455 ps from pin
                                          power-on
``dfi_odt``            out  2      clk    00, tied low                 455 ps from pin
``dfi_reset_n``        out  1      clk    DRAM_CTRL[0], 0 at power-on  455 ps from pin
``dfi_wrdata_en``      out  1      clk    0 (core reset)               455 ps from pin
``dfi_wrdata``         out  144    clk    not reset                    455 ps from pin
``dfi_init_start``     out  1      clk    DRAM_CTRL[3], 0 at power-on  455 ps from pin
``dfi_init_complete``  in   1      clk                                 455 ps from pin
``apb_psel``           in   1      pclk                                4 ns
``apb_penable``        in   1      pclk                                4 ns
``apb_pwrite``         in   1      pclk                                4 ns
``apb_paddr``          in   12     pclk                                4 ns
``apb_pwdata``         in   32     pclk                                4 ns
``apb_prdata``         out  32     pclk   0 (APB reset)                4 ns
``apb_pready``         out  1      pclk   0 (APB reset)                4 ns
``apb_pslverr``        out  1      pclk   0 (APB reset)                4 ns
``apb_irq``            out  1      pclk   0 (APB reset)                4 ns
``scan_en``            in   1                                          4 ns (shift)
``scan_mode``          in   1                                          static
``scan_in``            in   21     shift                               100 ps (func),
                                                                       4 ns (shift)
``scan_out``           out  21     shift                               150 ps (func),
                                                                       4 ns (shift)
=====================  ===  =====  =====  ===========================  ===============

In functional mode ``scan_en`` and ``scan_mode`` are held low. While
``scan_mode`` is high the DFI outputs hold fixed values instead of their
registers, as listed below. A deselected DRAM that was put into self-refresh
before a test therefore stays in self-refresh and keeps its contents.

===============================================  =====
DFI outputs                                      Value
===============================================  =====
``dfi_cs_n``, ``dfi_act_n``, ``dfi_reset_n``     1
every other DFI output                           0
===============================================  =====

Scan chain
``scan_in[4p+3:4p]`` to ``scan_out[4p+3:4p]`` runs through partition p, bits
16 to 19 through the top's ``clk`` flops and bit 20 through its ``pclk``
flops. The functional budgets of the scan ports apply to the ``clk`` chains,
and bit 20 has 4 ns in both modes.

2. Clocks and resets
====================

``clk`` runs at 1.2 GHz and is the DRAM clock, so one DFI cycle is one DRAM
clock. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift
both run at 10 ns.

``rst_n`` (core reset) and ``presetn`` (APB reset) are active low and may
assert and release at any time, in any order. Each must be held for at least
three cycles of its own clock. Both asserted together for at least three
``pclk`` cycles are a power-on reset, which alone clears the DRAM control
state. A shorter overlap is a reset of each domain alone: one under two
``pclk`` cycles never counts as a power-on, and one of two to three cycles
may count either way, since the overlap is sampled on ``pclk``. After a
power-on the APB side stays in reset until the core domain has taken the
power-on, which ends about seven ``pclk`` cycles after the first of the two
resets is released, or two after ``presetn`` if that is later. The effect
of each reset alone is tabled in Chert-LDEC specification, section 5.2.

3. Partition ports
==================

``ldec_partition`` is used only inside ``chert_ldec``. Every input is
registered at the partition edge and every output comes from a register.
``rst_n`` is the top's synchronized core reset and acts synchronously. The
ports are listed below. A port cycle is the cycle in which a value is on the
partition's port, and the full cycle contract is given in Chert-LDEC
specification, section 3.4.

======================  ===  =====  =================================================
Port                    Dir  Width  Function and cycle rule
======================  ===  =====  =================================================
``clk``                 in   1      core clock
``rst_n``               in   1      synchronous core reset, active low
``scan_en``             in   1      scan shift enable, clock-gate test enable
``scan_in``             in   4      four chains on ``clk``
``scan_out``            out  4      four chains on ``clk``
``ctl_rd_valid``        in   1      bank read at port cycle P, data at P + 3
``ctl_rd_col``          in   7      block column of the read
``bank_rdata``          out  320    bank word, element j at bits [8j +: 8]
``lane_wdata``          in   320    rotated word for phase 1, or load word, at
                                    L = P + 5
``ctl_p1_valid``        in   1      phase-1 edge with ``lane_wdata``
``ctl_p1_edge``         in   5      edge index j in the layer
``ctl_p1_last``         in   1      edge 31 of the layer, at L_last
``ctl_p1_next_layer``   in   4      layer whose old message is fetched, constant
                                    over the layer
``ctl_p1_next_zero``    in   1      that layer's old message is zero (iteration 0)
``ctl_ld_valid``        in   1      load ``lane_wdata`` into the bank, only between a
                                    flush and the next phase-1 edge
``ctl_ld_col``          in   7      block column of the load
``ctl_p2_valid``        in   1      phase-2 edge at Q, L_last(r) + 1 <= Q <=
                                    L_last(r+1)
``ctl_p2_col``          in   7      block column written back at the edge ending
                                    Q + 5
``ctl_p2_edge``         in   5      edge index, in phase-1 order
``ctl_p2_last``         in   1      edge 31 of the layer
``ctl_p2_layer``        in   4      layer of the phase-2 edge
``ctl_flush``           in   1      clears lanes, FIFO and pending writes
``ctl_offset``          in   4      message offset, constant during a frame
``lane_check``          out  40     check status of the last completed layer, from
                                    Q_last + 7, 0 after reset, kept through a
                                    flush
======================  ===  =====  =================================================

``ldec_partition_l80`` is used only inside ``chert_ldec_l80``. Its 20 lanes
work in two passes of each layer, and pass h of layer r is sub-layer
2r + h (Chert-LDEC specification, section 3.11). It has the ports of
``ldec_partition`` with the differences listed below, and every other port
and cycle rule is the same.

======================  ===  =====  =================================================
Port                    Dir  Width  Function and cycle rule
======================  ===  =====  =================================================
``lane_wdata``          in   160    rotated word of pass h, lane j at bits
                                    [8j +: 8], or on a load the column's 40 raw
                                    4-bit LLRs, element j at bits [4j +: 4]
``ctl_p1_next_layer``   in   5      sub-layer whose old message is fetched
``ctl_p2_layer``        in   5      sub-layer of the phase-2 edge, whose low bit h
                                    selects bank elements 20h to 20h+19 for the
                                    write-back
``lane_check``          out  20     check status of the last completed sub-layer
======================  ===  =====  =================================================

``bank_rdata`` keeps its 320 bits, and a load still writes all 40 elements
of the column, widened to 8 bits with -8 read as -7.

4. APB registers
================

4.1 Transfers
-------------

The APB slave follows APB3 with 12-bit byte addresses and 32-bit registers.
Registers of the APB domain answer in the first access cycle, with no wait
state. Registers held in the core domain (ETAB_DATA, DRAM_CMD, the counters
and SWAP_LAST) insert wait states until the core has answered through the
clock-domain crossing. Their number is not fixed and a master must accept
any count.

An access completes with ``apb_pslverr`` and has no effect in the following
cases:

* an unmapped address, including 0x03C, 0x074 to 0x07C, 0x088, 0x08C, every
  address from 0x09C and every address that is not a multiple of 4,
* a write to a read-only register or a read of a write-only register,
* a write to an idle-only register while the engine is not stopped and idle
  (section 4.3),
* a write of DEC_CFG with iter_limit 0, or of DRAM_CMD with bit 31 set
  (kinds 2 and 3), which issues no command,
* a DRAM_CMD write while a command is still being issued (STATUS[5]),
* an access to a core-domain register while the core is in reset.

An access in flight when either reset asserts ends with ``apb_pslverr`` and
has no effect, with the exceptions below. No request is ever performed
twice or after the reset that cut it.

* An access that ends within three ``pclk`` cycles after ``presetn`` falls,
  before the reset has passed its synchronizer, ends normally and has taken
  effect, and the reset follows it. A local register that the APB reset
  clears then takes its reset value, ETAB_ADDR included.
* A core-register access that the core performed just before the core reset
  reached it completes without error and has taken effect, because the
  core's acknowledge and response are not cleared by the core reset. A
  DRAM_CMD write accepted in this way may still be dropped by the core reset
  before it is issued (section 4.3).
* A DRAM_CMD or ETAB_DATA write that reached the core within about one
  ``pclk`` cycle (10 ns) before the APB side's reset synchronizer acts on
  ``presetn`` may take effect, although the access ends with
  ``apb_pslverr``. Software that resets the APB side during such a write
  must treat the write as possibly performed.
* A core reset that ends before the access's request reaches the core does
  not cut the access. The access is performed after the reset and completes
  without error, and a DRAM_CMD is then issued after the recovery sequence.

From three ``pclk`` cycles after ``presetn`` falls until the reset ends
``apb_pready`` stays low and no access completes. After a power-on this
lasts until the APB side leaves its reset (section 2), and an access that
starts in that time is held with wait states. An access that was in its
access phase when the synchronized ``presetn`` asserted and that the master
still holds after the reset ends with ``apb_pslverr`` and no effect. An
access whose setup phase fell in the APB reset and whose access phase
follows it is taken as starting in its first cycle after the reset and
completes one cycle later, normally. The first access that starts after the reset ends completes
normally. An access to a core-domain register that starts within four
``pclk`` cycles after the end of ``rst_n`` may still find the core in reset,
and then ends with ``apb_pslverr`` and no effect.

4.2 Register map
----------------

The registers are listed below. Column "Reset by" names the reset that
returns a register to its reset value. Counters are described in section 8.

=======  ==============  =======  ==========  ===================================================
Offset   Name            Access   Reset by    Fields (reset value)
=======  ==============  =======  ==========  ===================================================
0x000    ID              RO                   [31:0] 0x4C444543
0x004    CTRL            RW       APB         [0] run (0)
0x008    STATUS          RO, W1C  see below   [0] core_in_reset, [1] engine_idle,
                                              [2] restore_aborted (0, W1C), [3] rank0_ready,
                                              [4] rank1_ready, [5] dram_cmd_busy,
                                              [6] dfi_init_complete
0x00C    DRAM_CTRL       RW       power-on    [0] dfi_reset_n (0), [2:1] dfi_cke (0),
                                              [3] dfi_init_start (0)
0x010    DEC_CFG         RW idle  APB         [3:0] offset (1), [11:8] iter_limit (12),
                                              [15:12] min_iter (1)
0x014    ROW_COUNT       RW       APB         [17:0] rows per bank (65,536)
0x018    ETAB_ADDR       RW       APB         [7:0] edge-table word address (0)
0x01C    ETAB_DATA       WO idle              [31:0] edge-table word
0x020    DRAM_CMD        WO                   [31:30] kind (0 MRS, 1 ZQCL), [28] rank,
                                              [26:24] mode register (BG0, BA1, BA0),
                                              [17:0] address bits A17 to A0
0x024    WRLAT           RW idle  power-on    [4:0] WRLAT (9)
0x028    TIMING0         RW idle  power-on    [7:0] tRCD (16), [15:8] tRP (16), [23:16] tRAS
                                              (39), [31:24] tWR (18)
0x02C    TIMING1         RW idle  power-on    [7:0] tCCD_S (4), [15:8] tCCD_L (6), [23:16]
                                              tRRD_S (4), [31:24] tRRD_L (6)
0x030    TIMING2         RW idle  power-on    [7:0] tFAW (26), [15:8] tMRD (8), [23:16] tMOD
                                              (24), [31:24] CWL (12)
0x034    TIMING3         RW idle  power-on    [15:0] tREFI (9,360), [27:16] tRFC (420)
0x038    TIMING4         RW idle  power-on    [11:0] tXPR (432), [27:16] tZQinit (1,024)
0x040    counters        RO       core        six 48-bit counters up to 0x06C (section 8)
0x070    SWAP_LAST       RO       core        [15:0] length of the last frame swap (0)
0x080    LOG_STATUS      RO, W1C  APB         [3:0] entries (0), [8] overflow (0, W1C),
                                              [31:16] lost count (0)
0x084    LOG_DATA        RO, pop  APB         [15:0] sequence number, [18:16] code,
                                              [31] valid
0x090    IRQ_STATUS      RO, W1C  APB         [0] log not empty, [1] restore_aborted (W1C),
                                              [2] frame written (0, W1C)
0x094    IRQ_ENABLE      RW       APB         [2:0] enables (0)
0x098    LANES           RO                   [31:0] decoder lanes, 160 (``chert_ldec``) or 80
                                              (``chert_ldec_l80``)
=======  ==============  =======  ==========  ===================================================

Unlisted bits read as 0 and are ignored on writes. Timing fields count
``clk`` cycles. STATUS[0], [1] and [5] follow the core through a
synchronizer. STATUS[6] shows ``dfi_init_complete`` through a synchronizer.
STATUS[3] and [4] are kept through either reset alone and cleared at
power-on. STATUS[2] and IRQ_STATUS[1] are one flag, set when the
core reset asserts and cleared by writing 1 to either bit or by the APB
reset. Every core reset of at least three ``clk`` cycles sets it. The APB
reset wins: a core reset that the APB side sees begin while its synchronized
``presetn`` is asserted leaves the flag clear, and so does a power-on. After
a power-on STATUS[3] and [4] and all of IRQ_STATUS read 0 from the first
access, and IRQ_STATUS[2] is set only by a frame written after it.

4.3 Register behaviour
----------------------

The fields that need more than the table are described below.

==============  ==============================================================
Register        Behaviour
==============  ==============================================================
CTRL            With run set the engine loads staged frames and decodes
                them. Clearing run lets the frame in the decoder finish,
                including its unload and DRAM writes, and loads no new frame.
STATUS          engine_idle is 1 when no frame is in the decoder and either
                run is clear or no frame is staged. core_in_reset is 1 while
                the core reset is asserted, as seen after the crossing.
DEC_CFG         offset is the message offset. iter_limit (1 to 15) is the
                iteration at which a frame that has not passed fails.
                min_iter is the first iteration at which a frame may pass, so
                a test can fix the iteration count. The engine copies the
                three fields when it loads a frame, and a frame never sees a
                change.
ROW_COUNT       Rows per bank for the target check (section 5.2).
ETAB_ADDR       Word address of the next ETAB_DATA write. It increments
                after every accepted ETAB_DATA write and wraps from 255 to 0.
ETAB_DATA       Writes word ETAB_ADDR of the edge table. The word format is
                given in Chert-LDEC code and decoding algorithm, section 4.5.
                Each layer must name 32 distinct block columns with shifts
                below 160. The iteration figures hold for the shipped table.
DRAM_CMD        Issues one MRS or ZQCL to a rank (section 6.5). dram_cmd_busy
                is set until the command has been issued, or dropped because
                the rank is in reset or has CKE low or because the core
                reset asserted first. A dropped command must be written
                again.
WRLAT,          A WRLAT, tCCD_S or tCCD_L below 4 is used as 4 and reads
TIMING1         back as written (Chert-LDEC DDR4 command protocol and write
                scheduler, section 3).
LOG_DATA        A read returns the oldest log entry with valid set and
                removes it from the log. A read of an empty log returns 0 and
                removes nothing.
LOG_STATUS      Writing 1 to bit 8 clears overflow and the lost count.
IRQ_STATUS      Bit 0 is 1 while the log holds an entry and is not cleared by
                a write. Bit 2 is set whenever a frame has been written to the
                DRAM.
IRQ_ENABLE      ``apb_irq`` is the OR of the IRQ_STATUS bits whose enable is
                set, registered on ``pclk``, so it follows a status change by
                one cycle.
==============  ==============================================================

The engine is stopped and idle when CTRL.run is 0, the core has seen run
clear, and STATUS.engine_idle is 1. Only then are writes to the idle-only
registers (DEC_CFG, ETAB_DATA, WRLAT, TIMING0 to TIMING4) accepted. The
state crosses two clock domains, so a write shortly after run is cleared may
still be refused, and it can be repeated. Note that frames already in the
write buffer are still written to the DRAM after the engine is idle. WRLAT
and the TIMING registers must therefore be changed only after FRAMES_WRITTEN
has counted every passing frame, to avoid a burst under mixed timing.

5. Frames
=========

5.1 Ingest stream
-----------------

A frame is 1,280 beats of 64 bits on ``ingest_data``. Beat w holds LLRs 16w
to 16w+15, LLR n = 16w + m at bits [4m +: 4], each a 4-bit two's complement
value in which a positive value favours bit 0. LLR n of the frame belongs to
variable n mod 160 of block column n / 160, rounded down. The last beat of a
frame (beat 1,279) carries ``ingest_last``.

A beat is taken in every cycle in which ``ingest_valid`` and ``ingest_ready``
are both high. ``ingest_valid`` may be low in any cycle, so a frame may have
gaps of any length. ``ingest_ready`` falls in the cycle after the pins take
the last beat of a complete frame, so no beat of the next frame is taken in
that cycle. It stays low while the staging holds that frame and rises again
once the staging has been read for the frame's last column. It is also
low while the core is in reset. With no gaps the stream runs at one beat a
cycle, 1,280 cycles per frame.

Every frame started at ingest gets a 16-bit sequence number, 0 for the first
frame after the core reset and one more for every later frame, wrong-length
frames included, wrapping from 65,535 to 0. A frame with ``ingest_last``
before beat 1,279 is discarded at its last beat. A frame without
``ingest_last`` at beat 1,279 is discarded and reported at that beat, and its
further beats are
dropped up to and including the next beat with ``ingest_last``. Both are
logged with code 3 and their sequence number, and the next beat starts a new
frame.

5.2 Header and target
---------------------

The decoded information bits are the hard decisions of block columns 0 to
111, information bit n = 160c + v for variable v of column c (17,920 bits).
Bits 0 to 1,535 are the 192-byte header (byte k is bits 8k to 8k+7, least
significant bit first), and bits 1,536 to 17,919 are the 2,048-byte image.
Image word w (0 to 255) is bits 1,536 + 64w to 1,536 + 64w + 63, least
significant bit first.

The first 64 bits of the header hold the target, a little-endian byte
address in the module. The block reads only these bits of the header. The
target's fields are listed below.

========  ==============================================
Bits      Field
========  ==============================================
[2:0]     byte in a 64-bit word
[12:3]    column[9:0]
[14:13]   bank[1:0]
[16:15]   bank group[1:0]
[33:17]   row[16:0]
[37:34]   rank[3:0]
[63:38]   zero
========  ==============================================

A target is good when all of the following hold: bits [10:0] are 0 (2 KiB
aligned, so an image never crosses a row), rank is 0 or 1, row is below
ROW_COUNT, and bits [63:38] are 0. A passing frame with a bad target is
logged with code 2 and not written. ROW_COUNT is compared once for each
frame, when column 0 of its header is unloaded.

5.3 Outcome of a frame
----------------------

Each frame ends in exactly one of the outcomes listed below.

===================  ====  ===========================================  ===============
Outcome              Code  Condition                                    Counter
===================  ====  ===========================================  ===============
written                    passed, good target, written to the DRAM     FRAMES_WRITTEN
decode failure       1     not passed at iter_limit                     FRAMES_FAILED
bad target           2     passed, target fails the check
wrong length         3     last beat not at beat 1,279
===================  ====  ===========================================  ===============

6. DFI
======

6.1 Commands
------------

A command is driven for one cycle with ``dfi_cs_n`` low for its rank (bit 0
for rank 0) and is addressed by ``dfi_bg`` and ``dfi_bank``. When
``dfi_act_n`` is 1, A16 is RAS_n, A15 is CAS_n and A14 is WE_n on
``dfi_address``. The commands used are listed below. A cycle with both
``dfi_cs_n`` bits high carries no command.

=======  =====  ===  ===  ===  ===============================================
Command  act_n  A16  A15  A14  Other fields
=======  =====  ===  ===  ===  ===============================================
ACT      0      row  row  row  A16 to A0 = row[16:0]
WR       1      1    0    0    A12 = 1 (BL8), A10 = 0, A9 to A0 = column
PRE      1      0    1    0    A10 = 0, one bank
PREA     1      0    1    0    A10 = 1, all banks of the rank
REF      1      0    0    1
MRS      1      0    0    0    BG0, BA1, BA0 = mode register, BG1 = 0, A13
                               to A0 from DRAM_CMD
ZQCL     1      1    1    0    A10 = 1, other address bits 0
=======  =====  ===  ===  ===  ===============================================

A frame's image is written to the target's rank, bank group, bank and row,
with one ACT, 32 WR commands of BL8 and one PRE. Burst b (0 to 31) carries
image words 8b to 8b+7 to column {column[9:8], b, 000}. The command order
is given in Chert-LDEC DDR4 command protocol and write scheduler, section 5,
and the timing rules that the scheduler keeps in its section 3.
DRAM_CMD[17:14] are not driven, because the DFI has no A17 and A16 to A14
carry the command. ``dfi_odt`` is tied low, and write termination must be
set through RTT_WR in MR2.

6.2 Write data
--------------

``dfi_wrdata_en`` and ``dfi_wrdata`` are driven WRLAT cycles after the WR
command's cycle, for 4 cycles. In cycle k (0 to 3) of a burst,
``dfi_wrdata[71:0]`` carries beat 2k (the first, rising-edge beat) and
``dfi_wrdata[143:72]`` carries beat 2k + 1. Beat t of burst b is
{check[7:0], data[63:0]} with data = image word 8b + t. ``dfi_wrdata`` is not
reset and carries data only while ``dfi_wrdata_en`` is high.

6.3 SEC-DED check bits
----------------------

The check bits are the host's (72,64) Hsiao code. Data bit i has an 8-bit
column h_i, and check bit k is the XOR of the data bits i whose h_i has bit
k set. Columns 0 to 55 are the 56 bytes of weight 3 in ascending order, and
columns 56 to 63 the eight smallest bytes of weight 5. They are listed below
in hexadecimal.

========  ====  ====  ====  ====  ====  ====  ====  ====
Bits i    +0    +1    +2    +3    +4    +5    +6    +7
========  ====  ====  ====  ====  ====  ====  ====  ====
0 to 7    07    0B    0D    0E    13    15    16    19
8 to 15   1A    1C    23    25    26    29    2A    2C
16 to 23  31    32    34    38    43    45    46    49
24 to 31  4A    4C    51    52    54    58    61    62
32 to 39  64    68    70    83    85    86    89    8A
40 to 47  8C    91    92    94    98    A1    A2    A4
48 to 55  A8    B0    C1    C2    C4    C8    D0    E0
56 to 63  1F    2F    37    3B    3D    3E    4F    57
========  ====  ====  ====  ====  ====  ====  ====  ====

6.4 Refresh
-----------

Each initialised rank is refreshed once every tREFI cycles. A refresh that
falls due while a frame is being written waits until that frame's last WR
and its PRE, and then every initialised rank is refreshed before the next
ACT. A
refresh therefore never splits a frame's bursts and waits behind at most one
frame. While ``rst_n`` is held the DRAM is not refreshed. After a core
reset alone the scheduler issues nothing for 4,095 cycles (3.4 us), then
issues PREA to each initialised rank, waits tRP and refreshes each
initialised rank before it writes again (Chert-LDEC DDR4 command protocol
and write scheduler, section 6). A rank whose CKE rises waits tXPR from the
rise, so after a power-on the first MRS is issued tXPR after CKE rises. A
new tREFI applies at once, so the first refresh after it is written comes
within the new interval.

6.5 Initialisation
------------------

Outside scan mode ``dfi_reset_n``, ``dfi_cke`` and ``dfi_init_start``
follow DRAM_CTRL and change only by an APB write or at power-on, never with
the core reset.
The initialisation is done by software in the following order:

#. Set DRAM_CTRL.dfi_init_start and wait for STATUS.dfi_init_complete.
#. Release ``dfi_reset_n``, then raise ``dfi_cke`` of both ranks.
#. For each rank, write MR3, MR6, MR5, MR4, MR2, MR1 and MR0 through
   DRAM_CMD, then a ZQCL.

The scheduler issues each command after tXPR from CKE, tMRD after an
earlier MRS, tMOD before any other command and tRP after a precharge. A
rank becomes ready (STATUS[3] or [4]) when a ZQCL has completed tZQinit
cycles after it was issued, provided that at least one MRS reached that rank
since its CKE rose. A ZQCL without such an MRS leaves the rank not ready.
Frames are written only while both ranks are ready, and decoded frames wait
in the write buffer until then. A frame already started is completed when
the other rank loses its ready flag. A rank's ready flag is cleared when
``dfi_reset_n`` or its CKE goes low, and at power-on. A DRAM command to a
rank that is held in reset or has CKE low is not issued.

7. Scrub log
============

The scrub log holds eight entries in the APB domain, in order of arrival.
Each entry has a code (1 decode failure, 2 bad target, 3 wrong length) and
the frame's sequence number, and is read and removed through LOG_DATA. When
an entry arrives at a full log it is lost, LOG_STATUS.overflow is set and the
lost count increases by one, saturating at 65,535. Events pass through an
eight-entry queue in the core domain on their way, which takes every event
of a cycle while it has room, and an entry lost at a full queue is counted
in the same way. A core reset keeps the log, and events not yet
moved to it are lost. The APB reset clears the log.

8. Counters
===========

The counters are 48 bits wide and are read as a low word (bits 31:0) and a
high word (bits 47:32). A read of the low word latches the counter's high
word, which a following read of the high word returns, so the pair is one
value. They count from 0 after the core reset and wrap at 2^48. The counters
are listed below.

=======  ==============  ====================================================
Offset   Name            Counts
=======  ==============  ====================================================
0x040    CYCLES          ``clk`` cycles while run is set
0x048    FRAMES_IN       frames started at ingest
0x050    FRAMES_WRITTEN  frames written to the DRAM
0x058    FRAMES_FAILED   frames failed at the iteration limit
0x060    ITERATIONS      iterations completed
0x068    DECODE_CYCLES   cycles from a frame's first issue to its stop decision
=======  ==============  ====================================================

The high word sits at the offset plus 4. SWAP_LAST holds the length of the
last frame swap, counted in cycles from the old frame's last phase-1 or
phase-2 issue to the new frame's first phase-1 issue and saturating at
65,535. It is updated only when a new frame directly follows a decoded one,
so a frame that starts from an idle engine leaves it unchanged.

9. Interrupt
============

``apb_irq`` is a level output. It is high while any bit of IRQ_STATUS is set
together with its bit in IRQ_ENABLE (section 4.3), and it is low during the
APB reset.

10. Meeting requests
====================

The outcome wherever two requests can meet on one address or resource is
listed below.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
APB write to an idle-only register while   ``apb_pslverr``, no effect
the engine is busy
CTRL.run cleared while a frame decodes     the frame finishes and is written or logged, and no
                                           new frame is loaded
Passing frame with no staged frame         the frame is unloaded alone and written, and the
                                           engine goes idle
ROW_COUNT written while a frame unloads    undefined: the 18 bits cross into the core
                                           unsynchronized, so that frame may be checked
                                           against a mix of both values; software must
                                           write ROW_COUNT only while the engine is idle
DEC_CFG against a frame start              the frame uses the values copied at its load
Edge-table write while decoding            ``apb_pslverr``, no effect, ETAB_ADDR unchanged
Load against unload of one column          the unload reads the old frame's word, because its
                                           read comes five cycles before the load
Passing frame with both write-buffer       the frame waits in the decoder until a slot is free
slots full
Refresh against a burst                    the refresh waits for the frame's last WR and PRE
DRAM_CMD against a frame's writes          the command is issued after the frame's PRE and
                                           before the next frame's ACT
DRAM_CMD against a refresh that is due     the refresh comes first
DRAM_CMD while a command is busy           ``apb_pslverr``, no effect
Entry arriving at a full scrub log         entry lost, overflow set, lost count + 1
Two log events in one cycle                both logged, decode failure before bad target
                                           before wrong length
LOG_DATA pop and a new entry in one cycle  both take effect, and a full log then keeps the
                                           new entry
Overflow clear and a new loss together     the new loss is kept, overflow stays set and the
                                           lost count restarts at 1
Counter read during an update              an event in the cycle of the read is not in the
                                           value and shows in the next read
restore_aborted cleared as a core reset    the flag stays set
asserts
Frame-written flag cleared as a frame is   the flag stays set
written
Core reset during an APB access            ``apb_pslverr`` and no effect, or no error if the
                                           core performed the access before the reset reached
                                           it (section 4.1)
APB reset during an APB access             ``apb_pslverr`` after the reset, also for an
                                           access that the master holds through it, and a
                                           local register keeps its value or takes its reset
                                           value; an access that ends within three ``pclk``
                                           cycles after ``presetn`` falls ends normally and has
                                           taken effect, and the reset follows it
                                           (section 4.1)
APB reset during a DRAM_CMD or ETAB_DATA   ``apb_pslverr``, and a write that reached the core
access                                     within about 10 ns before the APB side's reset
                                           synchronizer acts may still take effect, once and
                                           unchanged (section 4.1)
Ingest beat while the staging is full      not taken, ``ingest_ready`` is low
=========================================  ===================================================
