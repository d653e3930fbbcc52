Top: bands sized by their cells
===============================

The following run carried every fix that the first reading supported:

- The crossbar band keeps the east half of the space between the memory
  output registers and the output column, centred between lanes 3 and 4,
  but is only as tall as its registers and multiplexers need (43.2 um, sized
  from the registers' area at three times that for their logic).
- The north band takes the width east of the memories and the depth its
  cells need (27.0 um) in place of a strip across the die.
- The tracker, the advance control and the window control get a region at
  mid-height, west of the crossbar band.
- Each scan chain ends on the free flop nearest its scan output, so that
  only a short wire follows the last flop in functional mode.
- The timing-driven placer keeps only its second repair pass (overflow 0.18);
  the first pass had left buffers far from their drivers.
- The placement stage goes on to repair and legal placement, so that the
  clock tree starts from it.

The advance control then missed by 61 ps: its one-cycle paths from every
partition's ``ef_push`` pin run through the majority and lag logic to
``u_advance.lane_pop``, and the region had moved it 30 um east of the
partitions' pins. A third run left the advance control free, and it went back
beside the partitions' east ends (+70.4 ps).

====================================  ============  ============  ============
Figure                                run 2         run 3         run 4
====================================  ============  ============  ============
stage                                 global        legal         legal
setup WNS, func, SS                   -230.2 ps     -60.9 ps      -136.2 ps
setup TNS, func, SS                   -640.4 ps     -694.9 ps     -1,256.4 ps
worst register to register            -60.0 ps      -60.9 ps      -136.2 ps
hold WNS (ideal clocks)               +37.6 ps      +38.4 ps      +39.3 ps
HPWL after global placement           620,477 um    569,469 um    561,671 um
timing-driven buffers                 15,785        13,445        13,291
cells, taps and fill aside            43,782        41,677        41,508
cell area with taps                   5,978 um2     5,846 um2     5,819 um2
====================================  ============  ============  ============

=============================================  ========  ========
Buffers by the registers they join             run 2     run 4
=============================================  ========  ========
crossbar selects to fec outputs                3,405     2,399
read-data registers to fec outputs             2,430     1,755
memory output registers to read-data           2,415     3,108
statistics to statistics                       1,755     433
=============================================  ========  ========

Wire length fell by 9% and the buffers by 16%. The read-data wires grew,
because the vertical distance now runs on them rather than on the eight-way
gathers, which cost more. Slack by endpoint group in run 4 at SS:
fec outputs +106.7 ps, read data +456.4 ps, statistics +51.7 ps, tracker
+123.9 ps, ``repeat_left`` +124.4 ps (was -60.0 ps), advance +70.4 ps.

Run 4's worst path is not a band's: the core reset synchronizer's output
(``u_clock_reset.u_core_reset_sync``) reaches the crossbar selects through
gates that the placer had left near the advance control, and misses by
136 ps before any timing repair. That repair comes with the clock tree, where
it closed. These figures rest on placement wires and ideal clocks, and the
partitions' views put their own 214 ps of insertion delay on every arc,
which the timer takes back at the partitions' clock pins.
