===========================
Trailhead-FAU integration
===========================

Trailhead-FAU is delivered to the DSP top as one hard macro, ``fau_top``, in
ASAP7. The eight lane partitions (``fau_lane``, instances ``u_lane0`` to
``u_lane7``) and the sixteen 128x64 register files (``fakeregfile_128x64``)
are placed and routed inside it, so the chip sees only the pins of
``fau_top``. Functions, ports and registers are in the specification and the
interface specification.

This manual describes release 1.1. Every table of figures names in its title
the run record that the figures come from. They all come from run signoff_3,
which built the layouts of release 1.0 from a clean checkout, made the
functional ECO of release 1.1 on the top, ran the project's own checks on
them and then the whole sign-off of the partition, of the 1.0 top and of the
ECO. Timing at the ports comes from the hand-off's own timing reports on the
same layout. Release 1.0's figures are in run record signoff_2.

Release 1.1
===========

Release 1.1 changes the tracker's choice of reference lane as a functional
ECO on the routed top of release 1.0. The reference is now the lane with the
most locked lanes within the window before it, so that a single lane far
from the others is refused alone, and LANE_INFO bit 7 shows a refused lane
(specification, Lock and block tracker and Lanes beyond the window). Where
all locked lanes lie within 125 words of each other, both releases behave
the same.

For the chip the change is confined to the inside of ``fau_top``:

* The pins, their order and shapes, the outline and the LEF abstract are
  those of release 1.0. The sign-off command's frozen check compares them
  with the 1.0 layout, and every start cell outside the changed cones keeps
  its place.
* The partitions are unchanged: ``fau_lane``'s GDS, LEF, Liberty and netlist
  are release 1.0's.
* The top's GDS, netlists, Liberty views and SPEF are new. The ECO removed
  464 cells and added 2,865 beside the tracker, 108 of them flops on clock
  leaves of their domains and in the top's scan chains (run signoff_3).
* The top's four scan chains (bits 16 to 19) are longer, and two of them now
  return the bits as shifted in (Scan). Test patterns of release 1.0 do not
  apply.
* The port budgets and constraints are unchanged. The slack left at the
  interfaces moved by a few ps, except the AHB-Lite inputs' setup at SS
  (27 ps less) and the outputs in shift mode at FF (about 19 ps less in
  setup and hold), as Port timing gives.

Hand-off set
============

``make handoff`` writes the set into ``build/handoff``. The corner names of
the files are those of the libraries: slow is SS (0.63 V, 100 C), typical is
TT (0.70 V, 25 C) and fast is FF (0.77 V, 0 C).

.. list-table:: Hand-off set
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``gds/fau_top.gds``
     - the block, with the partitions' layout merged in
   * - ``gds/fau_lane.gds``
     - the partition alone
   * - ``netlist/fau_top.v``
     - the top's routed netlist, with ``fau_lane`` and the memory as cells
   * - ``netlist/fau_lane.v``
     - the partition's routed netlist
   * - ``netlist/fau_top_lvs.v``
     - both modules with ``VDD`` and ``VSS`` ports and every physical cell
       (taps, decaps and fillers), for LVS at the chip
   * - ``sdc/fau_top_func.sdc``, ``sdc/fau_top_shift.sdc``
     - the top's constraints of each mode, as the routed layout resolves them
   * - ``sdc/fau_lane_func.sdc``, ``sdc/fau_lane_shift.sdc``
     - the partition's constraints of each mode
   * - ``lef/fau_top.lef``, ``lef/fau_lane.lef``
     - abstracts
   * - ``lib/fau_top_<corner>.lib``, ``lib/fau_lane_<corner>.lib``
     - timing views of the func mode, one for each corner
   * - ``spef/fau_top_<corner>.spef``, ``spef/fau_lane_<corner>.spef``
     - extracted wires of each level
   * - ``reports/timing/<level>_<mode>_<corner>.rpt``
     - worst and total slack, the worst slack at each port bus and the ten
       worst setup and hold paths, for each level, mode and corner
   * - ``reports/timing/summary.rpt``
     - the same worst slacks beside the sign-off runs' figures
   * - ``reports/flat/``
     - setup and hold across the hierarchy, with the partitions read as
       netlists (make check-top-flat)
   * - ``reports/clocks/``
     - insertion delay, skew and the divided clocks against clk_core across
       the hierarchy (make check-top-clocks)
   * - ``reports/ir.rpt``, ``reports/power.rpt``
     - static IR drop and power at the workload, from the sign-off runs
   * - ``reports/gds.rpt``
     - the cells of both GDS files and the partitions and memories placed
   * - ``manifest.txt``
     - the commit, the sign-off verdicts, the stage stamps and the sha256 of
       every file

``sha256sum -c manifest.txt`` in ``build/handoff`` checks every file. It also
warns about the manifest's header lines, which are not checksums.

Outline and pins
================

The block is a rectangle of 237.6 um by 297.0 um with its origin at the lower
left corner. Its partitions are stacked along the west edge, lane 0 at the
north, each 98.82 um by 28.08 um with 8.1 um channels between them, at a lane
pitch of 36.18 um. East of each partition stands its pair of memories, and
east of those the crossbar and the output registers. The AHB-Lite slave, the
configuration and the scan pins are in the north band, and the clock root
and the dividers in the south band.

.. list-table:: Outline (signoff_3)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - size
     - 237.6 um by 297.0 um, 70,567 um2
   * - LEF class
     - ``BLOCK``, obstructed on M1 to M9 over the whole outline
   * - routing of the top
     - M1 to M7
   * - supply mesh and pins
     - M8 and M9
   * - partition
     - 98.82 um by 28.08 um, routed on M1 to M6
   * - memory
     - 8.36 um by 33.6 um, two for each lane

Every signal pin is a shape at the die edge, 0.192 um deep and 0.024 um wide,
on the layer of that edge. Pins of one group are 0.192 um apart, which is
four routing tracks.

.. list-table:: Pin edges (signoff_3)
   :header-rows: 1
   :widths: 12 8 10 70

   * - Edge
     - Layer
     - Pins
     - Pins and position
   * - west
     - M4
     - 1,040
     - ``lane_valid``, ``lane_fault`` and ``lane_data`` of each lane, in the
       row of that lane's partition
   * - east
     - M4
     - 1,028
     - ``fec_data`` of each logical lane in the row of the same number, and
       ``fec_valid``, ``fec_block_start``, ``fec_frame_start`` and
       ``fec_aligned`` from y = 147.420 um down to 146.844 um, in the channel
       between rows 3 and 4
   * - north
     - M5
     - 43
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[19]`` and ``scan_out[0]`` to ``scan_out[19]``, from
       x = 49.452 um to 57.516 um
   * - north
     - M5
     - 96
     - the AHB-Lite inputs, ``hclk``, ``hresetn`` and the AHB-Lite outputs,
       from x = 173.004 um to 191.244 um
   * - south
     - M5
     - 2
     - ``rst_n`` at x = 53.388 um and ``clk_core`` at x = 53.580 um

The north pins follow in the order listed. The AHB-Lite inputs are in the
order ``ahb_haddr``, ``ahb_hburst``, ``ahb_hmastlock``, ``ahb_hprot``,
``ahb_hready``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``
and ``ahb_hwrite``, each bus from bit 0, and the outputs ``ahb_hrdata``,
``ahb_hreadyout`` and ``ahb_hresp``.

In each row the lane pins run from north to south as ``lane_valid[i]``,
``lane_fault[i]`` and ``lane_data[128i]`` to ``lane_data[128i+127]``. Each
``lane_data`` pin faces the partition's own pin straight across the input
strip. ``fec_data[128k+b]`` leaves the east edge at the height of
``lane_data[128k+b]``, so logical lane k of the FEC output sits in row k
whatever physical lane carries it.

.. list-table:: Lane rows, pin centres in um (signoff_3)
   :header-rows: 1
   :widths: 10 18 18 54

   * - Row
     - ``lane_valid``
     - ``lane_fault``
     - ``lane_data`` and ``fec_data``, bit 128i to bit 128i+127
   * - 0
     - 286.284
     - 286.092
     - 285.900 to 261.516
   * - 1
     - 250.092
     - 249.900
     - 249.708 to 225.324
   * - 2
     - 213.900
     - 213.708
     - 213.516 to 189.132
   * - 3
     - 177.708
     - 177.516
     - 177.324 to 152.940
   * - 4
     - 141.564
     - 141.372
     - 141.180 to 116.796
   * - 5
     - 105.372
     - 105.180
     - 104.988 to 80.604
   * - 6
     - 69.180
     - 68.988
     - 68.796 to 44.412
   * - 7
     - 32.988
     - 32.796
     - 32.604 to 8.220

The supply pins are the M9 straps of the block's mesh. Each net has 22
straps, 1.6 um wide at a pitch of 10.8 um, which run the full height of the
block. The VSS straps start at x = 2.18 um and the VDD straps at x = 5.38 um
(left edges), so one strap of each net lies over each memory. The LEF also
lists the ends of the M8 straps at the east and west edges and one more M9
shape of each net (a 50 nm wide VDD shape at x = 1.05 um and a VSS strap at
x = 106.44 um). The chip connects to the 22 straps of each net.

Clocks
======

.. list-table:: Clock inputs
   :header-rows: 1
   :widths: 14 12 30 44

   * - Port
     - Period
     - Driver assumed
     - Use
   * - clk_core
     - 1.0 ns
     - ``BUFx4_ASAP7_75t_R``
     - every core register and the memories, and through root clock gates
       clk_half and clk_qtr
   * - hclk
     - 2.5 ns
     - ``BUFx4_ASAP7_75t_R``
     - the AHB-Lite slave and the configuration registers, asynchronous to
       clk_core
   * - scan_clk
     - 10 ns
     - ``BUFx4_ASAP7_75t_R``
     - every register in shift mode, through the test muxes

The chip drives each clock pin with a buffer no weaker than the one assumed,
placed close to the pin, at a 50% duty cycle. clk_core and hclk must run
during their resets. scan_clk may stay low in func mode, and clk_core and
hclk are not used while ``scan_mode`` is 1.

clk_half (2.0 ns) and clk_qtr (4.0 ns) stay inside. They are gated from
clk_core by root clock gates beside the core clock's own always-open gate, so
their edges are clk_core edges, and the constraints create them on the gate
outputs. The chip needs no clock of its own for them.

The chip balances the block's clock with its neighbours' by the mean arrival
at the block's registers, because the port budgets count from that arrival.
The figures below are measured across the hierarchy with the partitions read
as netlists, from the clock pin to each register's clock pin, midway between
the early and the late arrival.

.. list-table:: Insertion delay across the hierarchy, ps (signoff_3)
   :header-rows: 1
   :widths: 14 10 12 22 12 10 20

   * - Clock
     - Corner
     - Registers
     - Insertion
     - Mean
     - Skew
     - Limit (insertion, skew)
   * - clk_core
     - SS
     - 26,097
     - 430.1 to 477.9
     - 458.8
     - 47.8
     - 600, 100
   * - clk_core
     - FF
     - 26,097
     - 244.8 to 280.0
     - 264.6
     - 35.2
     - 600, 100
   * - clk_half
     - SS
     - 1,388
     - 429.7 to 477.4
     - 457.1
     - 47.7
     - 700, 100
   * - clk_half
     - FF
     - 1,388
     - 247.7 to 279.1
     - 265.7
     - 31.4
     - 700, 100
   * - clk_qtr
     - SS
     - 1,268
     - 427.9 to 454.3
     - 452.0
     - 26.4
     - 700, 100
   * - clk_qtr
     - FF
     - 1,268
     - 237.5 to 255.3
     - 252.6
     - 17.8
     - 700, 100

The largest gap between a divided clock's register and a clk_core register
that it exchanges data with is 27.2 ps for clk_half and 11.4 ps for clk_qtr
at SS, and 16.6 ps and 25.1 ps at FF, against a limit of 100 ps.

The sixteen memories take clk_core from a branch of their own off the trunk,
which the tree builder builds with their 32 clock pins as its load. Their
clock leads that of their read-data registers by about 90 ps at SS (79.8 to
96.0 ps in signoff_2; the ECO left their branch as it was), and they are not
among the registers counted above.

hclk clocks only the top's registers, and scan_clk every register in shift
mode. The sign-off run measures their mean arrival at the top's registers,
where clk_core arrives within 6 ps of its mean across the hierarchy.

.. list-table:: Mean clock arrival at the top's registers, ps (signoff_3)
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - clk_core
     - func
     - 455.3
     - 336.5
     - 269.8
   * - hclk
     - func
     - 671.7
     - 499.9
     - 399.9
   * - scan_clk
     - shift
     - 713.1
     - 515.2
     - 401.2

The Liberty views give setup and hold at each input, and the delay of each
output, against the clock pin, with the insertion delay included. The chip
therefore times the block from the views with its own clock arrival at each
clock pin. The views model the func mode only.

Resets
======

Both resets are asynchronous, active low and reach only the reset
synchronizers at the top, which release them on their own clock. In scan
mode the synchronized resets are held released.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 24 24 38

   * - Reset
     - Domains
     - Minimum length
     - Clocks that must run
   * - rst_n
     - clk_core, clk_half, clk_qtr
     - 16 clk_core cycles (16 ns)
     - clk_core and hclk
   * - hresetn
     - hclk
     - 8 hclk cycles (20 ns)
     - clk_core and hclk

Each minimum covers every pipeline and handshake that the reset clears,
including the handshakes between hclk and clk_qtr. A reset of the core
domain alone returns every clk_core, clk_half and clk_qtr register to reset.
The lanes are then absent and unlocked, the FIFOs flushed, the statistics
zero and the configuration shadows at their reset values, while the hclk
registers keep theirs. After the core leaves reset, the hclk side starts one
transfer by itself, which gives the shadows the hclk configuration again.
While the core domain is in reset, AHB-Lite accesses that need it end with an
ERROR response.

A reset of the hclk domain alone returns the hclk registers to their reset
values and both handshakes to idle. The core keeps running on its shadows,
and no transfer is made until software requests one. Software repeats a
transfer that ``hresetn`` interrupted. When both resets are asserted
together, the shadows take the registers' reset values.

The lane inputs carry no valid word while ``rst_n`` is low and for the first
5 clk_core cycles after it rises. The AHB-Lite slave samples its first
address phase at the third hclk edge after ``hresetn`` rises.

Port timing
===========

The budgets below are the external delays of the block's constraints. They
count from the mean clock arrival at the block's registers, every minimum
delay is 0, and the setup uncertainty of 30 ps is taken once inside. The
func constraints hold ``scan_mode``, ``scan_en`` and ``scan_in`` at 0, and
the shift constraints hold ``scan_mode`` and ``scan_en`` at 1.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 10 14 36

   * - Ports
     - Mode
     - Clock
     - Budget
   * - lane_data, lane_valid, lane_fault
     - func
     - clk_core
     - input 450 ps
   * - fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned
     - func
     - clk_core
     - output 500 ps
   * - scan_out
     - func
     - clk_core
     - output 500 ps
   * - ahb_* inputs
     - func
     - hclk
     - input 1.0 ns
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - func
     - hclk
     - output 1.25 ns
   * - rst_n, hresetn
     - func
     - none
     - 1.0 ns and 2.5 ns to the synchronizer, no hold
   * - every port
     - shift
     - scan_clk
     - input and output 3.0 ns, resets 10 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every clock input by a
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are read by no register, so they carry no
timing. No path runs from an input to an output.

The slack left at each interface is the worst of its ports, from the top's
timing with the partitions as their views. Setup is worst at SS and hold at
FF. Where two ports are named, the first has the worst setup and the second
the worst hold.

.. list-table:: Slack left at the interfaces, ps (signoff_3)
   :header-rows: 1
   :widths: 32 10 15 15 28

   * - Interface
     - Mode
     - Setup, SS
     - Hold, FF
     - Worst port
   * - lane inputs
     - func
     - 128.2
     - 44.7
     - lane_data
   * - fec outputs
     - func
     - 199.9
     - 31.6
     - fec_aligned, fec_data
   * - scan_out
     - func
     - 110.1
     - 27.1
     - scan_out
   * - AHB-Lite inputs
     - func
     - 45.4
     - 34.9
     - ahb_hwdata
   * - AHB-Lite outputs
     - func
     - 910.5
     - 54.2
     - ahb_hrdata
   * - rst_n, hresetn
     - func
     - 979.5, 2,450.6
     - none
     -
   * - inputs
     - shift
     - 5,538.0
     - 21.4
     - ahb_hwdata, scan_in
   * - outputs
     - shift
     - 6,589.8
     - 16.6
     - ahb_hrdata, fec_data

The written constraints count each budget from the clock pin of one
register whose clock arrives near the mean. With the ECO's flops that
register changed in shift mode, from ``u_crossbar.fec_data[111]`` to
``u_crossbar.lead_pending``. The outputs in shift mode at FF then read about
19 ps less slack in both setup and hold than in release 1.0 (16.6 ps hold at
``fec_data``, 35.7 ps in signoff_2). A fall on both sides points to a smaller
credit for the clock path that the new reference shares with the output
registers; this was not traced further. The AHB-Lite inputs' setup at SS fell
from 72.7 ps to 45.4 ps at ``ahb_hwdata``.

Inside the block every mode and corner has positive slack. Across the
hierarchy the worst setup slack is +38.4 ps (func, SS) and the worst hold
slack +13.4 ps (FF, both modes) in signoff_3. The sign-off run gives
+61.2 ps setup at SS (func) and +14.9 ps hold at FF (both modes) for the top
with the partitions as views.

Scan
====

The block has twenty scan chains, each on its own ``scan_in`` and
``scan_out`` bit. Bits 2i and 2i+1 are the two chains of ``u_lane<i>``, and
bits 16 to 19 the top's four. The kit's scan flops have only an inverted
output, so a chain with an odd number of flops returns the complement of the
bits shifted in.

.. list-table:: Scan chains (signoff_3)
   :header-rows: 1
   :widths: 30 30 14 26

   * - Bits
     - Chain
     - Flops
     - At scan_out
   * - 0, 2, 4 to 14
     - chain 0 of each partition
     - 1,405
     - complement
   * - 1, 3, 5 to 15
     - chain 1 of each partition
     - 1,406
     - as shifted in
   * - 16
     - top
     - 1,583
     - complement
   * - 17
     - top
     - 1,628
     - as shifted in
   * - 18
     - top
     - 1,582
     - as shifted in
   * - 19
     - top
     - 1,573
     - complement

The chains hold 28,854 flops. The four flops of the two reset synchronizers
have no scan twin and stay out of them. A full load takes 1,628 scan_clk
cycles, 16.28 us at the 10 ns period. In release 1.0 the top's chains held
1,573 flops each and 1,575 on bit 18, all returning the complement; the ECO
removed 36 flops and added 108, each ahead of a flop of its own clock leaf.

Shift mode is ``scan_mode`` at 1, which selects scan_clk in the test muxes of
clk_core and hclk, and ``scan_en`` at 1, which opens every clock gate and
puts every scan flop on its scan input. ``scan_mode`` is static. In func mode
the test controller holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.

Lockup latches (``DLLx1_ASAP7_75t_L``, open while their clock is low) stand
where a chain passes from one clock tree to the next. Each partition has one
on chain 1, where it passes from the clk_core tree to the clk_half tree. The
top's chains are ordered by clock root (hclk, clk_qtr, clk_half, the muxed
core clock and clk_core) and hold seven.

Power
=====

Every level has M1 and M2 rails and M5 and M6 straps. At the top an M8 and M9
mesh covers the die, M8 running east to west at a pitch of 18.09 um (half the
lane pitch) and M9 north to south at 10.8 um, both 1.6 um wide. It reaches
the partitions' M6 supply pins and the memories' own grid through via stacks.
M8 and M9 carry the block's supply only, and the LEF obstructs every layer
over the block, so no chip wire may route over it. The chip's supply reaches
the M9 straps from above or continues them at the north and south edges.

The static drop limit of 2.5% per rail is shared as 1.5% at the top and 1.0%
in each partition, because the drops add. Each sign-off run takes its level's
supply pins as ideal, the top's at the M9 straps and the partition's at its
M6 pins, at 0.70 V.

.. list-table:: Static IR drop at the workload (signoff_3)
   :header-rows: 1
   :widths: 12 8 12 10 10 48

   * - Level
     - Rail
     - Drop
     - mV
     - Limit
     - Worst instance, place in um
   * - fau_top
     - VDD
     - 1.14%
     - 7.98
     - 1.5%
     - ``clkbuf_leaf_30_clk_core_east`` (127.764, 148.23)
   * - fau_top
     - VSS
     - 1.10%
     - 7.68
     - 1.5%
     - ``_27664_`` (230.877, 170.1)
   * - fau_lane
     - VDD
     - 0.28%
     - 1.99
     - 1.0%
     - ``clkbuf_0_clk_core`` (47.52, 14.85), in the partition
   * - fau_lane
     - VSS
     - 0.28%
     - 1.95
     - 1.0%
     - ``clkbuf_0_clk_core`` (47.52, 14.58), in the partition

The block therefore uses at most 1.43% of the 2.5% on VDD and 1.37% on VSS.
The sum is an upper bound, because the top's worst points are a clock buffer
beside the memory column and an inverter near the east edge, not partition
pins. The chip has the remaining 1.07% on VDD and 1.13% on VSS for its grid
down to the M9 straps.

Each memory counts with 2 mW in power and IR drop beside what its Liberty
view gives (32 mW for the sixteen), as the specification budgets. At the
workload the Liberty view gives 5.53 mW a memory, so each counts with about
7.5 mW.

.. list-table:: Power at the workload, TT, func mode (signoff_3)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mW
   * - the top's own cells
     - 19.46
   * - sixteen memories, from their Liberty view
     - 88.56
   * - sixteen memories, 2 mW each beside it
     - 32.00
   * - eight partitions at 4.908 mW each
     - 39.27
   * - block
     - 179.28

The workload is the bench's ``+test=workload`` run of 7,083 ns at full
throughput. Its activity comes from a simulation without cell delays, so
glitch power is left out.

Estimates and what is not measured
==================================

* The memory has one typical Liberty view, which stands at every corner with
  a 10% derate either way. Timing around the memories and their power are
  therefore estimates.
* The kit has no layout for the memory, so ``fakeregfile_128x64`` is an empty
  cell in ``fau_top.gds`` at each of its sixteen places. The chip merges the
  memory's own layout under that name, and DRC and LVS of the memory and of
  its connections are the chip's.
* The router's repair of crosstalk noise is turned off for the nets into and
  over the partitions, because it made the top unroutable and no limit asks
  for it. No check measures crosstalk noise or its effect on delay, so
  glitches on those nets are not excluded.
* The deck checks a fifth of the die's 10 um windows in each sign-off run
  (144 of the top's 720 windows in signoff_3). A passing DRC covers that
  sample. The ``gds/fau_top.gds`` of the hand-off set is the file that the
  ECO's sign-off run of signoff_3 checked.
* The kit's extraction rules have one corner. The three SPEF files of a
  level carry the same resistances and capacitances, in files of their own so
  that each corner reads one.
* The Liberty views model the func mode. Shift timing at the chip uses the
  netlists and SPEF with the shift constraints.
* No constraints cover a capture mode (``scan_mode`` at 1 and ``scan_en`` at
  0), so capture at scan_clk is not timed.
* The IR drop is static. Dynamic drop and electromigration are not judged.

Rebuilding the views
====================

``make signoff`` builds both levels of release 1.0 from a clean checkout,
runs the project's own checks and the whole sign-off of the partition and of
the top, and then makes the ECO of release 1.1 with its own checks and
sign-off. ``make handoff`` on the same commit then builds the views of the
ECO's top and assembles the set of release 1.1 from that build, with the
partition of release 1.0. ``make handoff-views`` only assembles, so it also
runs on a finished build whose stage keys belong to another commit. It fails
on any input that is missing and on any build file that differs from the one
the sign-off runs read, and the manifest records which stage stamps belong to
the commit. ``make check-handoff-fails`` shows those checks failing on bad
inputs.

.. list-table:: Sources of the views
   :header-rows: 1
   :widths: 36 30 34

   * - View
     - Made by
     - From
   * - GDS of the top and the partition
     - make eco-gds, make lane-gds
     - the flow's GDS merge
   * - routed netlists
     - make eco-layout, make lane-final
     - the final databases
   * - netlist for LVS
     - make handoff-views
     - both final databases, through the router
   * - constraints of each mode
     - make handoff-views
     - the constraints, resolved on the routed databases
   * - LEF, Liberty and SPEF
     - make top-views, make lane-views
     - the final databases, one session a corner, from func constraints
       without port drivers
   * - timing reports
     - make handoff-views
     - the final databases, the SPEF of the set and the constraints
   * - flat timing and clock reports
     - make check-top-flat, make check-top-clocks
     - both levels' netlists and wires in one timer
   * - IR and power reports
     - make handoff-views
     - the sign-off runs' IR, power and report files
