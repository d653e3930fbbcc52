Lane partition: first placement
===============================

The partition was synthesized at EF_DEPTH 12, floorplanned from its cell area
at 58% utilization, given its scan flops, taps and grid, and placed with
global placement, scan stitching, repair and detailed placement. Timing was
read at SS with the functional and shift constraints, ideal clocks, 5% OCV
derates and 30 ps of setup and 8 ps of hold uncertainty.

==========================  ================  ================
Figure                      func, SS          shift, SS
==========================  ================  ================
setup WNS                   +69.9 ps          +4,830 ps
setup TNS                   0                 0
hold WNS (ideal clocks)     +9.3 ps           +9.3 ps
==========================  ================  ================

==================================  ============================
Layout                              Value
==================================  ============================
die                                 98.82 um x 28.08 um
core                                97.74 um x 27.00 um (100 rows)
utilization at the floorplan        58.5%
utilization after placement         61%
cells (taps aside)                  7,638 (353 taps)
scan flops                          2,811 in two chains of 1,405 and 1,406
clock gates                         446, test enable on scan_en
SLVT cells                          38 (0.5%)
==================================  ============================

The latest paths are in the pilot correlator (``u_pilot``): from the tracked
phase register ``phase[1]`` through the row select, the score compare and the
winner's priority to ``tracked_score[7]``, 15 levels of logic, at +69.9 ps.
Next come the symbol shifter's paths from the FIFO read pointer
(``u_fifo.read_pointer``) through the head read and the offset select to
``u_shifter.out_data``, at +81 ps and more, and the descriptor check's token
compare to ``u_check.desc_valid`` in clk_half, at +187 ps. Slack under a
clock tree and routing is still to be seen, so none of these asks for an RTL
change.

The early sign-off run on the placed DEF gave:

::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL fau_lane (not signed off): 5 passed

The placed netlist, with its scan chains and scan_en held low, was proved
equal to the RTL. The floorplan check passed on pins, layers, utilization
and both chains. Hold with a clock tree, routing and the FF corner were not
run.
