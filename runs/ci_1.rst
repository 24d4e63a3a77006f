..
   ---------------------------------------------------------------------------
   ci_1.rst : the CI command from a clean clone, timed
   ---------------------------------------------------------------------------

=========================================
ci_1: the CI command from a clean clone
=========================================

1. Setup
========

The test command ``.ci/run`` ran once at commit d34e3cf, in a fresh clone
with an empty build folder and an empty ``HOME``, on this machine's 15
cores. The full sign-off run release_1_0 ran beside it in another clone for
the whole time, so the figure is a busy machine's. It is the first run of
the command with coverage and mutants in the partition's step.

2. Result
=========

Every step passed. The command took 3,722 s (62 minutes), against CI's
limit of 180 minutes. The command's last lines are these::

   steps open by the pending list: 0
   14 passed, 0 failed

The steps and their main lines are listed below.

==================  ============================================================
Step                Main lines
==================  ============================================================
partition-design    lock, design, bench (762 s), coverage (903 s) and mutants
                    (1,035 s) pass; survivors 14, 20 and 97
partition-flow      setup WNS 0.0 ps, hold 10.0 ps at global route, 0 router
                    violations
partition-early     placement, exceptions, constrained and sdc pass on 4_cts
partition-check     floorplan check, every item passes, routed utilization
                    61.3%
top-design          lock, design, bench (928 s), coverage (1,041 s) and mutants
                    (1,533 s) pass; survivors 6, 94, 96, 98 and 105
top-flow            6_final one corner a session: WNS 0.0 ps, hold 9.8 ps,
                    0 router violations after 5_3_eco
top-early           placement, exceptions, constrained and sdc pass
partition-equiv     proved
top-equiv           proved
reset-xcheck        PASS
latency-check       7 cycles in every instance
scan-shift          4 chains pass, 0 wrong bits
scan-shift-top      21 chains pass, DFI outputs held in 3,561 cycles
slvt-share          at most 28% of the cells
==================  ============================================================

The sign-off command's times are those of its own report lines, counted
from each step's start. The top's mutant 22 is caught here: it is no longer
among the survivors.

3. Not checked
==============

The time was measured on this machine, not by the CI service, and with a
second full run beside it. The CI service's own figure for the previous
scope, without the partition's coverage and mutants, was 2,917 s.
