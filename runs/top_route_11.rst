Top: memory clock branch, hold at the routed ECO, hold buffers by class
=======================================================================

The top was rebuilt from its floorplan on the RTL of commit 53e83d7 with
three changes to its clocks and hold repair (commit 5bfe00e). The run ended
with 1,679 hold buffers where top_route_10 had 7,254, and with clk_core skew
of 47.8 ps at SS where it had 71.9 ps.

Hold buffers by class
---------------------

``make top-hold-classes`` follows every hold buffer to the pins that it
feeds and sorts it by the class of those endpoints. For the worst hold path
of each endpoint it gives the capture clock's arrival less the launch
clock's, and the slack that the path would keep without its buffers. In
top_route_10 the classes were these (all slacks in ps):

================================  =======  ============  ============  =====================
Class                             Buffers  FF func/shift SS func/shift Without buffers, FF
================================  =======  ============  ============  =====================
memory write data                 2,036    48.0 / 48.0   185 / 185     0.0 / 0.0
top output fec_data               1,606    56.9 / 57.0   149 / 149     14.2 / 14.4
partition input lane_data         1,485    55.7 / 36.6   111 / 75      3.7 / -15.4
scan chains 16 to 19              1,175    20.4 to 27.3  68 to 77      -36.2 to 5.3
divided-clock registers           676      19.2 to 45.9  61 to 133     3.0 to 27.8
bus registers, hclk               146      29.8 / 26.1   90 / 66       -20.6 / -24.3
other classes                     130
================================  =======  ============  ============  =====================

Three causes stood behind most of them:

- The router's hold repair also pads ends that already meet the hold
  margin. Probed on a finished layout whose worst hold slack was 19.6 ps
  against the 20 ps margin, it added 1,696 buffers; repairing only the
  ends under the margin added 8. The fec_data, divided-clock and most scan
  buffers were this padding.
- Hold was repaired before routing on estimated wires. The memories' clock
  lead and the partitions' taps stood 20 to 50 ps from where extraction put
  them, so that the clock-tree and global-route stages buffered paths that
  the routed layout did not need (1,286 of the memory write-data buffers
  came from the global-route stage).
- The partitions' registers stood 28 ps behind the top's on the extracted
  wires, although the groups had been matched on global-route estimates.

The flow now repairs setup alone before routing. The routed ECO first
matches the clock groups again on extracted wires (the partitions,
clk_half and the divider each gave up one delay buffer of about 25 ps), and
then repairs hold in both
modes at SS and FF, padding only the ends under its 20 ps margin. In this
run the classes are:

================================  =======  ============  ============  =====================
Class                             Buffers  FF func/shift SS func/shift Without buffers, FF
================================  =======  ============  ============  =====================
partition inputs (lane_data,      1,039    43.4 / 20.6   92 / 52       8.5 / -14.2
lane_valid, lane_fault)
scan chains 0 to 5 and 16 to 19   412      19.4 to 29.6  55 to 75      -44.0 to 5.9
bus registers, hclk               105      35.1 / 20.7   101 / 57      -18.7 / -33.2
tracker, crossbar control and     123      21.0 to 37.2  68 to 148     1.6 to 12.7
other divided-clock registers
memory inputs                     0
read-data registers               0
top outputs                       0
================================  =======  ============  ============  =====================

The partitions' inputs keep one buffer per bit. The specification's budget
lets lane data change at the mean clock arrival itself (minimum input delay
0), the partitions' input registers catch it through the top's tap and their
own tree, and a port budget gets no credit for the derates on the clock path
that launch and capture share: 13 ps at FF in func, 33 ps in shift, where
scan_clk comes in through its test mux. Without its buffer the worst bit
would keep 8.5 ps in func at FF and miss by 14.2 ps in shift. Matching the
partitions earlier would move the same misses to the memories' write data,
which the partitions launch.

The scan buffers sit on direct hops from one flop's output to the next
flop's scan input, about 37 ps at FF, where the capture clock arrives 1 to
20 ps after the launch clock within one leaf group of the tree; the worst
would miss by 44 ps in shift without them. The hclk bus registers take the
AHB inputs against a port budget that carries 41 ps of derate on the long
shared hclk path (feed repeaters, test mux and delay cells). The remaining
123 buffers stand on paths between clk_core registers and the divided
clocks' registers. Each class here is under 500 buffers.

Memory clock branch
-------------------

The memories' clock pins now hang on a clk_core branch of their own, a
buffer beside their column at mid-height fed from the trunk, and the tree
builder builds that branch with its 32 clock pins as its load. Clock
matching sets its lead over the read-data registers (90 ps at SS) at every
stage, the last time on extracted wires in the ECO, and prints it after the
match. The tree buffers that top_route_10 widened after the fact are gone.

::

  clock match: 16 memories 83.6 to 107.5 ps ahead of their read-data registers
  clock match: 16 memories 87.9 to 111.1 ps ahead of their read-data registers on global routes
  eco: 16 memories 79.8 to 96.0 ps ahead of their read-data registers

The lead trades hold between the memory inputs and the read data: each ps
of lead gives the inputs about 0.6 ps at FF and takes 1 ps from the read
data at SS, since the memory tree and the register tree share only the
trunk. At 90 ps neither side has a hold buffer. In top_route_10 the memory
inputs had their +33.9 ps at FF from 2,036 buffers of 45 ps each, and the
read data its +82.7 ps at SS from a smaller lead; no lead gives both
figures without buffers.

Results
-------

==============================================  =================================  ==============
Figure (own checks)                             top_route_11                       top_route_10
==============================================  =================================  ==============
flat setup / hold, func, SS                     +44.5 / +27.5 ps                   +25.2 / +40.7
flat setup / hold, func, FF                     +247.6 / +13.4 ps                  +246.9 / +13.4
flat hold, shift, SS / FF                       +27.5 / +13.4 ps                   +40.7 / +13.4
memory inputs, setup SS / hold SS / hold FF     +280.0 / +114.8 / +26.5 ps         +312.0 / +122.7 / +33.9
read-data registers, setup SS / hold SS / FF    +731.5 / +39.0 / +101.8 ps         +723.5 / +82.7 / +123.8
clk_core insertion, SS / FF                     427.4-475.2 / 242.6-276.5 ps       439.5-511.4 / 252.9-290.3
clk_core skew, SS / FF                          47.8 / 33.9 ps                     71.9 / 37.4
clk_half, clk_qtr skew, SS                      37.5 / 26.1 ps                     29.8 / 26.8
divided clocks against clk_core, SS / FF        26.5 / 23.3 ps                     46.1 / 27.3
hold buffers                                    1,679 (none on memory inputs)      7,254 (2,038)
cells, taps and fill aside                      36,239                             40,763
SLVT share / utilization                        3.2% / 12.9%                       1.4% / 14.0%
widest channel                                  8.1 um                             8.1 um
scan shift, 20 chains                           pass                               pass
==============================================  =================================  ==============

The routed ECO on this layout:

::

  eco: before func_slow setup 36.7 ps, hold 7.2 ps
  eco: before shift_fast setup 4672.2 ps, hold -35.7 ps
  eco: retuned func_slow setup 70.4 ps, hold 24.9 ps
  eco: 1595 cells added
  eco: after func_slow setup 69.9 ps, hold 27.5 ps
  eco: after func_fast setup 247.6 ps, hold 19.7 ps
  eco: after shift_slow setup 4318.0 ps, hold 27.5 ps
  eco: after shift_fast setup 4660.5 ps, hold 19.7 ps

Detailed routing left no violation. The read-data hold at SS (+39.0 ps) and
the memory-input hold at FF (+26.5 ps) are below the figures of top_route_10,
for the reason given above; both keep more than the 20 ps that the ECO aims
for. No whole sign-off ran on this layout. The sign-off command's slack and
electrical checks alone found one slew over its limit, 337 ps at SS on the
wire from a scan input's port buffer to u_lane6 (limit 320 ps), where this
layout's own extraction gave 284 ps. The ECO's design-rule repair now aims
20% under the slew limit (commit after 5bfe00e); on that layout the two
checks pass with setup +85.0 ps and hold +12.7 ps.
