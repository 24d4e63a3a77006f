..
   ---------------------------------------------------------------------------
   ldec_partition_l80_route_3.rst : 80-lane partition with 12 macros, refitted
   ---------------------------------------------------------------------------

======================================================================
ldec_partition_l80_route_3: 12 macros, refitted outline, through views
======================================================================

1. Setup
========

Synthesis no longer keeps macros that nothing reads, so FIFO macros 3 and
4 are gone and the netlist equals that of run lanes80_1 (21,947 cells,
7,503 registers). The outline was refitted to 92.610 x 145.80 um
(Chert-LDEC specification, section 7.5.1). The west column stays at
49.194 um with the slot behind posterior 1 empty, the message RAMs stand
against the east edge at 75.870 um, and posterior 4 stands at 81.594 um,
on the same 10.8 um column grid as the west column. The block was built by
``make ldec_partition_l80-gds ldec_partition_l80-views``.

2. Runs
=======

A first build on 92.556 um failed the floorplan check on its aspect ratio
(1.5753 against at most 1.575), and was widened by one site. The build on
92.610 um then missed setup after extraction::

   lane_word[62]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  975.54  983.53   -8.00 (VIOLATED)

   580.0  819.4 v input external delay
    56.9  877.6 v input172/Y (HB2xp67_ASAP7_75t_R)
   105.9  983.5 v hold3873/Y (HB4xp67_ASAP7_75t_R)

The capture register was clocked 50 ps before the mean arrival at SS, and
the global-route stage's hold repair, in a session with both corners, had
put two delay cells on the input while keeping only 5 ps of setup. The
partition's settings now give that stage a setup margin of 20 ps, and the
rebuilt block met setup with hold cells that keep it.

3. Results
==========

The flow figures come from the stage reports at SS with the derates, the
sign-off figures from the timing-only run ``signoff_probe/ldec_partition_l80_2``
(slack, electrical, placement, grid and structure, all passed).

===========================  ===============================================
Figure                       Result
===========================  ===============================================
Outline                      92.610 x 145.80 um (13,503 um2), aspect 1.574
Design area, placed          8,043 um2 (59.6%), overflow 0.100
Design area, tree            8,201 um2 (60.7%)
Design area, global route    8,250 um2 (61.1%)
Routed utilization           61.1% (cells 4,559 + macros 3,692 um2)
Global route                 227 gcell edges over the adjusted capacity,
                             all with free tracks
Router violations            0
Setup WNS, TNS (flow, SS)    0.0 ps, 0.0 ns
Hold (flow, SS and FF)       +5.6 ps
Setup, sign-off, SS          +8.7 ps (lane_wdata[59] to lane_word[59])
Setup, sign-off, FF          +121.5 ps
Hold, sign-off, SS           +25.7 ps
Hold, sign-off, FF           +3.3 ps (ctl_offset[2] to offset[2])
Clock latency, skew (tree)   95 to 268 ps with the RAMs, 172 ps
SLVT share                   6.4% (own check)
M6 tracks free in the LEF    36.9% (reserved third 33.3%)
===========================  ===============================================

The own checks on this build, with ``LANES=80``, all passed. ::

   check-floorplan   0 failed (routed utilization 61.1%, aspect 1.574, 564 pins west)
   check_flow        0 failed
   scan-shift        PASS: scan_shift ldec_partition_l80: 4 chains pass, 0 fail
   equiv-partition   Verdict: EQUIVALENT (exit 0)
   slvt-share        6.4% of the cells (top 4.2%)

The pictures are ``ldec_partition_l80_place.png`` and
``ldec_partition_l80_route.png``.

4. Not checked
==============

Setup at SS (+8.7 ps) and hold at FF (+3.3 ps) stand close to zero, and
flat timing with the top was not run. The equivalence run used four
threads.
