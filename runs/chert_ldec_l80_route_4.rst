..
   ---------------------------------------------------------------------------
   chert_ldec_l80_route_4.rst : 80-lane top on the 14-macro partition
   ---------------------------------------------------------------------------

=============================================================
chert_ldec_l80_route_4: 80-lane top on the 14-macro partition
=============================================================

1. Setup
========

The top was built again by ``make LANES=80 chert_ldec_l80-gds`` on the
partition of ldec_partition_l80_route_4 (99.468 x 145.80 um). The top's
outline follows the partition's abstract, so the die grew to
278.964 x 318.60 um (88,878 um2), and the spine's RAMs moved 6.858 um east
with the centre line (Chert-LDEC specification, section 7.5.4). No setting
changed. The bump feed points of the sign-off configuration were written
for the new die by ``scripts/bump_sources.py --level chert_ldec_l80
--die-def build/chert_ldec_l80/6_final.def`` (42 VDD and 42 VSS bumps).

A full sign-off run followed with four cores, beside the partition's run
and a CI run. It started before the bump feed points were rewritten, so
its drop figure rests on the 265 um die's VSS points.

2. Results
==========

The flow figures come from the stage reports at SS with the derates, the
final ones one corner a session, and the sign-off figures from the full
run.

===========================  ===============================================
Figure                       Result
===========================  ===============================================
Design area, placed          69,859 um2 (79%), overflow 0.093
Global route                 203 gcell edges over the adjusted capacity,
                             all with free tracks
Setup WNS, TNS (flow)        0.0 ps, 0.0 ns at every stage
Hold (flow, final)           +10.0 ps
ECO stage                    5 hold cells added on ingest inputs, 5 chain
                             heads listed
Router violations            0 (route and ECO)
Setup, sign-off, SS          +55.4 ps (u_apb_regs.core_req_addr[2] to
                             u_core_regs.core_resp_data[7])
Setup, sign-off, FF          +203.3 ps
Hold, sign-off, SS           +22.0 ps
Hold, sign-off, FF           +9.8 ps (u_spine_pipeline.destination_load[1]
                             to u_spine_pipeline.load_col_q[3][4])
Clock latency, port skew     403 ps, ports within 13.5 ps of the mean
Clock slew, TT               35.4 ps (limit 60)
Static drop                  1.29% (9.03 mV), limit 2.2%
Line and branch coverage     97.4% and 96.7%
Mutants, all and control     96.7% and 85%
SLVT share                   6.1% (own check)
===========================  ===============================================

The run passed 28 checks and failed two, both for the scratch folders it
ran in::

   FAIL  levels       0 of 1 items passed, 0 s
           fail ldec_partition_l80: no run of its own has judged this GDS
   FAIL  record       14 of 18 items passed, 0 s
           fail power_mw: 110.01, recorded as 546.32 (within 10.9)

The partition's own run wrote its report to a scratch folder, so the
top's run found no report that judged the partition's GDS and took the
partition's power as zero. Its record check compares with the figures of
the 63-macro product. Both are settled by the release run, in which the
partition's run writes its report where the top reads it and
``--record`` renews the figures.

The own checks on this build, with ``LANES=80``, passed. ::

   equiv-top         Verdict: EQUIVALENT (exit 0), 19 boxes compared at their pins
   scan-shift-top    PASS: 21 chains pass, 0 fail, 11 held buses
   latency-check     PASS: latency_check 7 cycles in every instance
   slvt-share        6.1% of the cells (partition 4.0%)
   check_flow        0 failed

The routed layout is ``chert_ldec_l80_route_4.png``, drawn by the flow from the final DEF.

3. Not checked
==============

The mutant survivors (6, 92, 93 and 95) are taken up in the bench's
records. Flat timing and the hand-off were not run on this build.
