..
   ---------------------------------------------------------------------------
   ldec_partition_signoff_1.rst : first sign-off run of the routed partition
   ---------------------------------------------------------------------------

===================================================
ldec_partition_signoff_1: sign-off of the partition
===================================================

1. Setup
========

The sign-off command ran on the partition of ``ldec_partition_final_3``
(RTL commit ed42693, outline 116.10 x 178.20 um, LVT clock tree) in two
parts, because the first part found the partition's bench description
naming a file that the top no longer has. The second part ran the checks
that the bench feeds, after the description was corrected. Coverage and
mutants are judged at the top, whose bench tests the partition where it
stands, and were not run here.

2. Results
==========

The checks and their outcome are listed below.

==========================================  =========  ==================================================
Checks                                      Outcome    Figures
==========================================  =========  ==================================================
lock, design, size, structure, grid         pass       40,098 cells of 126,000 planned by the limits
placement, macros, routing, antenna         pass       antenna not applicable on ASAP7
drc, lvs                                    pass       drc on 44 of 216 windows, stock markers not judged
equiv, rtl                                  pass       scan_en held at 0, scan outputs not compared
crossings, sdc, constrained, exceptions     pass
corners, parasitics, slack, clocks          pass       setup +22.3 ps, hold +8.2 ps
electrical                                  pass       13 of 13
bench                                       pass       the four partition copies, workload run
power                                       pass       133.05 mW at TT, workload run
ir                                          fail       VDD 1.196%, VSS 1.149% (limit 0.8%)
gatesim                                     fail       both netlists fail from all ones
==========================================  =========  ==================================================

The failing lines of the report are these::

   fail drop/VDD: 1.1959 % (at most 0.8), 8.37 mV at u_posterior_bank.g_macro[4].u_ram.u_macro (64.174, 160.608)
   fail drop/VSS: 1.1489 % (at most 0.8), 8.04 mV at u_posterior_bank.g_macro[4].u_ram.u_macro (64.174, 160.224)
   fail synth/test=workload,pclk_ns=1.25: fails from ones: %Error: unload.sv:195: Assertion failed in chert_ldec_tb.dut.u_unload.column_range

3. Causes
=========

The partition draws 133 mW on 0.0207 mm2, about 6.4 W/mm2, where the plan
assumed 2.3 W/mm2 for its grid. The worst drop sits at the top posterior
register file, farthest along its M5 straps from the M6 pins, and the M6
pins are only the two thirds of the tracks that the reservation leaves. The
grid needs denser or wider M5 straps over the lane groups and the register
files; that was not tried yet.

The gate-level runs start every flop at one. The top's RTL around the
partition netlist then runs its assertions in the two cycles before the
core reset synchronizer's output falls, and the unload's column-range
assertion sees a valid column 127. The three random starts passed. The
assertions are qualified by the synchronized reset, which cannot be trusted
before the synchronizer has filled.

4. Not run
==========

Coverage and mutants (judged at the top), rebuilt, record and faults. The
top level's own sign-off has not been run in full.
