===========================
Trailhead-FAU integration
===========================

Trailhead-FAU is delivered to the DSP top as one hard macro, ``fau_top``, in
ASAP7. The eight lane partitions (``fau_lane``, instances ``u_lane0`` to
``u_lane7``) and the sixteen 128x64 register files (``fakeregfile_128x64``)
are placed and routed inside it, so the chip sees only the pins of
``fau_top``. Functions, ports and registers are in the specification and the
interface specification.

This manual describes release 2.1, the 1.2 GHz grade with a functional ECO
on its routed top. Every table of figures names its run in the title. Run
signoff_4 is the sign-off of both levels of release 2.0 with the project's
own checks on their layouts, and release_3 its release runs. Run grade_eco_1
is the sign-off of release 2.1's top with its own checks, release_4 its
release run, and grade_handoff_3 gives the reports of its hand-off set.
Figures of release 1.1 come from run signoff_3 and the hand-off set built
from it.

Release 2.1
===========

Release 2.1 is a functional ECO on the routed top of release 2.0. It
corrects the refused lanes that an armed switch takes, so that LANE_INFO bit
7 and the read delay show the same reference from the switch on (Errata).
Nine gates and two repair buffers were placed beside the cells of release
2.0, and 38 nets were routed again. No cell of release 2.0 moved or was
removed, and the clock tree, pins and outline are those of release 2.0,
which the sign-off command's frozen check compares with the routed layout of
release 2.0. The partition is that of release 2.0. Figures that name run signoff_4 are those of release 2.0.
The ECO leaves the outline, pins and scan chains as they are and moves the
flat clock figures by 0.1 ps at most.

For the chip, release 2.1 differs from release 2.0 only in the top's GDS,
netlists, Liberty views, SPEF files and resolved constraints. The LEF
abstracts, the partition's views and the scan chains are unchanged. The
sign-off run's slack moved by 1.2 ps at most, and its IR drop and power are
those of release 2.0 to the figures given (Power). The hand-off set's own
constraints count the clk_core budgets from another register than those of
release 2.0, which moves their port reports by up to 14 ps (Port timing).

Release 2.0
===========

Release 2.0 has the function of release 1.1, that is the RTL of release 1.0
with the ECO patch of release 1.1, with the five errata of those releases
corrected (Errata), and runs clk_core at 0.833 ns.
Both levels were synthesized and laid out again for that clock, with LVT as
the base flavour and SLVT on the worst paths (specification, 1.2 GHz grade).

The grade is a drop-in for release 1.1. The top keeps its ports, pin shapes,
pin order and outline, which the sign-off command's frozen check compares
with the floorplan of release 1.0, and the partitions and memories stand
where they stood. The partition keeps its outline of 98.82 um by 28.08 um.
The supply straps, which are the block's supply pins, are unchanged.

For the chip the grade differs from release 1.1 in the following:

* clk_core runs at 0.833 ns, and the divided clocks inside the block at
  1.666 ns (clk_half) and 3.332 ns (clk_qtr). hclk (2.5 ns) and scan_clk
  (10 ns) are unchanged (Clocks).
* ``rst_n`` must stay low for at least 19 clk_core cycles (15.8 ns), against
  16 cycles in release 1.1. The ``hresetn`` minimum is unchanged (Resets).
* At the workload each partition takes 5.8 mW against 4.9 mW, and the
  top's own cells 23.1 mW against 19.5 mW, and the block 213.6 mW against
  179.3 mW. The static IR drop is 1.37% on VDD and 1.47% on VSS at the top,
  against 1.14% and 1.10%, and 0.31% on VDD and 0.32% on VSS in the
  partition, against 0.28% (Power).
* The port budgets are unchanged apart from the bound on ``rst_n``, now
  0.833 ns. The clk_core interfaces keep 8.0 ps (lane inputs) to 78.0 ps
  (fec outputs) of setup at SS, against 110.1 ps to 199.9 ps in release
  1.1, and hold at FF is at least 11.2 ps at every interface, at the lane
  inputs in shift mode (Port timing).
* Every view but the LEF abstracts is new: both GDS files, the netlists of
  both levels, the Liberty views, the SPEF files and the constraints as
  resolved on the new layouts. Both LEF files are the same as in release
  1.1.
* The scan chains were stitched again and have other lengths, so test
  patterns of release 1.1 do not apply (Scan).
* The corrections change what software sees in three places. ``hresetn``
  during a transfer leaves the shadows with the old or the new set, whole.
  A read of a snapshot register in the first hclk cycles of a core reset
  returns its whole old value, and the snapshot registers read 0 from the
  end of a core reset until the first snapshot. A lane's token of the other
  type at a frame start leaves ``fec_aligned`` low until the next frame
  start with a known order (interface specification, Requests that meet).

The hand-off's timing reports now read the hand-off set's own constraints,
which the chip reads too. Those of release 1.1 sourced the build's
constraints again in each corner's session, which resolves each budget's
reference register anew. Run record interface_trace_1 traced the two slack
changes that release 1.1 reported against release 1.0:

* The outputs in shift mode at FF lost about 19 ps of setup and hold in the
  reports of release 1.1 alone. At FF the reference moved to a register on
  the clk_half tree, and the credit for the clock path that it shares with
  the output registers fell from 46.4 ps to 26.6 ps. With the set's own
  constraints both releases count from the clk_core east branch, and
  ``fec_data`` keeps 42.1 ps (1.0) and 42.8 ps (1.1) of hold.
* The AHB-Lite inputs' setup at SS fell by 27 ps in the layout of release
  1.1. The ECO's copy of the read-data decode for LANE_INFO bit 7 put a
  fifth load on a decode net, and two nets of the path were routed longer.
  The grade is synthesized from the RTL, so that copy is gone, and the
  AHB-Lite inputs have 119.4 ps at SS (grade_handoff_2).

Errata
======

Releases 1.1 and 2.0 have the fault below, which release 2.1 corrects. The
input is legal by the interface specification, and the case is a run of
release 2.1's bench (``+test=lanes +seed=18 +then=refused_switch``) that
fails on the RTL of release 2.0 and passes on that of release 2.1 (run record
grade_eco_1). Release 1.0 has no refused bit.

.. list-table:: Erratum of releases 1.1 and 2.0
   :header-rows: 1
   :widths: 38 44 18

   * - Input
     - Outcome in releases 1.1 and 2.0
     - Case
   * - lock_count 1, the reference and a lane 4 words ahead of it lost
       together and readmitted, so that the lane ahead locks two clk_half
       edges before the former reference
     - the switch to the lane ahead reads the former reference at delay 2
       but leaves its LANE_INFO bit 7 at 0 until the switch back to it,
       about 70 core cycles later
     - ``refused_switch``

Releases 1.0 and 1.1 have the five faults below, which release 2.0 corrects
(specification, 1.2 GHz grade). Each input is legal by the interface
specification. Each case named is a run of release 2.0's bench that fails on
the RTL of release 1.1 and passes on that of release 2.0 (run record
grade_rtl_1).

.. list-table:: Errata of releases 1.0 and 1.1
   :header-rows: 1
   :widths: 38 44 18

   * - Input
     - Outcome in releases 1.0 and 1.1
     - Case
   * - two sync matches in one lane whose tokens load at consecutive core
       edges (a payload that holds the sync word)
     - in one of the two clk_half phases the earlier token is reported as
       well (``desc_valid`` or ``desc_drop``, counted in DESC_DROP)
     - ``sync_pairs``
   * - a good ``TYPE_FRAME`` token on a lane other than the reference in mid
       frame (two bit errors in T[3] and T[7] pass both checks)
     - ``fec_frame_start`` with ``fec_aligned`` 1 on a block that starts no
       frame
     - ``token_types``
   * - tokens of the other type at a frame start (``TYPE_BLOCK`` on two
       lanes, or ``TYPE_FRAME`` on the reference in mid frame)
     - the order is taken as known from them and ``fec_aligned`` stays 1
     - ``token_types``
   * - LOCK_CFG lock_count 1, and a lane 70 to 125 words ahead of the
       reference whose first token after HUNT is for the block after a frame
       start
     - the lane takes the remaining logical lane at that frame start, and
       ``fec_aligned`` rises while that lane's block is shifted with its old
       offset
     - ``early_token``
   * - ``hresetn`` during a transfer once the request has crossed, or a read
       of a snapshot register in the first 3 hclk cycles of a core reset
     - the shadows load the configuration registers' reset values (a bitwise
       mixture in silicon), or the read returns 0 or a mixture of old bits
       and 0 with an OKAY response
     - ``crossings``

The bench failures of releases 1.0 and 1.1 at seeds outside the list
(``resets`` at seed 104, ``refused_bit`` at seeds 23, 27 and 32) and the
failure of the listed ``refused_bit`` run at 0.833 ns were faults of the
bench: a check that expected what no section of the specification asks, or a
test that changed the stream under traffic still in flight (run record
bench_seeds_1). Control survivor 106 of release 1.1's mutant draw
(``event_tokenless`` left out of the core reset) cannot be seen at any
output, because the crossbar reads that flop only after an event has written
it again. The benches of releases 1.0 and 1.1 stay as released.

Earlier releases
================

Release 2.0 (commit 7c66ae1, runs signoff_5 and release_3) is the 1.2 GHz
grade laid out from the RTL, as described under Release 2.0. ``make signoff
RELEASE=2.0`` and ``make handoff RELEASE=2.0`` still build it, and ``make
signoff`` builds and signs it off before the ECO of release 2.1.
Release 1.1 (commit 24be580, runs signoff_3 and release_2) is a functional
ECO on the routed top of release 1.0 at 1.0 GHz. It takes as the tracker's
reference the lane with the most locked lanes within the window before it,
so that a single lane far from the others is refused alone, and shows a
refused lane in LANE_INFO bit 7 (specification, Lanes beyond the window).
Release 1.0 (commit fb87014, runs signoff_2 and release_1) is the first
release, at 1.0 GHz. Both have the pins and outline of release 2.0.
``make signoff RELEASE=1.1`` and ``make handoff RELEASE=1.1`` still build
release 1.1 with the layouts of release 1.0 beneath it.

Hand-off set
============

``make handoff`` writes the set of release 2.1 into ``build/grade/handoff``
(that of release 2.0 with ``RELEASE=2.0``, and ``build/handoff`` with
``RELEASE=1.1``). The corner names of the files are
those of the libraries: slow is SS (0.63 V, 100 C), typical is TT (0.70 V,
25 C) and fast is FF (0.77 V, 0 C).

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
       at SS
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
       worst setup and hold paths, for each level, mode and corner, read
       with the constraints of the set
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

``sha256sum -c manifest.txt`` in the set's folder checks every file. It also
warns about the manifest's header lines, which are not checksums.

Outline and pins
================

The block is a rectangle of 237.6 um by 297.0 um with its origin at the lower
left corner. Its partitions are stacked along the west edge, lane 0 at the
north, each 98.82 um by 28.08 um with 8.1 um channels between them, at a lane
pitch of 36.18 um. East of each partition stands its pair of memories, and
east of those the crossbar and the output registers. The AHB-Lite slave, the
configuration and the scan pins are in the north band, and the clock root
and the dividers in the south band. Outline, pins and the places of the
partitions and memories are those of releases 1.0 and 1.1.

.. list-table:: Outline (signoff_4)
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

.. list-table:: Pin edges (signoff_4)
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

.. list-table:: Lane rows, pin centres in um (signoff_4)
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
     - 0.833 ns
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

clk_half (1.666 ns) and clk_qtr (3.332 ns) stay inside. They are gated from
clk_core by root clock gates beside the core clock's own always-open gate, so
their edges are clk_core edges, and the constraints create them on the gate
outputs. The chip needs no clock of its own for them.

The chip balances the block's clock with its neighbours' by the mean arrival
at the block's registers, because the port budgets count from that arrival.
The figures below are measured across the hierarchy with the partitions read
as netlists, from the clock pin to each register's clock pin, midway between
the early and the late arrival.

.. list-table:: Insertion delay across the hierarchy, ps (signoff_4)
   :header-rows: 1
   :widths: 12 9 11 20 10 10 9 19

   * - Clock
     - Corner
     - Registers
     - Insertion
     - Mean
     - Mean, 1.1
     - Skew
     - Limit (insertion, skew)
   * - clk_core
     - SS
     - 26,096
     - 439.1 to 494.7
     - 471.8
     - 458.8
     - 55.6
     - 600, 100
   * - clk_core
     - FF
     - 26,096
     - 246.7 to 285.2
     - 270.6
     - 264.6
     - 38.5
     - 600, 100
   * - clk_half
     - SS
     - 1,397
     - 454.5 to 479.4
     - 469.4
     - 457.1
     - 24.9
     - 700, 100
   * - clk_half
     - FF
     - 1,397
     - 262.1 to 283.7
     - 272.2
     - 265.7
     - 21.6
     - 700, 100
   * - clk_qtr
     - SS
     - 1,268
     - 447.5 to 483.6
     - 470.7
     - 452.0
     - 36.0
     - 700, 100
   * - clk_qtr
     - FF
     - 1,268
     - 239.8 to 270.0
     - 258.2
     - 252.6
     - 30.3
     - 700, 100

The largest gap between a divided clock's register and a clk_core register
that it exchanges data with is 23.3 ps for clk_half and 13.8 ps for clk_qtr
at SS, and 21.5 ps and 26.3 ps at FF, against a limit of 100 ps.

The sixteen memories take clk_core from a branch of their own off the trunk,
which the tree builder builds with their 32 clock pins as its load. Their
clock leads that of their read-data registers by 83.0 to 91.9 ps at SS
(79.8 to 96.0 ps in releases 1.0 and 1.1), and they are not among the
registers counted above.

hclk clocks only the top's registers, and scan_clk every register in shift
mode. The sign-off run measures their mean arrival at the top's registers.

.. list-table:: Mean clock arrival at the top's registers, ps (signoff_4)
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - SS, 1.1
     - TT, 1.1
     - FF, 1.1
   * - clk_core
     - func
     - 476.4
     - 350.7
     - 277.9
     - 455.3
     - 336.5
     - 269.8
   * - hclk
     - func
     - 684.9
     - 507.3
     - 404.2
     - 671.7
     - 499.9
     - 399.9
   * - scan_clk
     - shift
     - 781.5
     - 551.5
     - 417.8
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
     - 19 clk_core cycles (15.8 ns)
     - clk_core and hclk
   * - hresetn
     - hclk
     - 8 hclk cycles (20 ns)
     - clk_core and hclk

Each minimum covers every pipeline and handshake that the reset clears,
including the handshakes between hclk and clk_qtr. The ``rst_n`` minimum
grew from 16 cycles because the hclk steps of the handshake do not shrink
with the core clock (specification, 1.2 GHz grade). A reset of the core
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
the shift constraints hold ``scan_mode`` and ``scan_en`` at 1. The budgets
are those of release 1.1 but for the bound on ``rst_n``, because the
neighbours' delays do not shrink with the block's clock.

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
     - 0.833 ns and 2.5 ns to the synchronizer, no hold
   * - every port
     - shift
     - scan_clk
     - input and output 3.0 ns, resets 10 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every clock input by a
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are read by no register, so they carry no
timing. No path runs from an input to an output.

The slack left at each interface is the worst of its ports, from the top's
timing with the partitions as their views and the set's own constraints.
Setup is worst at SS and hold at FF. Where two ports are named, the first has
the worst setup and the second the worst hold.

.. list-table:: Slack left at the interfaces, ps (grade_handoff_3)
   :header-rows: 1
   :widths: 22 9 13 13 11 11 21

   * - Interface
     - Mode
     - Setup, SS
     - Setup, SS, 1.1
     - Hold, FF
     - Hold, FF, 1.1
     - Worst port
   * - lane inputs
     - func
     - 8.2
     - 128.2
     - 32.4
     - 44.7
     - lane_data
   * - fec outputs
     - func
     - 64.2
     - 199.9
     - 25.8
     - 31.6
     - fec_data
   * - scan_out
     - func
     - 8.7
     - 110.1
     - 36.5
     - 27.1
     - scan_out
   * - AHB-Lite inputs
     - func
     - 119.4
     - 45.4
     - 33.7
     - 34.9
     - ahb_hwdata
   * - AHB-Lite outputs
     - func
     - 954.7
     - 910.5
     - 50.0
     - 54.2
     - ahb_hrdata
   * - rst_n, hresetn
     - func
     - 811.1, 2,461.5
     - 979.5, 2,450.6
     - none
     - none
     -
   * - inputs
     - shift
     - 5,613.2
     - 5,538.0
     - 15.3
     - 21.4
     - ahb_hwdata, lane_data
   * - outputs
     - shift
     - 6,633.8
     - 6,589.8
     - 17.2
     - 16.6
     - ahb_hrdata

The budgets stayed as they were, so the shorter cycle takes up to 167 ps
from the setup slack of the clk_core interfaces, which lost 101 to 136 ps.
The lane inputs are the tightest, at +8.2 ps, on paths that carry the hold
buffers of Known limitations, and their hold in shift mode at FF is the
smallest hold slack at the ports (15.3 ps). In release 1.1 the worst hold was
at ``scan_in`` among the shift inputs and at ``fec_data`` among the shift
outputs. Release 1.1's reports counted the shift-mode budgets at FF from a
reference resolved again at FF, so its shift-mode outputs read about 19 ps
less than its hand-off constraints give (42.8 ps of hold at ``fec_data``
with those, interface_trace_1). The grade's figures are read with the set's
own constraints throughout.

The set's constraints count the clk_core budgets from the register nearest
the mean clock arrival at SS. The ECO of release 2.1 moved that mean by
0.1 ps, and ``u_window.capture_data[333]`` took the place of
``u_window.read_data[450]`` of release 2.0. That change alone moves the
fec outputs in the set's reports by 14 ps of setup at SS (78.0 ps in
release 2.0), the lane inputs' func hold at FF by 2.4 ps (34.8 ps) and the
shift-mode hold at FF up by 4 to 13 ps (11.2 ps at the inputs and 12.5 ps
at the outputs in release 2.0), because the new reference shares less of
its clock path with some ports. The sign-off runs resolve their budgets
alike on both layouts, and their port figures moved by 1.2 ps at most.

Inside the block every mode and corner has positive slack. Across the
hierarchy the worst setup slack is +3.1 ps (func, SS) and the worst hold
slack +9.7 ps (shift, FF) in grade_eco_1, against +3.4 ps and +10.1 ps in
release 2.0 and +38.4 ps and +13.4 ps in release 1.1. The sign-off run gives
the top, with the partitions as views, +2.9 ps setup at SS (func, at
``lane_data[801]``) and +12.7 ps hold at FF (shift, with +16.5 ps in func),
against +2.6 ps and +12.6 ps in release 2.0 and +61.2 ps and +14.9 ps in
release 1.1.

Scan
====

The block has twenty scan chains, each on its own ``scan_in`` and
``scan_out`` bit. Bits 2i and 2i+1 are the two chains of ``u_lane<i>``, and
bits 16 to 19 the top's four. The kit's scan flops have only an inverted
output, so a chain with an odd number of flops returns the complement of the
bits shifted in.

.. list-table:: Scan chains (signoff_4)
   :header-rows: 1
   :widths: 26 26 12 12 24

   * - Bits
     - Chain
     - Flops
     - Flops, 1.1
     - At scan_out
   * - 0, 2, 4 to 14
     - chain 0 of each partition
     - 1,405
     - 1,405
     - complement
   * - 1, 3, 5 to 15
     - chain 1 of each partition
     - 1,406
     - 1,406
     - as shifted in
   * - 16
     - top
     - 1,604
     - 1,583
     - as shifted in
   * - 17
     - top
     - 1,602
     - 1,628
     - as shifted in
   * - 18
     - top
     - 1,605
     - 1,582
     - complement
   * - 19
     - top
     - 1,604
     - 1,573
     - as shifted in

The chains hold 28,903 flops, against 28,854 in release 1.1. The four flops
of the two reset synchronizers have no scan twin and stay out of them. A
full load takes 1,605 scan_clk cycles, 16.05 us at the 10 ns period. The
partitions' chains keep their lengths, but their flops were stitched again
in the new placement. Of the top's chains only bit 18 returns the
complement.

Shift mode is ``scan_mode`` at 1, which selects scan_clk in the test muxes of
clk_core and hclk, and ``scan_en`` at 1, which opens every clock gate and
puts every scan flop on its scan input. ``scan_mode`` is static. In func mode
the test controller holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.

Lockup latches (``DLLx1``, open while their clock is low) stand where a chain
passes from one clock tree to the next. Each partition has one on chain 1,
where it passes from the clk_core tree to the clk_half tree. The top's
chains are ordered by clock root (hclk, clk_qtr, clk_half, the muxed core
clock and clk_core) and hold six.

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

.. list-table:: Static IR drop at the workload (signoff_4, the same in grade_eco_1)
   :header-rows: 1
   :widths: 11 7 9 8 9 9 47

   * - Level
     - Rail
     - Drop
     - mV
     - 1.1
     - Limit
     - Worst instance, place in um
   * - fau_top
     - VDD
     - 1.37%
     - 9.61
     - 1.14%
     - 1.5%
     - ``clkbuf_leaf_66_clk_core_east`` (127.656, 75.87)
   * - fau_top
     - VSS
     - 1.47%
     - 10.26
     - 1.10%
     - 1.5%
     - ``clkbuf_leaf_84_clk_core_east`` (127.764, 146.34)
   * - fau_lane
     - VDD
     - 0.31%
     - 2.16
     - 0.28%
     - 1.0%
     - ``clkbuf_leaf_1_clk_core`` (59.292, 22.41), in the partition
   * - fau_lane
     - VSS
     - 0.32%
     - 2.23
     - 0.28%
     - 1.0%
     - ``clkbuf_leaf_3_clk_core`` (73.764, 8.1), in the partition

The top's worst points on both rails are clock buffers of the clk_core
east tree beside the memory column. The block therefore uses at most 1.68%
of the 2.5% on VDD and 1.78% on VSS (1.43% and 1.37% in release 1.1), and
the chip has the remaining 0.82% on VDD and 0.72% on VSS for its grid down
to the M9 straps.

Each memory counts with 2.4 mW in power and IR drop beside what its Liberty
view gives (38.4 mW for the sixteen), the 2 mW of release 1.1 scaled with the
access rate. At the workload the Liberty view gives 6.62 mW a memory, so
each counts with about 9.0 mW.

.. list-table:: Power at the workload, TT, func mode (signoff_4, the same in grade_eco_1)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - mW
     - 1.1, mW
   * - the top's own cells
     - 23.14
     - 19.46
   * - sixteen memories, from their Liberty view
     - 105.88
     - 88.56
   * - sixteen memories, 2.4 mW each beside it (2 mW in 1.1)
     - 38.40
     - 32.00
   * - eight partitions at 5.777 mW each, from the partition's run
     - 46.22
     - 39.27
   * - block
     - 213.64
     - 179.28

In signoff_4 the partition's run came before the top's, and the top's power
check counts each partition with the figure of that run. The workload is the
bench's ``+test=workload +then=sync_pairs`` run of 9,140 ns, the workload
test at full throughput followed by the ``sync_pairs`` case. Its activity
comes from a simulation without cell delays, so glitch power is left out.

Estimates and what is not measured
==================================

* The memory has one typical Liberty view, which stands at every corner with
  a 10% derate either way. Timing around the memories and their power are
  therefore estimates.
* The kit has no layout for the memory, so ``fakeregfile_128x64`` is an empty
  cell in ``fau_top.gds`` at each of its sixteen places. The chip merges the
  memory's own layout under that name, and DRC and LVS of the memory and of
  its connections are the chip's.
* The deck checks a fifth of the die's 10 um windows in each sign-off run
  (144 of the top's 720 windows in grade_eco_1). A passing DRC covers that
  sample. The ``gds/fau_top.gds`` of the hand-off set is the file that the
  top's release run of release_4 checked, the same file as in grade_eco_1.
* The kit's extraction rules have one corner. The three SPEF files of a
  level carry the same resistances and capacitances, in files of their own so
  that each corner reads one.
* The Liberty views model the func mode. Shift timing at the chip uses the
  netlists and SPEF with the shift constraints.
* No constraints cover a capture mode (``scan_mode`` at 1 and ``scan_en`` at
  0), so capture at scan_clk is not timed.
* The IR drop is static. Dynamic drop and electromigration are not judged.

Known limitations
=================

These hold for the grade as for release 1.1. The first three follow from the
RTL as frozen and are described in the specification (Lanes beyond the
window).

* Locked lanes whose blocks arrive more than 125 words apart cannot all be
  aligned, and the tracker refuses the lanes outside the largest group. A
  refused lane keeps its order entry until the next frame start with a known
  order and is read at delay 2 meanwhile, so its logical lane of
  ``fec_data`` carries unaligned words, whose value is free, while
  ``fec_aligned`` is low.
* LANE_INFO shows a refused lane's read delay as 2, not its distance. Bit 7
  marks the lane as refused.
* Three changes of the reference in quick succession can bring a refused
  lane back into a frame-start decision.
* Lane input bits carry hold buffers at the top for hold in shift mode at
  FF. Every one of the 1,040 bits has them, with 1,134 buffers in all
  (1,039 in release 1.1). The input budget lets lane data change at the mean
  clock arrival itself, and a port budget gets no credit for the derates on
  the clock path that launch and capture share. Without its buffers the
  worst bit would miss by 25.8 ps in shift mode at FF (hold classes of
  grade_eco_1, 27.0 ps in release 2.0). The buffers lie on the lane inputs'
  setup paths, the grade's tightest class, which keeps +2.9 ps at SS in the
  top's sign-off run of grade_eco_1 (``lane_data[801]`` into ``u_lane6``). A false path on the shift-mode hold
  of these pins would need a proof that no register captures them in shift
  mode, and is not taken.
* The memories' clock leads their read-data registers by 83.0 to 91.9 ps
  at SS. At that lead neither the memory inputs nor the read data need hold
  buffers, and none stands on the memories' 2,336 input bits, but the
  read-data hold at SS is +41.5 ps (+39.7 ps in release 1.1) and the
  memory-input hold at FF +24.4 ps (+26.2 ps), both from the flat checks of
  signoff_4 and grade_eco_1. Each ps of lead gives the memory inputs about 0.6 ps of hold
  at FF and takes 1 ps from the read data at SS, so no lead raises both.
* The top's layout turns off the router's repair of nets into and over the
  partitions against crosstalk noise, because it made the top unroutable and
  no limit asks for it. Crosstalk glitches on those nets are not repaired,
  and no check measures crosstalk noise or its effect on delay.
* The four-state reset check simulates the RTL, whose X-optimism can hide an
  unknown (an unknown LANE_ENABLE did not reach ``fec_valid`` in that
  simulation). The gate-level runs of the sign-off command start from random
  and all-ones states instead.
* A passing DRC covers the fifth of the die's windows that the deck sampled
  (Estimates and what is not measured).
* The SRAM's timing and power come from its single typical view with a 10%
  derate, so the top's figures around it are estimates.

Rebuilding the views
====================

``make signoff`` builds both levels of the grade from a clean checkout into
``build/grade`` and runs the project's own checks and the whole sign-off of
the partition and of the top of release 2.0, then the ECO of release 2.1 on
that top in ``build/grade/eco`` with its own checks and sign-off. It also
builds the floorplan of release 1.0, against which the frozen check of
release 2.0 compares the top; that of release 2.1 compares it with the
routed top of release 2.0. ``make handoff`` on the same commit then builds
the views of both levels and assembles the set (``make grade-eco-handoff``
alone for release 2.1). ``make grade-handoff-views`` only assembles the set
of release 2.0, so it also runs on a finished build whose stage keys belong
to another commit. The assembly fails on any input that is missing and on
any build file that differs from the one the sign-off runs read, and the
manifest records which stage stamps belong to the commit. ``make check-handoff-fails`` shows those checks
failing on bad inputs. With ``RELEASE=2.0`` the first two targets stop at
release 2.0, and with ``RELEASE=1.1`` they build release 1.0's levels and
the ECO of release 1.1 in ``build`` instead.

.. list-table:: Sources of the views
   :header-rows: 1
   :widths: 36 30 34

   * - View
     - Made by
     - From
   * - GDS of the top and the partition
     - make grade-eco-gds, make grade-lane-gds
     - the flow's GDS merge
   * - routed netlists
     - make grade-eco-layout, make grade-lane-final
     - the final databases
   * - netlist for LVS
     - make grade-handoff-views
     - both final databases, through the router
   * - constraints of each mode
     - make grade-handoff-views
     - the constraints, resolved on the routed databases at SS
   * - LEF, Liberty and SPEF
     - make grade-eco-handoff (make grade-top-views for release 2.0), make
       grade-lane-views
     - the final databases, one session a corner, from func constraints
       without port drivers
   * - timing reports
     - make grade-handoff-views
     - the final databases, the SPEF and the constraints of the set
   * - flat timing and clock reports
     - make grade-check-top-flat, make grade-check-top-clocks
     - both levels' netlists and wires in one timer
   * - IR and power reports
     - make grade-handoff-views
     - the sign-off runs' IR, power and report files
