Top: routing, last repair and GDS
=================================

The top is routed on M2 to M7, with M8 and M9 left to the supply mesh and
M7 the only layer over the partitions. Global routing repairs setup and hold
again, the groups of clock pins are matched once more on global routes, and
detailed routing follows. A last repair then pads the hold misses of both
modes at SS and FF on the routed database, routes the nets it changed, and
the final report and the GDS merge take its result.

Global routing first stopped on pin access:

::

  [ERROR DRT-0073] No access point for u_lane0/sym_data[0] (fau_lane). 4068 pins have none
  (fakeregfile_128x64/raddr_in[0] FN: 6, ...). 4068 pins of blocks lie on no track of their layer

The floorplan had set the macros' origins directly. It now places them with
``place_macro``, which moves each by up to 0.05 um so that its pins lie on
their layers' tracks. The next run overflowed:

::

  [INFO GRT-1286] Routing has little room in the area from (102.0, 151.6) to (105.5, 178.4) um:
  438 nets must cross its edge, and at these settings the router counts 453 tracks across it.
  Macros there: u_lane3, u_ram3_lo.u_macro.
  Total  7010653  1353101  19.33%  11 / 13 / 4727

Every net between a partition's east pins, its near memory's pins and the
channels ran through the 2.16 um strip between them, which also held the
memory inputs' hold buffers. The strip now takes 6.48 um (the memory column
moves 4.3 um east into the sparse east region), and the clock branch buffers
stand at the east region's edge, so that one wire of each clock runs along
the middle channel in place of the upper levels of two trees. Overflow fell
to 3 tracks, and 35 in the final run (104% at the tightest spot near the
output column, 0.0% of the die over capacity), which detailed routing
cleared. Detailed routing then ended with no violation.

The first routed layout met functional timing but failed four things in a
sign-off run of the layout checks:

::

  fail SS: 32 of 55357 loaded nets have no or partial parasitics: clk_core_tap_0, ...
  error run: yosys exited with 1: Cannot add cell `\clk_core_tap_0' because a signal with the same name was already created
  fail slew/func/SS: 1 pins over; worst u_clock_reset.u_hclk_mux.u_cell/A1 0.3963 ns (at most 0.32)
  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3]
  fail hold/shift/SS: -0.11094 ns, scan_in[16] to u_control.u_ahb_regs.ahb_hrdata[27]$_DFF_P_/SI

The taps and memory leaf buffers had the names of their nets, hclk ran
300 um unbuffered from its pin to the test mux in the south band, and the
partitions' scan inputs had no port buffer because the flow buffers no
input under case analysis. The taps and leaf buffers were renamed, six
repeaters carry hclk down the east region's west edge, and the scan
stitching buffers every scan input. The flow repairs functional mode only,
so the last repair also takes shift mode. The flow's own drop analysis then
read 0.25 V on VDD and 14 mV on VSS:

::

  VIA56_24_2_66_58   VDD 101   VSS 407   (x 7 to 115 um for VDD, 1 to 234 um for VSS)

Every VDD M8 strap overlapped a VDD M6 strap by 0.09 um, which left no room
for the stacks from M5, so the east region's VDD mesh hung on the
partitions' side. The M8 straps moved to an offset of 4.62 um, clear of the
M6 straps, and the drop fell to 14.0 mV on VDD and 14.7 mV on VSS in that
analysis (the flow's own currents, straps as sources).

Sign-off still read 2.46% on VDD and 3.38% on VSS (limit 1.5%), worst in
the memory column and the strip beside it, where the current runs along the
0.12 um M5 straps. Four grids were tried with the same currents:

====================================================  ==========  ==========  ====================
Grid (M5 width, pitch and offset; M8 and M9 pitch)    VDD drop    VSS drop    routing
====================================================  ==========  ==========  ====================
0.12 um, 5.4 at 0.3; 21.6 and 21.6 (as built)         10.0 mV     10.9 mV     clean
0.12 um, 2.7 at 0.3; 10.8 and 10.8                    3.2 mV      2.5 mV      global route failed
0.12 um, 5.4 at 2.4; 10.8 and 10.8                    4.8 mV      4.0 mV      2,720 left
0.408 um, 5.4 at 2.4; 21.6 and 10.8                   4.0 mV      3.7 mV      3,137 left
0.216 um, 5.4 at 2.4; 21.6 and 10.8                   6.1 mV      5.9 mV      2,836 left
0.216 um, 5.4 at 2.4; 21.6 and 21.6                   6.6 mV      6.4 mV      2,870 left
====================================================  ==========  ==========  ====================

Denser M8 straps bring more via stacks into the middle channel, which
closes it to M6 routes, and any strap in the middle of the strip closes the
strip's vertical routes; 2,400 of the last grid's 2,870 violations lay at
x = 100 to 110 um. The layout therefore keeps the first grid, and the drop
stands open: the supply of the memory column needs its own straps outside
the strip, or a wider strip.

The RTL of the tracker changed during this work (``lock_loss`` is no longer
raised when an absent lane leaves LOCKED), and the final run below is built
from it. Its routing came out with a worse setup path in functional mode,
from the lockup latch that follows the divider's flops to the first
clk_core flop of the next chain piece (-6.4 ps at SS), so the last repair
now mends setup to 10 ps before it pads hold, and hold to 10 ps after a
margin of 5 ps left one shift path 0.6 ps short at sign-off.

==============================  ===============  ===============  ===============
Figure                          first routed     final, routed    final, flat
==============================  ===============  ===============  ===============
setup WNS, func, SS             +32.6 ps         +11.9 ps         +11.9 ps
hold WNS, func, SS / FF         +36.1 / +13.1    +35.4 / +10.5    +35.4 / +6.8
hold WNS, shift, SS / FF        -99.3 / -67.2    +35.4 / +10.5    +28.3 / +7.8
global route overflow           10 tracks        43 tracks        n/a
router violations               0                0                n/a
wire length                     651,697 um       680,774 um       n/a
cells, taps and fill aside      51,385           54,849           n/a
hold buffers                    n/a              6,521            n/a
cell area with taps             6,624 um2        6,880 um2        n/a
utilization of the rows         16.2%            16.9%            n/a
SLVT share                      2.6%             3.8%             n/a
==============================  ===============  ===============  ===============

Of the 6,521 hold buffers, 2,178 stand on the memories' inputs (the plan
estimated 2,300), 1,338 on the lane inputs and 1,902 on the fec outputs,
where the last repair met shift mode's port budgets (the ports count from
scan_clk's mean arrival with no minimum delay), and 1,103 elsewhere; the
top's own cells are the other 48,328. The last repair added 3,384 cells.
Flat timing reads both levels' routed netlists and extracted wires.
