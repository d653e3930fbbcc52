Path classes of release 1.1 against the 1.2 GHz grade
=====================================================

The worst path of each path class was taken from the layouts of release 1.1
(run signoff_3): the partition with its own constraints, and the ECO's top
with the partitions read as netlists, as the flat check reads them. The
timer is the router with the hand-off's extracted wires, the same wires as
the flat check and the hand-off reports, so the figures are those of
``make check-top-flat``, not those of the sign-off runs, which extract their
own (the tracker's clk_half path below has +38.4 ps here and +83.0 ps in the
sign-off run of the top). Setup is at SS and hold at FF, both in func mode.

Each class was then timed three times at SS with clk_core at 0.833 ns, so
that clk_half and clk_qtr follow at 1.666 and 3.332 ns while every port
budget stays as it is. The first run takes the layout as built. The second
replaces every RVT data cell in the timer by its LVT twin, and SLVT cells
stay. The third adds SLVT on the cells of every path still below +20 ps, in
three rounds (the partition's rows take every data cell in SLVT instead).
The replacements keep each cell's size and place and the wires. Clock
buffers, clock gates, the clock and reset control and the lockup latches
stay as built. Hold buffers are replaced with the rest, so the hold figures
with the faster cells are lower bounds.

``scripts/path_classes.tcl`` reports the classes, once the level is loaded
as the hand-off reports load it (partition) or as ``scripts/flat_load.tcl``
loads it, and ``scripts/path_classes.py`` takes the figures from its
reports. ``scripts/flavour_swap.tcl`` replaces the flavours first
(``FLAVOUR=L``, and ``SLVT_MARGIN=20`` for the rounds), and
``scripts/liberty_flavours.py`` gives the table of Cell flavours. The grade's
clocks come from the constraints of release 1.1 with clk_core at
``-period 833`` and, in the partition, clk_half at ``-period 1666 -waveform
{0 416.5}``. Each session took under 30 s in the router on 4 threads and
1.2 GB for the flat block.

Setup
-----

Path is the data path from the launching clock pin (from the port, for an
input) to the endpoint, in ps. R/L/SL counts its cells by flavour, the launch
register included. Wire is the share of the path that the wires cause: the
nets' own delay, and each stage's delay in proportion to the wire's part of
its load, with 0.5 fF taken for each input pin. Loss is the setup shortfall
of the class at 0.833 ns, and 0.833 ns is the slack measured there, which
equals the 1.1 slack less the loss in every row.

================================  =======  ====  =====  ======  ====  ====  ========  =======  =======
Class                             Slack    Path  Cells  R/L/SL  Wire  Loss  0.833 ns  LVT      SLVT
================================  =======  ====  =====  ======  ====  ====  ========  =======  =======
partition, clk_core internal      +44.5    845   16     16/0/0  38%   167   -122.5    +52.3    +180.3
partition, clk_half internal      +1722.1  208   3      3/0/0   69%   334   +1388.1   +1454.8  +1492.2
partition, clk_core to clk_half   +174.6   737   10     10/0/0  51%   167   +7.6      +201.9   +304.6
partition, lane inputs            +240.7   142   3      3/0/0   70%   167   +73.7     +120.9   +144.4
partition, inputs from the top    +44.1    357   9      9/0/0   13%   167   -122.9    -76.5    -24.8
partition, scan_en and scan_in    +36.7    311   7      4/2/1   54%   167   -130.3    -72.7    -34.4
partition, desc_* outputs         +265.9   199   3      3/0/0   74%   334   -68.1     -25.3    +5.3
partition, other outputs          +188.3   256   3      3/0/0   67%   167   +21.3     +89.0    +127.4
lane pins to input registers      +121.8   302   7      7/0/0   36%   167   -45.2     +34.8    +34.8
desc_* to the tracker             +320.4   1583  35     28/2/5  44%   334   -13.6     +336.0   +336.0
tracker, clk_half internal        +38.4    1865  28     23/4/1  53%   334   -295.6    +36.4    +36.4
read data to east outputs         +179.3   706   8      8/0/0   68%   167   +12.3     +210.7   +210.7
crossbar selects to east outputs  +112.5   776   10     7/3/0   66%   167   -54.5     +93.3    +93.3
top, clk_core internal            +83.1    820   16     0/13/3  47%   167   -83.9     -81.3    +18.2
SRAM inputs                       +271.6   513   5      3/2/0   86%   167   +104.6    +156.6   +156.6
SRAM read data                    +727.7   244   1      0/0/0   94%   167   +560.7    +568.9   +568.9
clk_half to clk_core              +52.3    811   19     4/6/9   49%   167   -114.7    -38.7    +24.7
clk_core to clk_half              +38.6    823   19     2/3/14  62%   167   -128.4    -86.9    -58.3
clk_qtr to clk_core               +191.6   691   13     8/0/5   61%   167   +24.6     +138.2   +138.2
clk_core to clk_qtr               +362.9   518   10     4/2/4   63%   167   +195.9    +279.9   +279.9
clk_qtr to clk_half               +1149.9  748   14     11/0/3  46%   334   +815.9    +991.2   +991.2
clk_half to clk_qtr               +1159.5  700   8      8/0/0   70%   334   +825.5    +1021.1  +1021.1
clk_qtr statistics                +2462.6  1456  19     18/1/0  53%   668   +1794.6   +2121.5  +2121.5
partition outputs to the top      +88.9    800   21     3/0/18  62%   167   -78.1     -6.1     +15.6
top to partition registers        +157.0   724   15     9/6/0   51%   167   -10.0     +117.5   +117.5
fec_* outputs                     +175.9   249   3      3/0/0   82%   167   +8.9      +74.1    +74.1
scan_out                          +118.7   308   6      1/4/1   91%   167   -48.3     -13.7    +15.9
AHB-Lite inputs                   +45.4    1302  26     22/0/4  45%   0     +45.4     +357.9   +357.9
AHB-Lite outputs                  +910.5   293   3      3/0/0   88%   0     +910.5    +988.1   +988.1
hclk internal                     +926.1   1508  23     21/0/2  46%   0     +926.1    +1297.5  +1297.5
================================  =======  ====  =====  ======  ====  ====  ========  =======  =======

The first eight rows are the partition against its own constraints, the rest
the whole block. Crossings between clk_half and clk_qtr are timed as single
clk_half cycles, so they lose 334 ps, not 167 ps. The worst path of each
class:

================================  ==============================================================================
Class                             Worst path at SS
================================  ==============================================================================
partition, clk_core internal      ``u_pilot.compare_select[4]`` to ``u_pilot.score[1][2][6]``
partition, clk_core to clk_half   ``u_search.token[9]`` to ``u_check.desc_drop``
partition, lane inputs            ``lane_fault`` to ``input_fault``
partition, inputs from the top    ``cfg_pilot_threshold[1]`` to ``u_pilot.lock`` (``ef_flush`` +45.0 ps)
partition, scan_en and scan_in    ``scan_en`` to ``u_fifo.entry[10][84]/SE``
partition, desc_* outputs         ``u_check.desc_seq[2]`` to ``desc_seq[2]``
partition, other outputs          ``input_valid`` to ``ef_push``
lane pins to input registers      ``lane_data[64]`` to ``u_lane0/input_data[64]``
desc_* to the tracker             ``u_lane0/u_check.desc_seq[3]`` to ``u_tracker.event_select[8]``
tracker, clk_half internal        ``u_tracker.u_target.lane_reach[26]`` to ``u_tracker.u_target.latest[9]``
read data to east outputs         ``u_window.read_data[538]`` to ``u_crossbar.fec_data[26]``
crossbar selects to east outputs  ``u_crossbar.select[10]`` to ``u_crossbar.fec_data[185]``
top, clk_core internal            ``u_window.switch_hit`` to ``u_window.ram_read_address[41]``
SRAM inputs                       ``u_window.write_count[4]`` to ``u_ram7_hi.u_macro/waddr_in[4]``
SRAM read data                    ``u_ram3_lo.u_macro/rdata_out[21]`` to ``u_window.capture_data[405]``
clk_half to clk_core              ``u_tracker.reference_origin[6]`` to ``u_window.ram_read_address[34]``
clk_core to clk_half              ``u_advance.pop`` to ``u_tracker.switch_refused[3]``
clk_qtr to clk_core               ``u_control.u_stats.cfg_pilot_symbol[15]`` to ``u_lane7/u_pilot.compare_equal[5]``
clk_core to clk_qtr               ``u_crossbar.select[57]`` to ``u_control.u_stats.snapshot_aligned[1]``
clk_qtr statistics                ``u_clock_reset.quarter_reset_n`` to ``u_control.u_stats.count[394]``
partition outputs to the top      ``u_lane1/input_valid`` to ``u_advance.lane_pop[4]``
top to partition registers        ``u_advance.flush[4]`` to ``u_lane4/u_shifter.out_data[27]``
AHB-Lite inputs                   ``ahb_hwdata[1]`` to ``u_control.u_ahb_regs.ahb_hrdata[2]``
================================  ==============================================================================

With the partitions read as their timing views, the top gives the path from
``desc_*`` to the tracker +319.2 ps at 1.0 GHz and -14.8 ps at 0.833 ns. The
view's arc from ``clk_half`` to ``desc_seq[3]`` takes 429.0 ps of it, and the
order logic 1,377.2 ps from the partition's pin to ``u_tracker.event_select[8]``.

As built, fourteen classes fail at 0.833 ns, the worst the tracker's choice
of reference at -295.6 ps. With the LVT base eight still fail. Across the
hierarchy, with SLVT on the worst paths, one is left: the crossing from
``u_advance.pop`` into the tracker's refusal logic (``eco_425`` to
``eco_485``, release 1.1's ECO), at -58.3 ps with all 19 cells in SLVT. That
path needs a change of logic, not of cells. The SLVT rounds took 148, 4 and
3 cells, and left 1,307 SLVT cells at the top (3.4% of 38,642) and 43 in the
eight partitions (0.1%), far inside the 35% limit.

The partition's inputs from the top and its scan inputs fail against their
1.0 budgets even in SLVT, and its ``desc_*`` outputs in LVT, while the paths
across the hierarchy that they belong to pass with LVT. Those budgets are
therefore split again in the specification (1.2 GHz grade). The lane inputs pass in the partition (+120.9 ps with LVT)
and fail across the hierarchy as built (-45.2 ps), because the top's input
strip takes 135.8 ps against the 50 ps that the partition's budget leaves
it: an input buffer (29.2 ps) and a hold buffer, ``HB4xp67``, of 106.6 ps.

The read data reach the east output registers with +210.7 ps once LVT, so
the crossbar band can stay where it is. Its wires cause two thirds of the
path (68%), mostly as the load of the two inverters that drive across half
the die.

The sign-off run's own timer reads more slack on most classes. The top,
with the partitions as views, was timed again in OpenROAD with the sign-off
run's extraction and constraints (ps, SS, 1.0 GHz):

================================  ==============  ===============
Class                             Router          Sign-off timer
================================  ==============  ===============
read data to east outputs         +179.3          +188.9
crossbar selects to east outputs  +112.5          +122.3
top, clk_core internal            +83.1           +96.8
tracker, clk_half internal        +38.4           +83.0
clk_half to clk_core              +52.3           +61.2
clk_core to clk_half              +38.6           +63.1
``desc_*`` to the tracker         +319.2          +347.6
partition outputs to the top      +88.1           +104.1
lane pins to the partitions       +128.2          +124.1
AHB-Lite inputs                   +45.4           +72.3
================================  ==============  ===============

The budgets take the router's figures, which are the flat check's measure
and the lower of the two in all these classes but the lane pins. The
tracker's clk_half path came with release 1.1's ECO: the same timer gives
the 1.0 top +326.9 ps on that class (``u_tracker.g_lane[2].u_lane.origin[1]``
to ``u_tracker.u_target.finalists[9]``), so a fresh synthesis of the 1.1 RTL
may well do better than the ECO's cells.

Port budgets
------------

Each partition port group was timed against its 1.0 budget at 0.833 ns with
the data cells in LVT, and its need is the cycle (0.803 ns, or 1.636 ns for
``desc_*``) less the budget and the slack. The top's need is the arrival at
the partition's pin across the hierarchy, counted from the mean clk_core
arrival of 458.8 ps at SS (signoff_3), or the whole path less the
partition's need.

======================================  ========  ===========  ============  ============
Ports                                   Slack     Partition    Top needs     Grade budget
                                        (LVT)     needs
======================================  ========  ===========  ============  ============
lane inputs (``lane_fault``)            +120.9    0.182 ns     0.136 ns      0.500 ns
``ef_flush`` (inputs from the top)      -76.5     0.380 ns     0.317 ns      0.370 ns
``scan_en``                             -72.7     0.376 ns                   0.370 ns
``ef_push``                             +89.0     0.214 ns     0.573 ns      0.600 ns
``sym_data`` (other outputs)            +101.5    0.202 ns                   0.500 ns
``desc_valid`` (``desc_*``)             -25.3     0.161 ns     1.151 ns      1.350 ns
``scan_out``                            +115.9    0.187 ns                   0.500 ns
======================================  ========  ===========  ============  ============

With the grade's budgets in the partition's constraints, the 1.1 partition
with its data cells in LVT passes every port at 0.833 ns but ``ef_push``
(-11.0 ps), which passes with its cells in SLVT (+27.4 ps). The top's
``desc_*`` need is the order logic's 1,377 ps from the pin with the
tracker's setup and clock, 1.447 ns as built, 1.151 ns in LVT and 0.989 ns
in SLVT. The lane inputs' 0.136 ns at the top is the strip as built, an
input buffer and a 106.6 ps hold buffer, against its 0.050 ns.

Hold
----

Hold at FF, func mode, ps, as built and with every slower data cell (hold
buffers included) in LVT, and every data cell in SLVT, at 1.0 GHz:

================================  ======  ====  ======  ======
Class                             Hold    Path  LVT     SLVT
================================  ======  ====  ======  ======
partition, clk_core internal      +24.2   48    +12.1   +5.9
partition, clk_half internal      +45.9   56    +33.2   +30.4
partition, clk_core to clk_half   +31.4   63    +17.5   +13.3
partition, lane inputs            +23.8   59    +15.2   +10.0
partition, inputs from the top    +15.7   46    +8.2    +4.9
partition, scan_en and scan_in    +19.9   51    +14.2   +8.7
partition, desc_* outputs         +49.5   60    +38.6   +32.1
partition, other outputs          +43.2   65    +31.8   +24.8
lane pins to input registers      +39.9   88    +23.0   +13.4
desc_* to the tracker             +42.1   102   +25.9   +16.3
tracker, clk_half internal        +30.3   67    +19.3   +12.4
read data to east outputs         +41.6   80    +26.8   +16.8
crossbar selects to east outputs  +78.9   114   +61.0   +47.8
top, clk_core internal            +29.6   61    +18.2   +11.0
SRAM inputs                       +26.2   75    +14.2   +7.0
SRAM read data                    +102.1  196   +102.3  +101.3
clk_half to clk_core              +19.9   73    +5.3    -4.3
clk_core to clk_half              +17.5   71    +5.4    -1.9
clk_qtr to clk_core               +37.4   108   +18.8   +8.5
clk_core to clk_qtr               +28.8   46    +27.0   +21.9
clk_qtr to clk_half               +34.0   85    +15.6   +6.3
clk_half to clk_qtr               +33.8   72    +21.2   +12.8
clk_qtr statistics                +40.5   53    +29.5   +23.8
partition outputs to the top      +42.1   102   +25.9   +25.9
top to partition registers        +57.8   96    +44.5   +41.3
fec_* outputs                     +22.2   63    +10.6   +4.3
scan_out                          +31.3   85    +19.6   +6.0
AHB-Lite inputs                   +34.9   77    +18.7   +10.9
AHB-Lite outputs                  +54.2   70    +42.4   +35.1
hclk internal                     +45.6   61    +30.8   +25.6
================================  ======  ====  ======  ======

The LVT base takes 6 to 19 ps from the short paths, which are 46 to 114 ps
long, roughly in proportion to their cells' speed-up at FF (0.81). The crossings
between clk_core and clk_half keep about 5 ps, and fail in SLVT.

With the LVT base and the 155 SLVT cells of the setup rounds, taken over
from the SS session, the worst class across the hierarchy keeps +5.4 ps in
func mode (clk_core to clk_half). In shift mode the worst hold across the
hierarchy falls from +13.4 ps (``u_lane*/u_pilot.score[4][7][1]``, scan
input) to +4.4 ps, at the data input of
``u_control.u_transfer_handshake.u_acknowledge_sync.capture`` and at the
lane input registers (``u_lane0/input_data[65]``, +5.0 ps), which shift mode
does not capture.

Cell flavours
-------------

The flavours' speed at each corner is the geometric mean over eight cells
(INVx1, BUFx2, NAND2x1, AND2x2, AO22x1, OA211x2, XOR2x1 and the clock-to-QN
of DFFHQNx1) of the kit's NLDM tables at 30 ps input slew and 2 fF load, the
worse of rise and fall. Leakage is the mean of each cell's state-dependent
leakage, in the same geometric mean.

==========  ========================  ========================  ===================
Corner      LVT / RVT delay           SLVT / RVT delay          Leakage, LVT / SLVT
==========  ========================  ========================  ===================
SS, 100 C   0.768 (34.5 / 44.9 ps)    0.631 (28.3 / 44.9 ps)    6.8x / 43.5x
TT, 25 C    0.790                     0.665                     9.6x / 97.3x
FF, 0 C     0.814                     0.712                     7.8x / 93.3x
==========  ========================  ========================  ===================

An inverter at SS takes 27.2, 21.8 and 18.2 ps in RVT, LVT and SLVT, and the
flop's clock to output 91.2, 67.7 and 54.5 ps.

Power
-----

The sign-off's power analysis of signoff_3 was run again with every toggle
rate of the workload's activity raised by 1.2, as built and with the data
cells in LVT, at TT in func mode, on the sign-off run's own database, wires
and activity in OpenROAD's timer.

=====================================  ==========  ==============  ==============
Part, mW                               1.1         1.2 GHz, as     1.2 GHz, LVT
                                                   built
=====================================  ==========  ==============  ==============
partition                              4.908       5.889           6.121
the top's own cells                    19.46                       24.18
sixteen memories, Liberty view         88.56                       105.86
=====================================  ==========  ==============  ==============

In the partition LVT adds 0.23 mW, of which 0.19 mW is internal power,
0.03 mW switching and 0.015 mW leakage. The memories' leakage (2.06 mW) does
not scale. With 2.4 mW beside each memory the block comes to 217.41 mW.

The sign-off's static IR analysis of signoff_3 was run again on the same
grids with these powers: each partition at 6.121 mW, each memory at its
Liberty power scaled as above plus 2.4 mW, and every cell of the top at 1.243
times its 1.1 power (24.18 / 19.46 mW).

=========  =====  ================  ================  ==========================================
Level      Rail   1.1               1.2 GHz           Worst instance, um
=========  =====  ================  ================  ==========================================
fau_top    VDD    1.14%, 7.98 mV    1.42%, 9.92 mV    ``clkbuf_leaf_30_clk_core_east`` (127.764,
                                                      148.23)
fau_top    VSS    1.10%, 7.68 mV    1.36%, 9.54 mV    ``FILLER_626_4252`` (230.742, 170.1)
fau_lane   VDD    0.28%, 1.99 mV    0.36%, 2.49 mV
fau_lane   VSS    0.28%, 1.95 mV    0.35%, 2.43 mV
=========  =====  ================  ================  ==========================================

The top's drop grows by 24%, as its own cells do, more than the block's
power (21%), because its worst point is a clock buffer of the top.

Unchecked
---------

- Only the router's figures with the hand-off's wires were taken. The
  sign-off runs' own extraction gives up to 45 ps more on the tracker's
  paths.
- The flavours were changed in the timer on the 1.1 placement. A new
  layout will size, buffer and place otherwise, and hold repair will add
  delay to the short paths.
- Hold was timed with the LVT base and SLVT together only across the
  hierarchy, not in each level against its own constraints.
- The IR analysis scaled every cell of the top by one ratio. The cells
  moved to LVT and SLVT change their own power by other ratios.
- The partition's ``scan_en`` path is timed against clk_core although
  ``scan_en`` is static in func mode at the top. Its budget was not
  questioned here.
