Top: grid vias, advance control in the control band, and the tracker fixes
==========================================================================

The top was rebuilt four times from synthesis in this round. The RTL took
the bus slave's registered response and the tracker's fix for a lane that
locked on the block of its first token (design review I2). The layout took
a grid whose via stacks keep to the deck's M6, M7 and V6 rules (run
top_signoff_2 found 24,267 markers there), the advance control's registers
in the control band, and the removal of the placement box, pins and hook of
the bus path that no longer exists.

Placement
---------

At legal placement, with ideal clocks and before the repairs that follow
the clock tree, functional mode at SS has 135.8 ps of setup short (total
828.1 ps), on paths from the partitions' push pins to the advance
control's agreement registers and into the statistics' clk_core holding
registers; shift mode has none. Hold is +30.5 ps. The placed top has 40,949
cells, taps and fill aside (make top-timing).

Global routing
--------------

With the grid's new vias, the first global route left 1 to 4 tracks on
single gcell edges at the north band's lower edge, where the band's routes
leave it. A band a quarter deeper moved the spot to its new edge, so that
change was dropped, and for those runs the gate let the first route leave
up to 5 tracks. Detailed routing ended with no violation. The final layout
(memory vias below) leaves none, and the gate asks for none again.

A second RTL fix, for a frame start one word before a switch to a new
latest lane (design review I3), passed the bench but could not be routed.
Its tracker logic made timing-driven placement leave 38 to 59 ps of setup
short (21 ps without it), and the repair before global routing then added
about 12,000 buffers, against 7,785 without it:

::

  [INFO RSZ-0038] Inserted 11728 buffers in 10862 nets.
  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 678% near (100.3, 139.1) um.
  [ERROR GRT-0232] Routing congestion too high.

The spot is the 2 um strip between the partitions' east ends and the memory
column at mid-height. Left free, the advance control's registers had sat in
the channel between lanes 3 and 4 there; they now stand in the control band,
which cleared the channel but not the overflow. Neither a reworked crossbar
load nor the tracker's whole fan-in cone in the control band made that
version routable, and the fix was taken out (pending list).

Last repair and flat timing
---------------------------

With the last repair aiming at 10 ps of hold, the flat timing found the
outputs 1.0 ps short of hold in shift mode at FF: across the hierarchy the
mean-arrival reference register of scan_clk lies 12.5 ps later than in the
top's own view. The repair now aims at 20 ps and adds 4,104 cells.

::

  eco: after func_slow setup 10.0 ps, hold 40.0 ps
  eco: after func_fast setup 221.3 ps, hold 19.0 ps
  eco: after shift_slow setup 4258.7 ps, hold 40.0 ps
  eco: after shift_fast setup 4631.6 ps, hold 19.0 ps

Memory vias
-----------

Sign-off's drc on that layout (run top_signoff_3) found 664 M7 pads of
192 nm on the memories' M5 to M8 stacks: three cuts at an 80 nm pitch, an
even multiple of the minimum width, which the deck forbids. Those stacks now
take an 84 nm pitch (200 nm). With the new grid the whole flow ran again;
the first global route left no overflow.

The project's own checks on the final layout (make top-signoff, which runs
check-top-flat, check-top-clocks, check-top-cells, check-channels and
check-top-scan before the sign-off command):

=============================================  =====================================
Figure                                         Value
=============================================  =====================================
flat setup / hold, func, SS                    +27.3 ps / +37.8 ps
flat setup / hold, func, FF                    +226.6 ps / +13.4 ps
flat hold, shift, SS / FF                      +38.9 ps / +13.4 ps
memory inputs, setup SS / hold SS / hold FF    +95.3 / +138.7 / +39.8 ps
read-data registers, setup SS / hold SS / FF   +650.1 / +55.9 / +104.0 ps
clk_core insertion, SS / FF                    510.3 to 580.9 ps / 293.9 to 341.3 ps (limit 600)
clk_core skew, SS / FF                         70.7 ps / 47.3 ps (limit 100)
clk_half, clk_qtr insertion, SS                530 to 562 ps, 504 to 537 ps (limit 700)
clk_half, clk_qtr skew, SS                     31.9 ps, 33.5 ps
clk_half, clk_qtr against clk_core, SS         42.3 ps, 46.4 ps (limit 100)
cells, taps and fill aside                     55,416
hold buffers, on memory inputs                 7,749, 1,505
SLVT share                                     5.7%
utilization of the rows                        17.2%
widest channel                                 8.1 um
scan shift                                     20 chains, 28,632 flops
global route, first route / guides             0 / 23 tracks
router violations                              0
=============================================  =====================================

The layout before the memory vias changed (the one that run top_signoff_3
signed) had missed the clk_core targets by 5.4 ps of insertion and 1.3 ps
of skew at SS, on two leaves of one branch that served window capture
registers and a few advance control registers; that tree came out 50 ps
later than its neighbours. The rebuilt tree meets both targets. Its
placement was not timed again; the figures of the placement section are
those of the layout before.
