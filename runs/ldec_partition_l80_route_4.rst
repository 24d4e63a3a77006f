..
   ---------------------------------------------------------------------------
   ldec_partition_l80_route_4.rst : 80-lane partition with all 14 macros
   ---------------------------------------------------------------------------

=================================================================
ldec_partition_l80_route_4: 14 macros, every FIFO macro in use
=================================================================

1. Setup
========

At 80 lanes pass h now keeps its FIFO words in elements 20h to 20h+19
through the macros' write mask, and a pop reads the half of its pass
(Chert-LDEC specification, section 3.11). All five FIFO macros are written
and read, so synthesis keeps them: 22,101 cells and 7,506 registers, 154
and 3 more than run ldec_partition_l80_route_3, with 14 macros. The
160-lane netlist of the same RTL is byte-identical to that of release
1.0.1.

The outline went back to the 99.468 x 145.80 um of run
ldec_partition_l80_route_2, which had held the same 14 macros. The west
column at 49.194 um holds four posterior and FIFO pairs, and the fifth
pair stands above the message RAMs at 81.594 um (section 7.5.2). The block
was built by ``make LANES=80 ldec_partition_l80-gds ldec_partition_l80-views``
in one pass, and a full sign-off run followed with four cores, beside the
top's run and a CI run::

   signoff run signoff/ldec_partition_l80.toml -j 4 --out <scratch>/p80_2

2. Results
==========

The flow figures come from the stage reports at SS with the derates, and
the sign-off figures from the full run.

===========================  ===============================================
Figure                       Result
===========================  ===============================================
Outline                      99.468 x 145.80 um (14,502 um2), aspect 1.466
Design area, placed          8,659 um2 (59.7%), overflow 0.100
Design area, tree            8,822 um2 (60.8%)
Design area, global route    8,891 um2 (61.3%)
Routed utilization           61.3% (cells 4,637 + macros 4,254 um2)
Global route                 835 gcell edges over the adjusted capacity,
                             all with free tracks
Router violations            0
Setup WNS, TNS (flow, SS)    0.0 ps, 0.0 ns
Hold (flow, SS and FF)       +9.3 ps
Setup, sign-off, SS          +20.0 ps (push_pass to FIFO 0's write mask)
Setup, sign-off, FF          +123.7 ps
Hold, sign-off, SS           +19.6 ps
Hold, sign-off, FF           +3.7 ps (ctl_ld_valid to ld_valid)
Clock latency, skew (SS)     213 ps, 48 ps
Power (TT, workload)         128.1 mW, of it 115.0 mW in macros
Static drop                  0.72% (5.01 mV), limit 0.8%
SLVT share                   4.0% (own check)
Mutants, all and control     93.3% and 95%
===========================  ===============================================

The run passed 27 checks and failed one::

   FAIL  record       12 of 17 items passed, 0 s
           fail core_area_um2: 14502, recorded as 13502 (within 270)
           fail power_mw: 128.12, recorded as 109.24 (within 2.18)
   SIGNOFF FAIL ldec_partition_l80 (not signed off): 27 passed; failed: record

The record check compares the run with the figures that
``runs/signoff.csv`` holds for the 12-macro block, and a run with
``--record`` renews them. Power rose by 18.9 mW because the two FIFO
macros are now in the block, and every FIFO push and pop reaches them
with the other three.

The own checks on this build, with ``LANES=80``, passed. ::

   check-floorplan   0 failed (routed utilization 61.3%, aspect 1.466, 564 pins west)
   check_flow        0 failed
   scan-shift        PASS: scan_shift ldec_partition_l80: 4 chains pass, 0 fail
   equiv-partition   Verdict: EQUIVALENT (exit 0), 14 boxes compared at their pins

The routed layout is ``ldec_partition_l80_route_4.png``, drawn by the flow from the final DEF.

3. Not checked
==============

Hold at FF on the port inputs (+3.7 ps) stands close to zero, and is
judged again flat with the top. The surviving mutants 10, 14 and 102 sit
in the lanes' parity check, outside the FIFO change, and were not shown
equivalent in this run.
