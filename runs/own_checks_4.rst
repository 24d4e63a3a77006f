..
   ---------------------------------------------------------------------------
   own_checks_4.rst : own checks on the build with the new top grid
   ---------------------------------------------------------------------------

=======================================================
own_checks_4: own checks with the DFI pins held in scan
=======================================================

1. Setup
========

The own checks ran by their make targets on the layouts of
``chert_ldec_route_3``: the RTL checks and the partition's scan shift at
commit ae83a3d, and the top's scan shift and SLVT share again on its final
layout (commit 24b4193, with the ingest leaves moved and the ECO stage). The top's scan shift simulation
now also samples the DFI outputs in every shift cycle against the values
that scan mode must hold (Chert-LDEC interface specification, section 1).

2. Results on the design
========================

The table gives the figure of each check.

===============  ===========================================  ================================  ======
Check            Input                                        Figure                            Result
===============  ===========================================  ================================  ======
reset_xcheck     top RTL, both resets, each alone, traffic    0 unknown samples in 1,764 clk    pass
                                                              and 149 pclk cycles
latency_check    top RTL, first layer of the converge case    7 cycles in all four instances    pass
scan_shift       routed partition DEF                         4 chains of 3,496 and 3,497       pass
                                                              flops, 0 wrong bits
scan_shift_top   routed top and partition DEFs                21 chains, 0 wrong bits; 11 DFI   pass
                                                              buses held in 3,561 cycles
slvt_share       routed DEFs of both levels                   partition 2.9%, top 17.8%         pass
flow check       top, stage 6_final, one corner a session     0 of 9 items failed               pass
===============  ===========================================  ================================  ======

The IR split reads both levels' sign-off reports and is recorded with the
top's full run.

3. Broken input
===============

The held-output part of the scan shift simulation ran once on the top of
``chert_ldec_route_2``, whose DFI outputs still followed their registers in
scan mode. Every chain passed, and the check failed as it should. ::

   PASS scan_in[20] to scan_out[20]: 462 + 0 flops, 462 + 0 inversions (top + partition), clock pclk; 3100 bits checked, 0 wrong
   FAIL held outputs: 11 buses checked in 3561 cycles, 30293 wrong
   fault: held outputs left their scan-mode values in 30293 of 3561 cycles
   FAIL: scan_shift chert_ldec: 21 chains pass, 0 fail

The fault line of that run counted wrong samples against cycles. It now
gives them against the 39,171 samples (11 buses in 3,561 cycles).

4. Not checked
==============

The scan shift simulation has no cell delays, so it says nothing about hold
in the shift mode. The held outputs are checked with ``scan_en`` high only,
as the shift mode holds it.
