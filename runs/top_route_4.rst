Top: memory grid, bit-sliced crossbar and the bus data-phase path
=================================================================

The top was rebuilt from synthesis after the AHB slave began to decide a
CTRL write in its data phase, which puts a path from ``ahb_hwdata[1:0]``
through a few gates to ``ahb_hreadyout`` and ``ahb_hresp``. The same rebuild
took a new power grid, a new crossbar band and a stricter global routing
gate. The partition's layout is unchanged.

Static drop
-----------

Sign-off read 2.47% on VDD and 3.38% on VSS on the last layout. The drop
map was flat over the east region and the partitions and ramped up towards
the memory column, and the current paths showed why: each memory draws
7.5 mW at the workload in 281 um2, about sixty times the density of the
logic, and 83% of the block's current entered the memories through their M4
rails. Only two 0.12 um M5 straps of the core crossed each memory, the VSS
one at the low half's pin edge got no via onto the rails at all, and the M8
mesh met those straps once every 21.6 um:

::

  [WARNING PDN-0110] No via inserted between M4 and M5 at (109.3980, 92.3040) - (109.4400, 92.4000) on VSS

In sign-off's current file, 26 mA of the column's current came sideways over
M6 from the east region and 7 mA from the strip.

The memories now have a grid of their own in place of the core's straps: M5
pairs every 1.2 um over the rails, 0.5 um clear of the pin edge, and 0.288
um M8 pairs every 5.4 um, with the core's M6 straps taken off the memories
so that only the stack pads stay on M6. The M9 pitch is halved to 10.8 um
and its offset is taken from the memory column, so that one VDD and one VSS
strap stand over each memory of a pair; M9 carries no signal, so this costs
no track. A first layout with the new grid read 26 mV in an analysis with
sign-off's layer resistances in the strip and in the channels, whose M5
straps met no M8 strap: the core's M8 straps at a pitch of 21.6 um crossed
only two of the seven channels, and half of the straps tried at other
pitches had no via at all, because their band lay over an M6 strap of the
other net. The M8 pitch is now half the lane pitch and the M6 pitch a sixth
of it, both anchored on the channels, so that an M8 pair runs along every
channel and every M6 pair lies midway between M8 pairs. A second, 0.408 um
M5 pair stands at the strip's east end. Sign-off then read 1.66% on VDD, at
the clock root in the south band, where the grid started at its offset above
the band; the lowest M8 pair is now drawn from a negative offset.

Routing
-------

The first routes with the new grid gave 2,797 router violations, all on M4
at the low memories' pin edge: with the core's M5 straps gone from there,
the router dropped M5 vias onto the pins, and their M4 pads touched the ends
of the memory's supply rails, 24 nm away. M5 is now kept out of each
memory's pin column, which the old straps had done by chance; a first
keep-out that took signal pins alone left 16 violations at the clock pins.

The last layout's 43 tracks of overflow, and 62 in the first run on the new
RTL, came from the crossbar. Its 4,096 multiplexer cells were free of the
band and gathered at its east end, and the 1,024 outputs ran to their rows
in the few um beside the output column, where repair lined up their
repeaters at x = 228 to 234 um, from the band's top edge to its bottom:

::

  [INFO GRT-9011] Tightest area (223.4, 173.3) (225.7, 175.6) um: 113% of what detailed routing can fill
  [INFO GRT-9010] 3963 gcell edges exceed the adjusted capacity by 5562 tracks   (after repair_design)

Every bit position is its own 8 by 8 crossbar, so the band is now cut into
eight slices of 16 bits, each holding its bits' read-data registers and the
multiplexer cells found from their output registers by query. The first
route now ends with no overflow. The repair and clock matching that follow
leave 2 to 15 tracks on single gcell edges from run to run, because the
incremental router is threaded; detailed routing clears them. The gate
therefore asks for no overflow after the first route, and the detailed
routing stages, the last repair's included, now fail on any violation they
leave.

The bands moved the east tree's sinks, and one level sized on placement
estimates came out 100 ps slower than its neighbours once routed
(``clkbuf_1_2_0_clk_core_east``, BUFx4, 168 ps of slew), which took the
clk_core skew to 103.4 ps flat at SS. The tree builder now aims at 35 ps of
slew and the skew is 65.5 ps.

The bus data-phase path
-----------------------

The four pins of the path stand side by side in the middle of the bus
group, its five gates in a box right under them and its four port buffers
beside them. It still does not close. The budgets count from the hclk
reference register, whose clock path carries the 5% derates at launch and
at capture with no reconvergence credit, so of the 220 ps between the input
and output budgets 88 ps go at SS and 50 ps of hold margin are needed at FF:

::

  716.6  clock network delay (propagated)   launch, SS, late
  628.8  clock network delay (propagated)   capture, SS, early
  371.6  clock network delay (propagated)   launch, FF, early
  421.8  clock network delay (propagated)   capture, FF, late

The path must thus take at least 58 ps at FF and at most 132 ps at SS, and
the cells of this kit are 2.1 to 2.7 times slower at SS, so neither output
has room for both. The last repair cannot pad hold without breaking setup.
In shift mode the same hold check needed 122 ps at SS. A false path for
that port-to-port path in shift mode was tried, and withdrawn because it had
no proof or assertion. The path was later taken out of the RTL, so that every
bus output comes from a register (runs/top_signoff_2.rst).

=============================================  ==============  ===============
Figure                                         last layout     this layout
=============================================  ==============  ===============
static drop VDD, sign-off                      2.47%           0.96% (6.7 mV)
static drop VSS, sign-off                      3.38%           0.91% (6.4 mV)
overflow after the first route                 43 tracks       0
overflow in the guides                         42 tracks       15 (2 to 15)
router violations                              0               0
setup WNS, func, SS, flat                      +11.9 ps        +11.8 ps
hold WNS, func, SS / FF, flat                  +35.4 / +6.8    -19.7 / -16.0
hold WNS without the bus path, SS / FF         same            +35.9 / +14.5
hold WNS, shift, SS / FF, flat (a)             +28.3 / +7.8    +13.0 / +0.4
clk_core skew, SS / FF, flat                   62.3 / 47.3     65.5 / 44.7
cells, taps and fill aside                     54,849          52,333
cell area with taps                            6,880 um2       6,704 um2
utilization of the rows                        16.9%           16.4%
SLVT share                                     3.8%            2.6%
hold buffers                                   6,521           5,486
=============================================  ==============  ===============

(a) This layout's shift figures were taken with the withdrawn false path on
the bus path, without which that path missed shift hold by about 122 ps at
SS.

The flat hold figures in functional mode are the bus path's; every other
path meets. At the memories (routed, flow extraction, functional mode) the
inputs' setup is +126.7 ps at SS and their hold +133.6 ps at SS and +36.5 ps
at FF; the read-data registers behind them have +648.6 ps of setup at SS and
+57.6 / +106.9 ps of hold at SS and FF. At least 1,009 of the hold buffers
stand in chains on memory inputs.

The drop was judged by sign-off's ir check alone, routing at global route
and by the router. The sign-off run's other checks, drc and lvs among them,
were not run on this layout.
