..
   ---------------------------------------------------------------------------
   own_checks_1.rst : first runs of the project's own checks
   ---------------------------------------------------------------------------

==========================================
own_checks_1: first runs of the own checks
==========================================

1. Setup
========

The checks below cover what the sign-off command does not measure. Each was
run on the design as it stood (RTL at commit 828577e) and once on a copy that
was broken on purpose in ``build/checks/bad/``, to show that it fails. The
broken copies were never committed. The simulation checks run the
four-state simulator through ``make reset-xcheck``, ``make latency-check``
and ``make scan-shift``. The other two are plain scripts.

2. Results on the design
========================

The table below gives the figure of each check on the current design.

=============  =============================================  ============================  ========
Check          Input                                          Figure                        Result
=============  =============================================  ============================  ========
reset_xcheck   top RTL, both resets, each alone, traffic      0 unknown samples in 1,764    pass
                                                              clk and 149 pclk cycles
latency_check  top RTL, first layer of the converge case      7 cycles in all four          pass
                                                              instances (port register 6)
scan_shift     routed partition DEF (``make scan-shift``)     4 chains of 3,496 and 3,497   pass
                                                              flops, 0 wrong bits
slvt_share     routed partition DEF                           2.9% (placed 4.8%)            pass
slvt_share     top DEF                                        no placed DEF                 fail
ir_split       sign-off ir reports of both levels             no report                     fail
=============  =============================================  ============================  ========

3. Broken inputs
================

Each check was run once on a broken copy, with the results below.

=============  ==============================================  ==============================================
Check          Broken copy                                     What the check printed
=============  ==============================================  ==============================================
reset_xcheck   ``frame_staging.sv`` without the reset of       ``unknown: ingest_ready``, 1,627 unknown
               ``stg_full`` (``--swap``)                       samples from 78.12 ns, FAIL
latency_check  ``destination_select.sv`` with one register     ``u_partition_3`` 7 and 8 against 6 and 7 in
               more in partition 3 (``--swap``)                the others, FAIL
scan_shift     DEF with one flop's SI pin taken off its net    ``scan_out[2]: broken after 2496 flops``,
                                                               1,000 scan flops off every chain, FAIL
scan_shift     DEF with the same flop's CLK pin taken off      chain 2: 66 of 66 bits wrong, others 0, FAIL
slvt_share     routed DEF with 13,000 RVT cells made SLVT      28.8%, FAIL
ir_split       reports with a 1.00% drop in the partition's    partition 1.00% against 0.8%, FAIL
               voltage file
=============  ==============================================  ==============================================

The clock cut shows what the trace alone misses: the chain is whole in the
netlist, but it does not shift. Removing the reset of the DFI chip selects
was tried first for the reset check and was not caught, because those flops
take the scheduler's reset value in the cycles before their own reset acts.
A flop that holds its own state was needed to show the fault.

4. Not checked
==============

The reset and latency checks drop the RTL assertions, because these fire on
the first clock edge, while the reset synchronizers still hold unknown
values. The top's own scan chains (``scan_out[20:16]``) are not simulated
yet, since only the partition has a stitched DEF. The IR split has run only
on hand-made reports in the format that sign-off documents (the figures
``ir_drop_pct`` and ``ir_drop_mv`` and the per-net voltage files), never on
a real one.
