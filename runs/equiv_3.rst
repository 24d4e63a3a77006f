..
   ---------------------------------------------------------------------------
   equiv_3.rst : equivalence proofs with the DFI pins held in scan
   ---------------------------------------------------------------------------

=======================================================
equiv_3: equivalence proofs, DFI pins held in scan mode
=======================================================

1. Setup
========

``make equiv-partition`` and ``make equiv-top`` ran as in ``equiv_2`` on the
GDS-stage netlists of ``chert_ldec_route_3``, whose top RTL holds the DFI
outputs in scan mode (commit f693229). The partition ran at commit ae83a3d,
and the top again on its final layout (commit 24b4193, after the ECO
stage).

2. Results
==========

Both proofs ended equivalent, with exit 0. The verdict lines are these. ::

   ldec_partition: netlist of stage 6_final
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 14; instances dropped: 0 in the
   golden, 59839 in the candidate
   chert_ldec: netlist of stage 6_final
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
   ... golden_x: dont_care (an x in the golden may be any value); control_rule:
   off (glitches on clocks and resets are not looked for); boxes, compared at
   their pins alone: 19; instances dropped: 0 in the golden, 120388 in the
   candidate

``scan_mode`` is not held in either proof, so the gates that hold the DFI
outputs are compared in both of its states.

3. Not checked
==============

As in ``equiv_2``, the scan outputs are not compared and the scan enable is
held at 0.
