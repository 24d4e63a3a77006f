..
   ---------------------------------------------------------------------------
   equiv_2.rst : equivalence proofs of the clean build
   ---------------------------------------------------------------------------

==============================================
equiv_2: equivalence proofs of the clean build
==============================================

1. Setup
========

``make equiv-partition`` and ``make equiv-top`` ran as in ``equiv_1`` on the
GDS-stage netlists of ``chert_ldec_route_2`` (commit 171830d), whose RTL is
that of commit 8c59e18, the last change to ``rtl/``.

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
   their pins alone: 19; instances dropped: 0 in the golden, 123134 in the
   candidate

The partition took 23 s and the top 19 s of wall time. The dropped
instances are the fill, decap and tap cells.

3. Not checked
==============

As in ``equiv_1``, the scan outputs are not compared and the scan enable is
held at 0. The top's proof treats an unknown of its RTL as any value, and
looks for no glitch on clocks or resets.
