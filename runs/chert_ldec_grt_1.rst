..
   ---------------------------------------------------------------------------
   chert_ldec_grt_1.rst : first global route of the top level
   ---------------------------------------------------------------------------

==========================================
chert_ldec_grt_1: first top global route
==========================================

1. Setup
========

The top was rebuilt from synthesis through placement, the clock tree and
global routing with the RTL that takes the core and power-on resets into
registers of the DFI row. The partition stood in as views written by its
own flow from its final database (abstract, slow and fast Liberty). The
global route ran first with the common stage, then with the top's own
stage (``flow/chert_ldec.grt.tcl``), both on the same clock tree database.

2. Results
==========

The lines below come from the stage reports at SS with the 5% derates, for
the last run with the committed scripts. Placement is timed with ideal
clocks and the others with propagated clocks.

::

   3_place  wns max -122.9   tns max -488.3    worst slack min 0.7   SLVT 7.1%
   4_cts    wns max 0.0      tns max 0.0       worst slack min 10.0  SLVT 14.6%
   5_1_grt  wns max -27.6    tns max -818.2    worst slack min 10.1  SLVT 21.6%
   [INFO GRT-9010] 422 gcell edges exceed the adjusted capacity by 437 tracks; all have free tracks.
   [INFO GRT-9010] 1629 gcell edges exceed the adjusted capacity by 1944 tracks; all have free tracks.

The placement figure is again the ``scan_en`` paths into the partitions
(section 3 of the record of ``chert_ldec_place_2``). No edge exceeds its
real track count, so the overflow beyond the real capacity is zero, both
at the first route and after repair. The edges over the adjusted capacity
(a quarter of every layer held back) lie in the spine between x = 120 and
200 um and y = 160 and 280 um, around the staging RAMs and the edge table,
where the shifter's destination slices, the load path and the sequencer
meet. The worst setup paths at the route stage are the scrub log queue and
a destination slice of the shifter, at -27.6 ps, inside the 42 ps (5% of
the period) allowed before extraction. Repair added 17,410 buffers for
slew, most of them on nets into or over the partitions, and 828 hold
cells.

3. Causes and fixes
===================

The common route stage took the same clock tree database from 0.0 to
-933 ps. Three causes were found, each tried on that database.

``scan_en`` is left free in the flow, and the stage timed its setup paths
to every scan flop against the mean clock arrival. Repair chased them
(``The worst path runs from scan_en to u_apb_regs.apb_pready$_DFF_P_/SE``)
and strung buffers into real paths. The top's stage cuts them for setup,
as the clock tree stage does, because both sign-off modes hold ``scan_en``
by case analysis.

The tree was built on M5 wire estimates, but the stage routed clocks from
M2 up. The spine's registers then came 120 to 185 ps later while the
partitions' pins moved 20 to 80 ps, which broke the balance to the
partitions. The top now routes its clocks from M5 up, which held the
shift to 85 to 130 ps.

The last repair of the common stage fixes slews after hold repair, and at
the top it found 3,655 nets into or over the partitions with slews over
their limits. Its 8,557 buffers came after the last setup repair and took
setup from -15 ps to -510 ps. The top's stage repairs slews first, then
setup, hold, slews with the margin, and setup again.

The table below gives the tries on the same clock tree database.

==========================================  ============  ============
Route stage                                 WNS (ps)      TNS (ns)
==========================================  ============  ============
common stage                                -933.1        -2,286.4
``scan_en`` setup paths cut                 -309.6        -107.9
and clocks routed from M5 up                -510.5        -183.1
and slews repaired before setup as well     -34.4         -0.2
==========================================  ============  ============

The DFI row's reset registers, added in the RTL for this run, moved the
skew problem of the first tree onto two flops. The power-on reset's path
into the row then missed at the clock tree::

   u_core_regs.stat_init_complete$_SDFF_PP0_/D  911.99  1040.00  -128.01 (VIOLATED)
   u_dfi_outputs.row_por_n$_DFF_P_/D            911.00  1022.52  -111.51 (VIOLATED)

Both reset synchronizers' last stages now take their clock two levels up
their branch, and the stage met with hold at +10 ps.

4. Not checked
==============

Slack at the route stage comes from global route estimates, not
extraction. Detailed routing, DRC, antennas and the power grid's drop were
not run. The partition's views changed between runs while its flow was
being revised, so runs a few minutes apart differ by up to 100 ps at the
route stage. The partition has no typical view, so the early sign-off run
took its typical Liberty from the placed partition.
