..
   ---------------------------------------------------------------------------
   chert_ldec_signoff_2.rst : full sign-off run of the routed top
   ---------------------------------------------------------------------------

==============================================
chert_ldec_signoff_2: full sign-off of the top
==============================================

1. Setup
========

``signoff run signoff/chert_ldec.toml --record`` ran in full on the layout of
``chert_ldec_route_2`` (flow commit 171830d, RTL commit 8c59e18) with the
partition's own hand-off views, after the partition's first full run of
ldec_partition_signoff_2. It took 69 minutes, most of it in the mutant and
DRC checks, and wrote the run's main figures to ``runs/signoff.csv``.

2. Results
==========

26 checks passed and three failed. The table lists them with their figures.

===========================================  =========  =====================================================
Checks                                       Outcome    Figures
===========================================  =========  =====================================================
lock, design, size, structure                pass       36,496 synthesized cells, 7,846 registers
bench                                        pass       1,085.5 MB/s, 530.2 cycles an iteration, swap 144
coverage                                     pass       97.2% of lines, 96.4% of branches
mutants                                      pass       29 of 30 (96.7%), 16 of 20 in control (80%)
gatesim                                      pass       24 of 24 runs (synthesized and final, four starts)
equiv, rtl, crossings                        pass       2,531 crossings, every one listed
placement, macros, grid, routing             pass       utilization 80.5%, 0 router violations
drc, lvs                                     pass       0 violations, stock markers not judged
corners, parasitics, slack, clocks           pass       setup +26.2 ps (SS), hold +9.5 ps (FF); shift
                                                        setup +3.77 ns
electrical, constrained, exceptions, goals    pass
power                                        pass       650.9 mW at TT, 625.6 mW of it in the partitions
                                                        and RAMs
sdc                                          fail       DFI outputs in shift mode counted against the
                                                        mean arrival
ir                                           fail       VDD 7.18%, VSS 20.33% against 2.2%
levels                                       fail       the partition's own report says FAIL
===========================================  =========  =====================================================

The failing lines of the report are these::

   fail output_delay/shift: dfi_act_n, dfi_address[0], dfi_address[10] and 170 more: [0.4887, 4.989] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   fail drop/VDD: 7.1766 % (at most 2.2), 50.2 mV at u_partition_1 (235.318, 283.46)
   fail drop/VSS: 20.333 % (at most 2.2), 142 mV at u_partition_2 (76.839, 99.659)
   fail ldec_partition: build/signoff/ldec_partition/report.json says FAIL

3. Causes
=========

**DFI ports in shift mode.** The DFI row keeps its early clock branch in the
shift mode, so its ports count from the clock pin as in the functional
mode, where the limits already take them against the pin. The shift mode
had no such entry. An entry for the DFI ports in shift mode against the
pin, and the ``dfi_init_complete`` input counted from the pin in the shift
constraints as well, were made after this run (commit c4b034b). A
partial run of the sdc and slack checks on the same layout then passed
both (21 of 21 and 36 of 36); a first try without the input change failed
on ``dfi_init_complete`` alone.

**Top drop.** The die draws 650.9 mW on 0.1197 mm2, about 5.4 W/mm2,
where the plan assumed 2.3 W/mm2. The mesh repeats its M8 and M9 straps
only at the 45 um bump pitch, so each rail has one 1.6 um strap in 45 um on
each layer, and the VSS bumps sit on their M9 straps halfway between the
VSS M8 straps, 22.5 um of 1.6 um M9 from the nearest crossing. That is why
VSS drops three times as much as VDD. A mesh with M8 and M9 straps of
1.4 um every 5 um (a ninth of the bump pitch, so every bump still lands on
a strap of its rail) was built in a scratch folder from the flow of this
run with that change alone, and its power and drop were checked with the
partition's power given as its own run's 134.05 mW. The drop fell to
3.72% (VDD) and 3.57% (VSS), still above 2.2%. The worst points are then
the partitions and the spine's staging RAMs, whose M4 rails the spine's M5
straps cross only every 5.4 um, as the partition's RAMs were before
ldec_partition_grid_1. The median drop at the top's cells was 6.3 mV on
VDD and 13.4 mV on VSS. That build's flow setup was -18.8 ps at a
partition-to-shifter path. A second scratch build with the same mesh and
M5 straps every 1.8 um over the spine's RAMs met the flow's setup and hold
(+9.5 ps) and gave 3.72% and 3.57%: the RAMs improved by about 2 mV, and
the worst points stayed at the partitions (26 mV on VDD, 25 mV on VSS),
where sign-off places each partition's current. The VSS drop at the
top's own cells stays twice the VDD drop, and its cause was not found in
this session. Neither change was taken into the committed flow, whose
layout is the one this record signs off. The first build's lines::

   fail drop/VDD: 3.7156 % (at most 2.2), 26 mV at u_partition_1 (235.318, 283.46)
   fail drop/VSS: 3.5736 % (at most 2.2), 25 mV at u_partition_0 (76.839, 283.259)

**Levels.** The partition's first full run failed its mutant check, because
its bench ran the workload alone (ldec_partition_signoff_2).

4. Not run
==========

Nothing was skipped. Antenna rules do not exist on the kit, and no frozen
layout, rebuilt view or planted fault is configured.
