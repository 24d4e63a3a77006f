..
   ---------------------------------------------------------------------------
   release_1_1_1.rst : clean sign-off, release runs and hand-off of 1.1.1
   ---------------------------------------------------------------------------

=========================================================
release_1_1_1: sign-off and hand-off of both products
=========================================================

1. Change
=========

Release 1.1 left flat timing of the 160-lane product short of hold at FF by
0.6 ps on ``u_ingest.pin_data_q[50]`` and ``[10]``. The cause was traced
on the release 1.1 layout. The SDC's port budgets count from the register
whose clock arrival is nearest the mean when the SDC is read. The tops'
ECO stage read the SDC before its extraction, and chose a shifter register
(``u_cyclic_shifter.u_destination_0.lane_wdata[139]``) that arrives
258 to 263 ps after the clock at FF, where sign-off chooses
``u_unload.unit_q[7][9]`` at 243.6 ps. The stage therefore read those
inputs at 20.3 and 20.9 ps of hold and added nothing, while sign-off read
+8.5 and +10.5 ps. In a session on the same database and SPEF with the
SDC read again after the extraction, the slack equalled sign-off's
(+8.5 ps for ``[50]``, +2.9 ps for ``[1]``).

Commit 6173c72 reads the SDC again once the extraction is loaded, in the
ECO stage and in the per-corner final reports, and keeps the 20 ps floor.
The 160-lane stage now adds 62 hold cells on ingest inputs and removes
none. The 80-lane stage makes the same five additions as before, and the
80-lane final DEF and netlist are byte-identical to release 1.1's. The
commit before it had raised the floor to 40 ps instead; that is taken
back, and no sign-off run was made on it.

2. Setup
========

Commit 6173c72 (tagged ``v1.1.1``) was cloned twice, each clone with
``build/`` linked to an empty folder, on this machine's 15 cores::

   make signoff SIGNOFF_FLAGS="--record -j 6"
   make signoff LANES=80 SIGNOFF_FLAGS="--record -j 6"
   signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff_release/LEVEL

Each level's release run started once its recording run had written its
figures. CI (run ci_3) ran beside the first hour.

3. Results
==========

``make signoff`` took 2 h 14 min at 160 lanes and 1 h 51 min at 80 lanes,
and both ended with ``0 steps failed``. The recording runs' last lines::

   SIGNOFF PASS ldec_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ldec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldec_partition_l80: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chert_ldec_l80: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs' last lines, with nothing open::

   SIGNOFF PASS ldec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chert_ldec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldec_partition_l80: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chert_ldec_l80: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions and the 80-lane top are byte-identical to release 1.1 in
DEF and netlist, and their figures equal those of release_1_1. The
160-lane top changed as below.

===========================  =================  =================
Figure, 160-lane top         release_1_1        release_1_1_1
===========================  =================  =================
Setup, SS                    +40.1 ps           +40.1 ps
Hold, SS                     +22.9 ps           +22.9 ps
Hold, FF                     +2.9 ps            +7.5 ps
Cell area                    7,795.4 um2        7,799.1 um2
Utilization                  80.3%              80.3%
Power, TT, workload          650.5 mW           650.5 mW
Static drop                  1.31%              1.31%
SLVT share                   12.5%              12.5%
===========================  =================  =================

The worst hold at FF is now ``u_apb_regs.apb_prdata[8]`` from
``scan_in[20]``; the ingest inputs left the list of worst paths.

4. Hand-off and own checks
==========================

``make handoff`` passed 22 read-backs for each product, every port group
within 1 ps of sign-off. Equivalence (both levels EQUIVALENT), the reset
four-state check, the latency check (7 cycles in all four instances,
spread 0), scan shift (4 and 21 chains), the SLVT share (3.3% and 12.5% at
160 lanes, 4.0% and 6.1% at 80), the IR split (1.75% and 2.11% of at most
3%) and the floorplan check passed.

Flat timing with the hand-off SDC, every timed driver annotated (359
unannotated drivers at 160 lanes and 458 at 80, all on nets without a
load or on unconnected outputs):

===========================  ===============  ===============
Figure                       160 lanes        80 lanes
===========================  ===============  ===============
Setup, func, SS              +18.7 ps         +16.2 ps
Hold, func, SS               +24.0 ps         +22.1 ps
Hold, func, FF               +8.8 ps          +10.0 ps
Setup, shift, SS             +3,621.0 ps      +4,700.1 ps
Hold, shift, FF              +8.8 ps          +10.0 ps
===========================  ===============  ===============

The worst flat hold at 160 lanes is ``u_ingest.pin_data_q[57]``'s scan
input.

5. Not checked
==============

The flow's repair stages (clock tree and global route) also read the SDC
before parasitics are estimated, so their port budgets may count from a
different register than sign-off's; only the ECO stage and the per-corner
reports read it again. Sign-off passes on the result, but the repair's
view of the ports was not compared with sign-off's. The run times are a
busy machine's.
