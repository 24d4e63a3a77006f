..
   ---------------------------------------------------------------------------
   handoff_1.rst : hand-off views of both levels
   ---------------------------------------------------------------------------

==========================================
handoff_1: hand-off views of both levels
==========================================

1. Setup
========

``make handoff`` built ``build/handoff/`` from the final databases of
``chert_ldec_route_3``, which passed sign-off in ``ldec_partition_signoff_3``
and ``chert_ldec_signoff_3``. Before it writes anything, the target checks
that the two final DEFs, both GDS files, the partition's abstract and
Liberty views and the four SDC files have the checksums that the two
sign-off reports list, and that both reports passed (13 files). The top's
abstract, netlist and Liberty are written from its final database, and
the other views are copied unchanged. The target wrote these lines into
``build/handoff/MANIFEST``::

   commit  e23d2c59745bc4e6a83af0b75a9e1a1fe4be9c22
   tree    not clean, 17 paths differ from the commit
   written 2026-12-21 23:52 UTC

The tree was not clean, because the hand-off target's own files were not
yet committed and other documents had uncommitted changes.

2. Views
========

The table lists each file of the hand-off with its size from the manifest
and its source.

=============================================  ===========  =============================================
File                                           Bytes        Source
=============================================  ===========  =============================================
``chert_ldec/chert_ldec.gds``                  173,252,246  ``6_final.gds``, merged with the partition
``chert_ldec/chert_ldec.lef``                  97,036       abstract of ``6_final.odb``
``chert_ldec/chert_ldec_slow.lib``             1,038,495    timing model of ``6_final.odb``, SS
``chert_ldec/chert_ldec_typical.lib``          1,047,045    timing model of ``6_final.odb``, TT
``chert_ldec/chert_ldec_fast.lib``             1,061,380    timing model of ``6_final.odb``, FF
``chert_ldec/chert_ldec.v``                    7,267,754    ``6_final.odb`` without fill, decaps and taps
``chert_ldec/chert_ldec.spef``                 134,619,364  ``6_final.spef``
``chert_ldec/chert_ldec.func.sdc``             6,871        ``constraints/``
``chert_ldec/chert_ldec.shift.sdc``            5,719        ``constraints/``
``chert_ldec/chert_ldec_budgets.txt``          76,871       ``scripts/budgets.py``
``chert_ldec/chert_ldec_pins.txt``             29,749       ``scripts/pin_order.py``
``ldec_partition/ldec_partition.gds``          66,398,314   ``6_final.gds``
``ldec_partition/ldec_partition.lef``          1,602,774    the partition flow's abstract
``ldec_partition/ldec_partition_slow.lib``     2,019,339    the partition flow's view, SS
``ldec_partition/ldec_partition_typical.lib``  2,060,876    the partition flow's view, TT
``ldec_partition/ldec_partition_fast.lib``     2,028,707    the partition flow's view, FF
``ldec_partition/ldec_partition.v``            6,206,437    the partition flow's netlist
``ldec_partition/ldec_partition.spef``         60,734,889   ``6_final.spef``
``ldec_partition/ldec_partition.func.sdc``     3,047        ``constraints/``
``ldec_partition/ldec_partition.shift.sdc``    2,335        ``constraints/``
``ldec_partition/ldec_partition_budgets.txt``  151,978      ``scripts/budgets.py``
``ldec_partition/ldec_partition_pins.txt``     64,490       ``scripts/pin_order.py``
=============================================  ===========  =============================================

The top's abstract blocks every layer over the whole outline, because the
top routes up to M7 and carries its power mesh on M8 and M9. Its supply
pins are VDD and VSS. The pin order and budget files begin with a line
that names the script and its inputs. The partition's pin order checked
the top's four instances against its DEF COMPONENTS::

   pin_order: chert_ldec 373 signal pins (178 south, 195 north)
   pin_order: ldec_partition 742 signal pins (742 west), 4 instances agree

``u_partition_0`` and ``u_partition_2`` are placed MY (FN in the DEF) with
their pins on the east edge, and ``u_partition_1`` and ``u_partition_3``
are placed R0 with their pins on the west edge. Every copy faces the spine
in the block's own south-to-north order. Every port of both levels has a
budget, a clock or a case value in each mode::

   budgets: chert_ldec func: 373 ports, apb 4000 (mean), dfi 455 (pin), ingest 375 (mean), scan 100 (mean), scan 150 (mean), scan 4000 (mean)
   budgets: chert_ldec shift: 373 ports, apb 4000 (mean), dfi 4000 (mean), ingest 4000 (mean), scan 4000 (mean)
   budgets: ldec_partition func: 742 ports, control 580 (mean), datapath 580 (mean), reset 580 (mean), scan 580 (mean)
   budgets: ldec_partition shift: 742 ports, control 4000 (mean), datapath 4000 (mean), reset 4000 (mean), scan 4000 (mean)

3. DFI clock to output
======================

Each corner of the top's Liberty was written in a session of its own from
the functional SDC without ``set_driving_cell``, with propagated clocks,
the top's SPEF and the partition's Liberty of the same corner. The DFI
outputs carry no reference pin, so their arcs count from the ``clk`` pin
and include the early branch. The session then compares each DFI arc at
the clock pin's slew and a 4 fF load with the arrival that the routed
database reports at the port, derates off, because the model holds none.
The comparison fails beyond 2 ps or where an arc is no longer than the
clock insertion of its launching register.

The table below gives the figures of the three sessions, late and early,
over the 173 clocked DFI outputs. The two ``dfi_odt`` bits are tied low
and have no clocked path.

=======  ====================  ====================  ======================  ==================
Corner   Late arc (ps)         Early arc (ps)        Late insertion (ps)     Database agrees
=======  ====================  ====================  ======================  ==================
SS       164.4 to 223.9        157.8 to 213.4        78.9 to 84.8            within 0.3 ps
TT       125.2 to 161.4        120.8 to 154.8        62.8 to 68.8            within 0.3 ps
FF       103.8 to 128.3        100.5 to 123.4        54.5 to 60.7            within 0.2 ps
=======  ====================  ====================  ======================  ==================

The slowest arc is ``dfi_wrdata_en`` rising, 223.9 ps at SS, of which
83.3 ps is the clock's insertion to its register. ``dfi_act_n`` rises
207.3 ps after the clock pin in the view and 207.1 ps in the database,
which gives 217.5 ps once the SDC's 1.05 late derate is applied, as the
chip's timer will do. The fast view has the FF figures, so no slow
clock-to-output reached it.

4. Read-back
============

Every view was read back once by its consumer: the LEF and Liberty views
by the place-and-route tool, the netlist, SPEF and each mode's SDC by its
timer at SS, and the GDS by KLayout's Python module. The top's netlist
was linked against the partition's hand-off abstract and slow Liberty.
The read-back printed these lines::

   readback: chert_ldec lef PASS chert_ldec.lef, 312.228 x 383.400 um, 373 signal pins, supply pins VDD power, VSS ground
   readback: chert_ldec liberty slow PASS chert_ldec_slow.lib, cell chert_ldec with 373 pins
   readback: chert_ldec liberty typical PASS chert_ldec_typical.lib, cell chert_ldec with 373 pins
   readback: chert_ldec liberty fast PASS chert_ldec_fast.lib, cell chert_ldec with 373 pins
   readback: chert_ldec netlist PASS chert_ldec.v, 61156 instances, 4 of ldec_partition
   readback: chert_ldec spef PASS chert_ldec.spef, every loaded driver of 63758 nets annotated, 78 without loads left out
   readback: chert_ldec sdc func PASS chert_ldec.func.sdc, clocks clk, pclk, worst setup +14.4 ps, worst hold +20.9 ps at SS
   readback: chert_ldec sdc shift PASS chert_ldec.shift.sdc, clocks clk, pclk, worst setup +3528.7 ps, worst hold +20.9 ps at SS
   readback: chert_ldec gds PASS chert_ldec.gds, top cell chert_ldec, 312.228 x 383.446 um, 1023405 instances, 4 of ldec_partition (2 R0, 2 mirrored), each equal to its own GDS with 659338 instances and 501312 shapes
   readback: ldec_partition lef PASS ldec_partition.lef, 116.100 x 178.200 um, 742 signal pins, supply pins VDD power, VSS ground, all on the west edge, 33 M6 windows of 1.80 um free
   readback: ldec_partition liberty slow PASS ldec_partition_slow.lib, cell ldec_partition with 742 pins
   readback: ldec_partition liberty typical PASS ldec_partition_typical.lib, cell ldec_partition with 742 pins
   readback: ldec_partition liberty fast PASS ldec_partition_fast.lib, cell ldec_partition with 742 pins
   readback: ldec_partition netlist PASS ldec_partition.v, 48256 instances
   readback: ldec_partition spef PASS ldec_partition.spef, every loaded driver of 50399 nets annotated, 78 without loads left out
   readback: ldec_partition sdc func PASS ldec_partition.func.sdc, clocks clk, worst setup +4.0 ps, worst hold +23.7 ps at SS
   readback: ldec_partition sdc shift PASS ldec_partition.shift.sdc, clocks clk, worst setup +5751.0 ps, worst hold +23.7 ps at SS
   readback: ldec_partition gds PASS ldec_partition.gds, top cell ldec_partition, 116.196 x 178.246 um, 659338 instances
   18 passed, 0 failed

The 78 drivers without parasitics at each level are unused adder carry
outputs and RAM data outputs, which have no load. The slack figures show
that each SDC constrains its netlist and are not sign-off figures. They
differ from the sign-off runs (top +21.0 ps, partition +8.0 ps), and the
difference was not traced.

5. Checks seen to fail
======================

The read-back was run once on a copy of the hand-off whose partition
abstract was cut off after 800,000 of its 1,602,774 bytes, with every
other view linked to the good one (``make handoff-readback
HANDOFF=/tmp/handoff_bad``). The LEF reader stopped at the early end of
the file. The top's timer reads the same abstract for its four partitions,
so its netlist failed in both modes as well, and the target failed::

   readback: chert_ldec netlist FAIL on a read error, see /tmp/handoff_bad/work/readback_chert_ldec_timing_func.log
   readback: chert_ldec netlist FAIL on a read error, see /tmp/handoff_bad/work/readback_chert_ldec_timing_shift.log
   readback: ldec_partition lef FAIL on a read error, see /tmp/handoff_bad/work/readback_ldec_partition_lef.log
   13 passed, 3 failed

A session that fails ends there, so the top's SPEF and SDC were not read
in that run.

Each of the target's other checks was run once on a bad input: a copy of
the top's sign-off report with the final DEF's checksum changed, a copy of
the top DEF with ``u_partition_1`` placed FS, another with it moved to
x = 0, and the partition's functional SDC without its ``scan_out`` delays.
They failed as follows::

   handoff: build/chert_ldec/6_final.def is not the one that /tmp/hv/report_bad.json passed
   pin_order: u_partition_1 is placed FS, which the pin order does not cover
   pin_order: the pins of u_partition_1 do not face the middle of the top
   budgets: no budget for scan_out[0] (func), scan_out[1] (func), scan_out[2] (func), scan_out[3] (func)

The DFI comparison of section 3 was not run on a bad input.

6. Run time
===========

The whole target took 1 min 23 s in the recorded run and up to 1 min 48 s
in three earlier runs that passed, with one place-and-route session of
eight threads at a time. The checksums and copies take about 10 s, the
top's abstract 5 s, each of its Liberty views 15 to 20 s, the pin order and
budget scripts 11 s, and the read-back 30 s.

7. Not checked
==============

The SDC files of both levels source the sign-off command's SDC helper
from ``/opt/signoff`` for ``at_mean_arrival``, so a timer without that
file can't read them as they stand. The top's supply pins are the strap
ends that its DEF lists on M1, M2, M6, M8 and M9, not the bump pads, which
are not drawn. The final databases and SPEF files are not in the sign-off
reports, so they are tied to the checked DEFs only by the final stage that
wrote them together. The top's Liberty gives ``scan_en`` setup and hold
checks against both clocks, because the flow reads the functional SDC
with ``scan_en`` free, as it did for the partition's views. The timing
model leaves out path exceptions with ``-to``, which are the crossing
bounds inside the top. The pin order files give the supply pins by layer
and shape count rather than shape by shape. The read-back times SS alone,
and the DFI comparison is made at one slew and one load.
