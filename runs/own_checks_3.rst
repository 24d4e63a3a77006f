..
   ---------------------------------------------------------------------------
   own_checks_3.rst : own checks on the clean build, and the flow check
   ---------------------------------------------------------------------------

=================================================
own_checks_3: own checks on the clean build
=================================================

1. Setup
========

The own checks ran by their make targets on the layouts of
``chert_ldec_route_2`` (commit 171830d, RTL of commit 8c59e18). The flow
check (``scripts/check_flow.py``), which CI runs after each level's detailed
route, was extended in this session with counts that the stage reports now
carry.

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
scan_shift_top   routed top and partition DEFs                21 chains, 0 wrong bits           pass
slvt_share       routed DEFs of both levels                   partition 2.9%, top 13.3%         pass
ir_split         sign-off reports of both levels              partition 0.44%, top 20.33%       fail
flow check       partition, stage 6_final                     0 of 9 items failed               pass
flow check       top, stage 6_final                           0 of 9 items failed               pass
===============  ===========================================  ================================  ======

The flow check fails on negative setup or hold slack, an endpoint without a
timing check, a warning of the constraint check (no clock, loops,
unconnected generated clocks), an illegal cell or macro, an open by metal,
an unconnected supply net, a constraint that matches nothing in any stage
log, and a router violation. An endpoint that only a max-delay bound from an
asynchronous input times counts as constrained: the five reset
synchronizers' first stages are such endpoints.

3. Broken inputs
================

The new parts of the flow check were run once on broken inputs, with the
results below.

=================  ==============================================  ======================================
Check              Broken input                                    What the check printed
=================  ==============================================  ======================================
flow check         stage report with 12 unconstrained endpoints    ``FAIL unconstrained``, ``FAIL wiring
                   and 3 opens, a stage log with a warning that    faults``, ``FAIL unmatched
                   a pin was not found                             constraints``, 3 failed
flow check         a report from before the counts existed         5 items with no figure in the
                                                                   report, FAIL
endpoint count     top's final stage with a false path to a        unconstrained endpoints 1
                   reset synchronizer's first stage
=================  ==============================================  ======================================

The IR split had run only on hand-made reports before. On the first real
ones it stopped with a type error, because a check's own figures in the
report carry their value in a table. It now reads both forms and fails on
the top's share, which is listed as open.

4. Not checked
==============

The scan shift simulation has no cell delays, so it says nothing about hold
in the shift mode.
