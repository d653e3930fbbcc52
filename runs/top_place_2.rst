Top: placement after the tracker fix
====================================

The top was synthesized again with the tracker taking the base into
clk_half ahead of its adders (``fau_tracker_lane``), against the routed
partition's views, and placed through global placement with its bands and
scan chains. Timing was read at SS with ideal clocks.

========================  ================  ================
Figure                    first placement   this run
========================  ================  ================
cells after synthesis     24,288            24,823
cells after placement     43,416            43,782
timing-driven buffers     15,621            15,785
setup WNS, func, SS       -33 ps            -230.2 ps
setup TNS, func, SS       n/a               -640.4 ps
hold WNS (ideal clocks)   n/a               +37.6 ps
========================  ================  ================

The base to tracker adder paths are gone. The worst register path now runs
from the tracker's ``switch_shift`` (clk_half) through the window's repeat
count (``fau_window``: add, saturate, compare with zero and decrement in one
clk_core cycle) to ``u_window.repeat_left``, at -60.0 ps. The worst paths of
all end at the scan outputs, which the functional constraints hold to the
fec outputs' budget:

::

  -230.2 u_clock_reset.release_delay[7] -> scan_out[19]
   -81.7 u_window.ram_read_address[28] -> scan_out[18]
   -60.0 u_tracker.switch_shift[0] -> u_window.repeat_left[5]

The chains ended wherever the serpentine happened to cut them, so chain 19
ended in the south band, 290 um from its pin at the north edge, driven
unbuffered (826 ps of slew) because stitching follows global placement.

The picture and the buffers were then read by source and sink register:

==========================================  ========
Buffers by the registers they join          count
==========================================  ========
crossbar selects to fec outputs             3,405
read-data registers to fec outputs          2,430
memory output registers to read-data        2,415
statistics to statistics                    1,755
others                                      5,780
==========================================  ========

Three placements did not follow the plan. The crossbar band was half the
stack high, and its read-data registers lay spread over 130 um along its
west edge, so every multiplexer gathered its eight inputs from across that
height. The north band was a strip 6 um high across the whole die, which
spread the statistics counters over 200 um. The tracker sat 33 um north of
mid-height. The memory output registers and the east output column were
where the plan puts them. Most buffers therefore came from wire length
that a compact band removes. The fixes went into the next run
(``top_place_3.rst``).
