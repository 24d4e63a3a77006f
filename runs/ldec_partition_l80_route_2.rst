..
   ---------------------------------------------------------------------------
   ldec_partition_l80_route_2.rst : clean route with 14 macros, rtl check fails
   ---------------------------------------------------------------------------

==================================================================
ldec_partition_l80_route_2: clean route with every FIFO macro kept
==================================================================

1. Setup
========

The outline and columns were those of ldec_partition_l80_route_1 but for
the west column, which stood at x = 49.194 um, and the channel, which
widened to 13.74 um so that the east column kept its place at 79.722 um.
The netlist still kept FIFO macros 3 and 4, which the 80-lane RTL writes
with zeros and never reads. The partition went through GDS and its views,
then the timing-only sign-off checks and a full sign-off run (the
folder ``build/signoff/ldec_partition_l80`` was kept as
``signoff_probe/ldec_partition_l80_full_1``).

2. Results
==========

The flow figures come from the stage reports at SS with the derates, and
the sign-off figures from the full run.

===========================  ===============================================
Figure                       Result
===========================  ===============================================
Outline                      99.468 x 145.80 um (14,502 um2)
Routed utilization           61.1% (cells 4,605 + macros 4,254 um2)
Global route                 72 gcell edges over the adjusted capacity,
                             all with free tracks
Router violations            0
Setup WNS, TNS (flow, SS)    0.0 ps, 0.0 ns
Hold (flow, SS and FF)       +8.0 ps
Setup, sign-off, SS          +20.6 ps (lane_wdata[6] to lane_word[6])
Hold, sign-off, FF           +8.7 ps (ctl_offset[2] to offset[2])
Hold, sign-off, SS           +32.2 ps
Clock latency, skew (SS)     218 ps, 42 ps
Power (TT, workload)         127.3 mW, of it 114.9 mW in macros
Static drop                  VDD 0.54% (3.76 mV), VSS 0.48%
SLVT share                   3.4%
===========================  ===============================================

The full run passed 26 checks, bench, coverage, mutants, gate-level runs,
drc and lvs among them, and failed two::

   FAIL  rtl          5 of 6 items passed, 1372 s
           fail macros: only in the final netlist: u_v2c_fifo.g_macro[3].u_ram.u_macro
           (fakeregfile_128x64), u_v2c_fifo.g_macro[4].u_ram.u_macro (fakeregfile_128x64)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ldec_partition_l80

The own checks on this build passed: the floorplan check (every item,
routed utilization 61.1%), the flow check (0 failed), scan shift (4 chains,
0 wrong bits) and the equivalence of the routed netlist with the RTL, with
the reference also keeping every box.

3. Cause and fix
================

The sign-off command reads the RTL as synthesis does by default, so two
FIFO macros that nothing reads are not part of the design it compares, and
a netlist that keeps them fails its rtl check. The synthesis script no
longer keeps unread macros, and the 80-lane partition is laid out with the
12 macros that remain (ldec_partition_l80_route_3). The record error needs
a run with ``--record``.

4. Not checked
==============

The top was built on this partition (chert_ldec_l80_route_1 and _2) but
not signed off in full on it.
