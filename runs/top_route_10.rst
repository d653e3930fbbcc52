Top: the frame-start decision beside a switch, routed
=====================================================

The top was rebuilt from synthesis for the tracker's frame-start decision
beside a switch (design review I3, commit 53e83d7), which had left the top
unroutable before. Three layout changes made it route and meet the clock
targets.

Noise repair off
----------------

The router's repair sharpened the edges of every net into or over a hardened
block against crosstalk noise, which no limit of the specification asks for.
In the layout of run top_route_9 the repair before global routing found
4,493 such nets:

::

  [INFO RSZ-0038] Inserted 8623 buffers in 7840 nets.

The top's floorplan hook now turns that part off once (the database keeps the
setting for every later step; see the tools' README). The same repair then
added 8 buffers in 8 nets, and the I3 fix routed with no detailed-routing
violation.

Tracker logic in the control band
---------------------------------

The first global route still overflowed by 182 tracks, all at the control
band's top edge (tightest 108% near (155.0, 176.7) um). About 5,000 of the
tracker's unnamed cells had gathered in a cloud above the band, which held
only the tracker's registers. The band now also holds the combinational
fan-in of the tracker's registers and is sized by it (7,581 cells in
125.8 um). The first route then has no overflow and none is left in the
guides (tightest 100% near (168.7, 264.5) um, in the north band).

Memory clock drivers
--------------------

The flat clock check then failed: clk_core skew 123.3 ps at SS (limit 100).
Ten of the sixteen memories' leaf buffers had gone onto one level-2 buffer of
the east tree, a BUFx4 sized for its single load; its slew reached 198 ps and
its subtree arrived 100 ps behind the rest. Each tree buffer that takes memory
drivers is now widened to BUFx24 (three in this layout).

Results
-------

Synthesis reports 25,376 cells by its own count (6,298 registers); the
sign-off command counts 25,352 mapped cells in the same netlist (run
top_signoff_6). At legal placement with ideal
clocks, func at SS has 19.9 ps of setup short (total 170.4 ps; was 135.8 ps and
828.1 ps) and shift none, with 32,647 cells placed, taps, fill and macros
aside (make top-timing). The last repair on the routed
database added 4,577 cells:

::

  eco: before func_slow setup 25.3 ps, hold 24.2 ps
  eco: before shift_slow setup 4496.2 ps, hold -33.3 ps
  eco: after func_slow setup 25.2 ps, hold 52.0 ps
  eco: after func_fast setup 246.9 ps, hold 19.2 ps
  eco: after shift_slow setup 4495.8 ps, hold 52.0 ps
  eco: after shift_fast setup 4723.2 ps, hold 19.2 ps

The project's own checks on the final layout all pass:

=============================================  =====================================
Figure                                         Value
=============================================  =====================================
flat setup / hold, func, SS                    +25.2 ps / +40.7 ps
flat setup / hold, func, FF                    +246.9 ps / +13.4 ps
flat hold, shift, SS / FF                      +40.7 ps / +13.4 ps
memory inputs, setup SS / hold SS / hold FF    +312.0 / +122.7 / +33.9 ps
read-data registers, setup SS / hold SS / FF   +723.5 / +82.7 / +123.8 ps
clk_core insertion, SS / FF                    439.5 to 511.4 ps / 252.9 to 290.3 ps (limit 600)
clk_core skew, SS / FF                         71.9 ps / 37.4 ps (limit 100)
clk_half, clk_qtr insertion, SS                458.7 to 488.5 ps, 450.1 to 476.9 ps (limit 700)
clk_half, clk_qtr skew, SS                     29.8 ps, 26.8 ps
divided clocks against clk_core, SS / FF       46.1 ps / 27.3 ps (limit 100)
SLVT share                                     1.4% (limit 35%)
utilization of the core rows                   14.0%
widest channel                                 8.1 um (limit 12)
scan shift                                     20 chains, 28,782 flops, pass
hold buffers                                   7,254, of which 2,038 on memory inputs
cells, taps and fill aside                     40,763
=============================================  =====================================

Before the clock drivers were widened, the same layout had func setup
+76.9 ps at SS before the last repair; the skew that the slow subtree added
had been lending time to paths out of the memory output registers.
