Top: clock trunks and matched trees
===================================

The clock tree of the top is built by script ahead of the tree builder.
clk_core and clk_half each leave their root gate in the south band on a
trunk that runs north at the partitions' mid-length on M7. At mid-height a
spine driver feeds a spine over the stack with a tap in the channel above
each partition for its clock pin, and a branch buffer at the east region's
edge feeds the tree of the top's own registers. clk_qtr and hclk get a root
buffer at the east region's south-west corner. The tree builder builds only
these four branches. After it, each window memory gets a leaf buffer of its
own, and every group of clock pins is matched at SS to the latest group's
mean arrival with delay buffers at its root. A partition's registers count
as its clock pin's arrival plus the insertion delay that its slow view
states at that pin (213.7 ps for clk_core, 207.6 ps for clk_half).

The first tree came out 650 ps late, over the 600 ps limit:

::

  clock match: target 651.5 ps, the mean of the latest group
  5   68.1  480.1  193.1  198.6 ^ u_clock_reset.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
  1    5.3   52.7   92.7  291.3 ^ u_clock_reset.u_core_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
 48  129.0  149.8   70.3  703.2 ^ clkbuf_leaf_85_clk_core_east/Y (BUFx16f_ASAP7_75t_R)

Three faults lay behind it:

- The test mux drove 68 fF. A scan lockup latch on the divider's clock
  stood beside the next flop of its chain, in the north band, and dragged
  the root net across the die. Lockup latches now stand beside the flop
  that launches into them.
- The memories, hung on the leaf nets of the registers beside them, put
  100 fF on a leaf (25 fF a clock pin), with 150 ps of slew. Each memory now
  has a leaf buffer of its own.
- In shift mode scan_clk enters the hclk tree at the north band and the core
  trees at the south band, so the bus registers' hold missed by 621 ps in
  shift mode. The hclk test mux now stands beside the core's, and the hclk
  tree is matched from its mux.

With the memories clocked level with their registers, the partitions' output
registers launch the write data a few ps after the common edge, against the
model's 50 ps of hold, and 3,928 hold buffers went onto the memory inputs.
Each memory's leaf buffer now hangs on the register tree at the depth that
leads its output registers by about 120 ps at SS. That covers the write
hold at FF, and stays under the 196 ps of the memory's own clock to output
that the read data gives the output registers. The memory input buffers fell
to 867 in that run, and to 1,950 in the final one, where the tree's depths
gave a lead of 99 to 118 ps.

After routing every tree came out some 50 ps earlier than on placement
wires, while the delay chains did not, and the divider's two flops stood
55 ps behind all others (clk_core skew 105.3 ps flat at SS). The groups are
now matched once more on global routes, where a chain can also give up
buffers.

==========================================  ===========  ===========
Figure                                      first tree   final, flat
==========================================  ===========  ===========
mean clk_core arrival, SS                   651.5 ps     473.7 ps
clk_core insertion, SS                      n/a          442.3 to 504.6 ps
clk_core skew, SS / FF                      n/a          62.3 / 47.3 ps
clk_half insertion and skew, SS             n/a          446.0 to 492.1, 46.1 ps
clk_qtr insertion and skew, SS              n/a          457.8 to 479.5, 21.7 ps
largest clk_core to clk_half gap, SS / FF   n/a          40.5 / 22.6 ps
largest clk_core to clk_qtr gap, SS / FF    n/a          21.0 / 29.2 ps
worst hold, shift, SS                       -621.1 ps    +25.0 ps
hold buffers after the tree                 5,583        682
==========================================  ===========  ===========

The final figures are from ``make check-top-clocks``: both levels' routed
netlists and extracted wires in one timer, 26,007 clk_core registers
(8 x 2,781 in the partitions), 1,248 clk_half and 1,260 clk_qtr, with every
register pair that a path joins across a divided clock and clk_core (12,927
and 740 pairs). Every limit (600 ps, 700 ps, 100 ps, 100 ps) holds at SS and
FF.
