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
specification's uncertainty, from placement estimates up to the clock tree,
global routes at the route stage and extracted parasitics at the GDS stage.
Hold is the worst of both corners. Figures through the RAMs rest on their
typical-only views and are estimates.

============================  ====================  ==========  =========  =========  ========  ======  ========  ============
Run                           Level                 Stage       WNS (ps)   TNS (ns)   Hold      Ovfl    DRC       Area (um2)
============================  ====================  ==========  =========  =========  ========  ======  ========  ============
ldec_partition_place_1        ldec_partition        placement   -156.0     -356.6     -9.8 ps   0.099   not run   22,671 core
chert_ldec_place_1            chert_ldec            placement   0.0        0.0        -6.1 ps   0.093   not run   127,205 core
ldec_partition_place_2        ldec_partition        placement   -83.0      -246.4     -8.7 ps   0.099   not run   22,671 core
ldec_partition_cts_1          ldec_partition        clock       -154.9     -4.0       6.5 ps    0.099   not run   22,671 core
ldec_partition_route_1        ldec_partition        route       -182.4     -17.3      10.3 ps   0       0         22,671 core
ldec_partition_final_1        ldec_partition        GDS         -129.5     -3.3       9.5 ps    0       0         20,689 core
ldec_partition_final_2        ldec_partition        GDS         -0.5       -0.0005    6.7 ps    0       0         20,689 core
ldec_partition_final_3        ldec_partition        GDS         0.0        0.0        9.7 ps    0       0         20,689 core
chert_ldec_place_2            chert_ldec            placement   -71.9      -0.2       3.5 ps    0.095   not run   118,022 core
chert_ldec_cts_1              chert_ldec            clock       0.0        0.0        10.0 ps   0.095   not run   118,022 core
chert_ldec_grt_1              chert_ldec            route       -27.6      -0.8       10.1 ps   0       not run   118,022 core
chert_ldec_views_1            chert_ldec            route       -19.2      -0.1       10.0 ps   0       not run   118,022 core
chert_ldec_route_1            chert_ldec            GDS         0.0        0.0        9.7 ps    0       0         119,708 core
chert_ldec_signoff_1          chert_ldec            GDS         0.0        0.0        -230 ps   0       0         119,708 core
flat_timing_1                 both, flat            GDS         0.0        0.0        9.7 ps    0       0         119,708 core
ldec_partition_grid_1         ldec_partition        GDS         -2.3       -0.003     9.6 ps    0       0         20,689 core
chert_ldec_route_2            both                  GDS         0.0        0.0        9.8 ps    0       0         119,708 core
ldec_partition_signoff_2      ldec_partition        sign-off    +8.0       0.0        7.6 ps    0       0         20,689 core
chert_ldec_signoff_2          chert_ldec            sign-off    +26.2      0.0        9.5 ps    0       0         119,708 core
flat_timing_2                 both, flat            GDS         +28.7      0.0        9.4 ps    0       0         119,708 core
chert_ldec_route_3            both                  GDS         0.0        0.0        9.8 ps    0       0         119,708 core
ldec_partition_signoff_3      ldec_partition        sign-off    +8.0       0.0        7.6 ps    0       0         20,689 core
flat_timing_3                 both, flat            GDS         +28.7      0.0        9.4 ps    0       0         119,708 core
chert_ldec_signoff_3          chert_ldec            sign-off    +21.0      0.0        8.3 ps    0       0         119,708 core
release_1_0                   ldec_partition        sign-off    +8.0       0.0        7.6 ps    0       0         20,689 core
release_1_0                   chert_ldec            sign-off    +21.0      0.0        8.3 ps    0       0         119,708 core
release_1_0                   both, flat            GDS         +28.7      0.0        9.4 ps    0       0         119,708 core
ldec_partition_l80_place_1    ldec_partition_l80    placement   0.0        0.0        -11.0 ps  0.099   not run   14,085 core
ldec_partition_l80_route_1    ldec_partition_l80    route       0.0        0.0        11.0 ps   0       406       14,502 core
ldec_partition_l80_route_2    ldec_partition_l80    sign-off    +20.6      0.0        8.7 ps    0       0         14,502 core
ldec_partition_l80_route_3    ldec_partition_l80    sign-off    +8.7       0.0        3.3 ps    0       0         13,503 core
chert_ldec_l80_route_1        chert_ldec_l80        sign-off    +54.1      0.0        -3.7 ps   0       0         88,878 core
chert_ldec_l80_route_2        chert_ldec_l80        sign-off    +54.1      0.0        3.3 ps    0       0         88,878 core
chert_ldec_l80_route_3        chert_ldec_l80        sign-off    +40.1      0.0        9.4 ps    0       0         84,508 core
ldec_partition_l80_signoff_1  ldec_partition_l80    sign-off    +8.7       0.0        3.3 ps    0       0         13,503 core
chert_ldec_l80_signoff_1      chert_ldec_l80        sign-off    +40.1      0.0        9.4 ps    0       0         84,508 core
ldec_partition_l80_route_4    ldec_partition_l80    sign-off    +20.0      0.0        3.7 ps    0       0         14,502 core
chert_ldec_l80_route_4        chert_ldec_l80        sign-off    +55.4      0.0        9.8 ps    0       0         88,878 core
release_1_1                   ldec_partition        sign-off    +5.2       0.0        8.0 ps    0       0         20,689 core
release_1_1                   chert_ldec            sign-off    +40.1      0.0        2.9 ps    0       0         119,708 core
release_1_1                   ldec_partition_l80    sign-off    +20.0      0.0        3.7 ps    0       0         14,502 core
release_1_1                   chert_ldec_l80        sign-off    +55.4      0.0        9.8 ps    0       0         88,878 core
release_1_1                   both, flat (160)      GDS         +18.7      0.0        -0.6 ps   0       0         119,708 core
release_1_1                   both, flat (80)       GDS         +16.2      0.0        10.0 ps   0       0         88,878 core
release_1_1_1                 chert_ldec            sign-off    +40.1      0.0        7.5 ps    0       0         119,708 core
release_1_1_1                 both, flat (160)      GDS         +18.7      0.0        8.8 ps    0       0         119,708 core
release_1_2                   chert_ldec            sign-off    +36.2      0.0        10.1 ps   0       0         119,708 core
release_1_2                   chert_ldec_l80        sign-off    +62.0      0.0        10.0 ps   0       0         88,878 core
release_1_2                   both, flat (160)      GDS         +18.7      0.0        5.4 ps    0       0         119,708 core
release_1_2                   both, flat (80)       GDS         +16.2      0.0        10.4 ps   0       0         88,878 core
release_1_3                   chert_ldec            sign-off    +28.3      0.0        9.8 ps    0       0         119,708 core
release_1_3                   chert_ldec_l80        sign-off    +14.7      0.0        10.6 ps   0       0         88,878 core
release_1_3                   both, flat (160)      GDS         +15.7      0.0        9.8 ps    0       0         119,708 core
release_1_3                   both, flat (80)       GDS         +5.1       0.0        10.4 ps   0       0         88,878 core
============================  ====================  ==========  =========  =========  ========  ======  ========  ============

The 80-lane route rows give the timing-only sign-off figures, with their
worst hold, and route_1 of the partition gives the violations that the
router left. The overflow column gives the global placer's final overflow
for runs that stop before global routing, and the global router's overflow
beyond the real track capacity for the others. The route row gives the
violations of its clean trial. The sign-off rows and the second flat timing
row give the worst slack itself, positive where it is met, where the flow
rows give the worst negative slack. The grid row is the scratch build with
the committed grid, before hold repair kept the setup margin. The route_3
row gives the final stage's slack one corner a session, after the ECO
stage. The release_1_0 rows come from the clean rebuild of release 1.0,
whose layouts equal those of chert_ldec_route_3.

2. Other records
================

The records of runs that are not layout runs are listed below.

=========================  ==================================================================
Record                     Content
=========================  ==================================================================
handoff_1                  the first ``make handoff`` on the layouts of chert_ldec_route_3
column_latency_fail_1      the latency check seen to fail on a copy with one late slice
ci_1                       ``.ci/run`` from a clean clone, 3,722 s, 14 steps pass
ci_2                       the parallel ``.ci/run`` from a clean clone, 2,609 s, 17 steps pass
ci_3                       the same with every thread count set, 2,789 s on a busy machine, 17 pass
ci_4                       CI of commit 8800cd9 beside four sign-off runs, 3,670 s, 17 pass
ci_5                       CI of commit 764e6cd on an idle machine, 3,182 s, 17 pass
release_1_0                clean ``make signoff`` and ``make handoff`` of release 1.0
release_1_0_1_try_1        sign-off of the 1.0.1 layouts: partition PASS, top FAIL on run order
release_1_0_1              clean ``make signoff``, release runs and ``make handoff`` of 1.0.1
release_1_1                clean ``make signoff``, release runs and ``make handoff`` of both products
release_1_1_1              the same for 1.1.1, the tops' ECO stage reading the SDC after extraction
release_1_2                the same for 1.2, the tops' RTL mended at resets and crossings
release_1_3                the same for 1.3, power-on answered by the core
mutants_1_3                both tops' mutant runs at 9a8ea93, the bad-target mutant caught
flat_timing_l80_1          the 80-lane levels timed flat with the project's SDC, both modes pass
=========================  ==================================================================

