..
   ---------------------------------------------------------------------------
   chert_ldec_signoff_1.rst : timing and electrical sign-off of the routed top
   ---------------------------------------------------------------------------

=======================================================
chert_ldec_signoff_1: timing sign-off of the routed top
=======================================================

1. Setup
========

The sign-off command ran its slack, electrical and clocks checks on the
routed top of ``chert_ldec_route_1``, with the partition's slow and fast
views and abstract from its own flow and a typical view written from its
final database and SPEF. The build folders were named on the command
line::

   signoff run signoff/chert_ldec.toml --only slack,electrical,clocks \
     -D top_build=... -D partition_build=... -D partition_views=...

2. First run
============

The first run failed three items, each on a few pins. The lines below come
from its summary.

::

   fail slew/func/SS: 4 pins over; worst _39587_/A1 0.4923 ns (at most 0.32)
   fail output_hold/shift/SS: -0.22986 ns (at least 0), u_dfi_outputs.dfi_wrdata[77]$_DFF_P_/QN to dfi_wrdata[77]
   fail slew/func/TT: 76.912 ps (at most 60), u_core_por.u_sync.stage2_q$_DFF_P_/CLK; 1 of 7846 pins over

**Slew behind scan_mode.** The four pins hang on one net, driven by an
inverter of ``scan_mode`` over 150 um to the core reset's mux. Both modes
hold ``scan_mode`` by case analysis, so repair took the net as constant and
never sized it. The top's global route stage now frees ``scan_mode`` before
its repairs, untimed, and repair buffered the net.

**Clock slew at the power-on reset.** The last stage of the power-on reset
synchronizer is clocked two levels up its branch, so that it launches early
enough for the DFI row. That net drives 14 tree buffers over a quarter of
the spine, and its slew at the far end was 77 ps at TT. Moving the flop
beside the net's driver left 86 ps at SS, since the net itself is slow.
Each early stage now has a clock buffer of its own on that net, placed with
the flop beside the net's driver: the pin sees 16 ps at SS, and the reset
paths meet by 128 ps at SS (104 ps before).

**DFI output hold in shift mode.** The shift mode counted the DFI outputs
from the mean clock arrival, 310 ps after their row's early branch, so every
DFI output missed hold. A negative hold budget, tried first, only tightened
the check (-0.62 ns). They now count from the clock pin as in the
functional mode, with 4.5 ns of setup budget, and the flow's own session
gives them +106 ps of hold.

3. Checks after the fixes
=========================

The layout was rebuilt from the clock tree with the fixes, and the router
again left no violation. The flow's own sessions on the extracted layout
read as follows.

==========================================  ==============  ==============
Item                                        First run       After fixes
==========================================  ==============  ==============
setup, functional mode at SS                +31.8 ps        +32.8 ps
hold, functional mode (worst corner)        +10.1 ps        +9.7 ps
slew at the power-on stage's clock pin      99.8 ps (SS)    15.8 ps (SS)
pins over their slew limit                  4               0
DFI output hold, shift mode                 -230 ps         +106 ps
==========================================  ==============  ==============

4. Not checked
==============

DRC, LVS, IR drop, power and the other checks were left out of these runs.
The partition's typical view comes from this top's view script, not from
the partition's own flow.
