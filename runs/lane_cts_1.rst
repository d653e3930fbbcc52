Lane partition: clock trees
===========================

The clock trees were built on the placed partition with a skew bound of
25 ps and a slew aim of 45 ps, and timing was then repaired against the tree
with the constraints read again, at SS and FF. The tree builder balances each
clock on its own, so the two trees came out far apart at SS:

::

  [INFO CTS-0901]  Latency 203.7 - 232.9 ps, skew 29.2 ps, largest slew at a register 46.7 ps, wire 5013 um
  [INFO CTS-0901]  Latency 103.1 - 103.5 ps, skew 0.4 ps, largest slew at a register 17.8 ps, wire 110 um

The first line is clk_core (2,781 registers behind 446 clock gates), the
second clk_half (31 registers of the descriptor check). The top taps both pins
from one trunk, so a gap of 115 ps between the partition's two trees would land
on every clk_core to clk_half crossing of all eight partitions.

The tree script now delays clk_half at its root. It inserts ``BUFx4`` cells
one at a time between the ``clk_half`` pin and the tree and measures the mean
register arrival of both clocks at SS after each, until the two means meet
within half a buffer's delay. The buffers are kept from later repair. Five
were needed:

========================  ============  ============
Mean arrival at SS        before        after
========================  ============  ============
clk_core                  214.8 ps      214.8 ps
clk_half                  101.5 ps      215.9 ps
delay buffers             0             5
========================  ============  ============

The placement estimate and extraction agree here. On the routed partition the
means are 208.3 ps and 209.4 ps at SS, and 108.5 ps and 118.4 ps at FF, where
the buffer chain is relatively slower than the tree.

Repair after the tree found no setup miss (+41.5 ps, placement wires) and
789 hold misses, almost all on the scan paths from one flop's QN to the next
flop's SI, down to -40.4 ps at FF. It added 1,035 hold buffers (+4.8% area)
to reach the 15 ps hold margin. Cells rose from 7,638 to 9,136 and
utilization from 61% to 66%.
