..
   ---------------------------------------------------------------------------
   runs.rst : table of layout runs that decided something
   ---------------------------------------------------------------------------

====
Runs
====

1. Run table
============

Each row is one run of the flow that decided something, with its figures at
the stage it reached. Slack is at SS with the 5% derates and the
specification's uncertainty, from placement estimates (no parasitics). Figures
through the RAMs rest on their typical-only views and are estimates.

======================  ==============  =========  ============  =========  ========  =====  ========  =============
Run                     Level           Stage      WNS (ps)      TNS (ns)   Hold      Ovfl   DRC       Area (um2)
======================  ==============  =========  ============  =========  ========  =====  ========  =============
ldec_partition_place_1  ldec_partition  placement  -156.0        -356.6     -9.8 ps   0.099  not run   22,671 core
chert_ldec_place_1      chert_ldec      placement  0.0           0.0        -6.1 ps   0.093  not run   127,205 core
chert_ldec_place_2      chert_ldec      placement  -71.9         -0.2       3.5 ps    0.095  not run   118,022 core
chert_ldec_cts_1        chert_ldec      clock      0.0           0.0        10.0 ps   0.095  not run   118,022 core
======================  ==============  =========  ============  =========  ========  =====  ========  =============

The overflow column gives the global placer's final overflow, because no run
has reached global routing yet.
