Interface slack of release 1.1: shift outputs at FF and AHB-Lite input setup
============================================================================

Two figures of the integration manual's port timing moved by more than a few
ps from release 1.0 (signoff_2) to release 1.1 (signoff_3): the outputs in
shift mode at FF lost about 19 ps of setup and hold, and the AHB-Lite inputs
lost 27 ps of setup at SS. Both were traced in the router on the routed
databases of both tops (the 1.0 top, which signoff_3 rebuilt unchanged, and
the ECO's top), with the hand-off's extracted wires and the constraints read
as ``make handoff-views`` reads them. Both hand-off figures are reproduced to
0.1 ps.

Shift outputs at FF
-------------------

The hand-off's timing reports do not read the constraints of the hand-off
set. Each corner's session sources ``constraints/fau_top/shift.sdc`` again,
so ``at_mean_arrival`` picks the register nearest the mean arrival of that
corner, while ``sdc/fau_top_shift.sdc`` of the set was resolved once, at SS.
In shift mode the mean is taken over every register on scan_clk, on the
clk_core, clk_half, clk_qtr and hclk trees alike, and the register nearest
it can sit on any of them. The ECO's 108 flops moved the mean by 3.4 ps and
with it the choice:

===============================  ==============================  ==================================
Budget reference, shift mode     1.0                             1.1
===============================  ==============================  ==================================
hand-off SDC (resolved at SS)    ``u_crossbar.fec_data[111]``    ``u_crossbar.lead_pending``
timing report at FF              ``u_advance.base[88]``          ``u_tracker.u_target.target_set[3]``
mean scan_clk arrival at FF      396.0 ps                        399.4 ps
===============================  ==============================  ==================================

``u_advance.base[88]`` hangs on the clk_core tree's east branch, like the
east output registers, and its clock path parts from that of
``u_crossbar.fec_data[496]`` at ``clkbuf_0_clk_core_east``. The 1.1
reference hangs on the clk_half tree, which parts from clk_core right behind
the test mux ``u_clock_reset.u_core_mux``. The credit for the shared clock
path (CRPR) is the early-to-late spread at that point, so it fell from
46.4 ps to 26.6 ps::

  1.0   263.4 ^ clkbuf_0_clk_core_east/Y (BUFx16f_ASAP7_75t_R)          early
        309.8 ^ clkbuf_0_clk_core_east/Y (BUFx16f_ASAP7_75t_R)          late
        427.1 ^ u_advance.base[88]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        -46.4 388.7   clock reconvergence pessimism
         35.7   slack (MET)
  1.1   147.5 ^ u_clock_reset.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_R)  early
        174.1 ^ u_clock_reset.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_R)  late
        429.7 ^ u_tracker.u_target.target_set[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -26.6 411.1   clock reconvergence pessimism
         16.6   slack (MET)

Of the 19.1 ps of hold lost at ``fec_data[496]``, 19.8 ps is CRPR and 2.6 ps
the later reference, and the output register's own clock, 3.3 ps later in
1.1, gives back the rest. Setup at the same port fell by 19.2 ps (6,885.0 to
6,865.8 ps) for the same reason. The suspected cause is therefore right, but
it lives in the report, not in the layout. With the set's own SDC, which is
what the chip reads, both references hang on the clk_core east branch, the
CRPR is 52.7 and 53.0 ps, and nothing was lost:

==================================================  ==============  ==============
``fec_data`` at FF, shift mode                      1.0             1.1
==================================================  ==============  ==============
hold, hand-off report (worst bit)                   35.7 ps         16.6 ps
hold at ``fec_data[496]``, hand-off report          35.7 ps         16.6 ps
CRPR in that report                                 46.4 ps         26.6 ps
hold at ``fec_data[496]``, hand-off SDC             42.1 ps         42.8 ps
setup, worst bit, hand-off SDC                      6,841.1 ps      6,840.5 ps
``scan_out`` hold, hand-off SDC                     32.9 ps         32.0 ps
``ahb_hrdata`` hold, hand-off SDC                   27.7 ps         25.7 ps
==================================================  ==============  ==============

The 1.0 figures were also off in the same way: its report counted from
``u_advance.base[88]`` at FF, not from ``fec_data[111]``, and gave 6.4 ps
less hold than the set's SDC.

AHB-Lite input setup at SS
--------------------------

The worst path moved from ``ahb_hrdata[4]`` (72.7 ps in 1.0) to
``ahb_hrdata[2]``, which had 75.9 ps in 1.0 and has 45.4 ps in 1.1. Both
start at ``ahb_hwdata[1]``, share the address and write decode up to
``rebuffer6346`` and end in the read-data mux. No cell of the path moved or
changed size. The ECO added ``eco_4`` (AO32x1), the head of its own copy of
that decode (``eco_4`` to ``eco_114``) for bit 7 of LANE_INFO into
``ahb_hrdata[7]``, as a fifth load on net ``_08894_``, and it routed two nets
of the path again:

=================  =============  ============  ==========  ===============================================
Net                1.0            1.1           Load        Driver, load
=================  =============  ============  ==========  ===============================================
``_08894_``        0.80 um, 4     2.10 um, 5    1.54 to     ``_28460_`` (AO32x1), now also ``eco_4/B2``
                   loads          loads         2.12 fF
``net11146``       7.66 um        8.18 um       2.65 to     ``hold11913`` (HB2xp67)
                                                2.93 fF
``_09104_``        41.11 um       44.31 um      10.26 to    ``_28670_`` (OA332x1) at x = 192.8 um to
                                                11.65 fF    ``_28677_/C`` (AND4x1) at x = 155.6 um
``net6346``        31.14 um, 14   32.40 um, 13  12.48 to    ``rebuffer6346`` (BUFx2), ``_28865_`` removed
                   loads          loads         12.34 fF
=================  =============  ============  ==========  ===============================================

The 30.5 ps lost on ``ahb_hrdata[2]`` split as follows (SS, ps):

============================================================  ==========  ==========  ==========
Stage                                                          1.0         1.1         change
============================================================  ==========  ==========  ==========
reference register ``ahb_hrdata[18]`` to ``[13]``, its clock   695.0       697.5       +2.5
``hold11913``                                                  82.1        84.6        +2.5
``_28460_``, the added load                                    67.3        72.4        +5.1
decode chain ``rebuffer5132`` to ``_28668_``, by slew          569.3       576.5       +7.2
``rebuffer6346``                                               79.0        78.4        -0.6
``_28670_``, the longer wire                                   143.9       154.2       +10.3
``_28677_``, the slower edge                                   98.4        102.7       +4.3
six other cells, and rounding                                                          +1.5
capture clock at ``ahb_hrdata[2]``                                                     -2.3
slack at ``ahb_hrdata[2]``                                     75.9        45.4        -30.5
============================================================  ==========  ==========  ==========

The full paths are in the router's reports below; the rows that differ are
marked::

  1.0  ahb_hwdata[1] -> u_control.u_ahb_regs.ahb_hrdata[2]$_DFF_P_/D
       695.0 clock network delay; 1000.0 input external delay
    *  4  3.4  63.4  82.1 1865.1 v hold11913/Y (HB2xp67_ASAP7_75t_R)
    *  4  2.3  35.1  67.3 1932.3 v _28460_/Y (AO32x1_ASAP7_75t_R)
       ...
      14 14.7 118.3  79.0 2580.7 ^ rebuffer6346/Y (BUFx2_ASAP7_75t_R)
    *  1 10.4 167.5 143.9 2724.6 ^ _28670_/Y (OA332x1_ASAP7_75t_R)
    *  1  2.7  53.4  98.4 2823.0 ^ _28677_/Y (AND4x1_ASAP7_75t_R)
       1  1.7  38.7  73.7 2896.7 ^ _28697_/Y (AND5x1_ASAP7_75t_R)
       1  1.1  32.8  65.5 2962.2 ^ _28742_/Y (AND5x1_ASAP7_75t_R)
       1  0.8  16.9  18.0 2980.3 v _28743_/Y (INVx1_ASAP7_75t_R)
                          2980.3 data arrival time, 75.9 slack (MET)
  1.1  ahb_hwdata[1] -> u_control.u_ahb_regs.ahb_hrdata[2]$_DFF_P_/D
       697.5 clock network delay; 1000.0 input external delay
    *  4  3.6  68.0  84.6 1870.6 v hold11913/Y (HB2xp67_ASAP7_75t_R)
    *  5  2.9  41.1  72.4 1943.0 v _28460_/Y (AO32x1_ASAP7_75t_R)
       ...
      13 14.4 116.7  78.4 2598.0 ^ rebuffer6346/Y (BUFx2_ASAP7_75t_R)
    *  1 11.8 188.6 154.2 2752.1 ^ _28670_/Y (OA332x1_ASAP7_75t_R)
    *  1  2.7  53.7 102.7 2854.9 ^ _28677_/Y (AND4x1_ASAP7_75t_R)
       1  1.8  39.6  74.1 2929.0 ^ _28697_/Y (AND5x1_ASAP7_75t_R)
       1  1.1  33.0  65.9 2994.9 ^ _28742_/Y (AND5x1_ASAP7_75t_R)
       1  0.8  17.0  18.1 3013.0 v _28743_/Y (INVx1_ASAP7_75t_R)
                          3013.1 data arrival time, 45.4 slack (MET)

The worst port's figure fell by 27.3 ps, the 30.5 ps of ``ahb_hrdata[2]``
less the 3.2 ps by which it led ``ahb_hrdata[4]`` in 1.0. The ECO's copy of
the decode reaches ``ahb_hrdata[7]`` with 72.9 ps.

The sign-off runs' own timer and wires, in OpenROAD with the partitions as
views, show the same fall from another path: 100.0 ps at ``ahb_hrdata[4]``
in 1.0 and 72.3 ps in 1.1 at ``ahb_hrdata[7]``, the end of the ECO's copy of
the decode.

For the 1.2 GHz grade
---------------------

Shift outputs: the budgets of every port must count from one register in the
hand-off set and in the reports alike, and for the outputs from a register
on the clk_core east branch. The hand-off's timing reports should read the
set's own SDC (``sdc/fau_top_<mode>.sdc``) instead of sourcing the
constraints again, so that they give the chip's figures. In shift mode a
reference on another tree loses up to 20 ps of CRPR at FF, which at the
grade's faster cells comes out of a hold margin that is already smaller
(specification, 1.2 GHz grade).

AHB-Lite inputs: hclk stays at 2.5 ns, so this path keeps its budget, and
with the data cells in LVT it has 357.9 ps (run record grade_paths_1). The
grade is synthesized from the RTL of release 1.1, so the ECO's second decode
for bit 7 goes away with it. The read-data mux should stand beside the bus
registers at the first placement: the 44 um net from ``_28670_`` to
``_28677_`` carries one mux stage 37 um across the north band.

Unchecked
---------

- Only the router's paths were taken apart stage by stage. The sign-off
  timer's paths were compared by their slack alone.
- OpenROAD's timer, run on the 1.0 layout with the sign-off's wires and the
  1.0 set's SDC, times a reference pin with its early arrival in the hold
  check and credits no CRPR (``fec_data[496]`` hold 49.9 ps against the
  router's 42.1 ps). Every port budget with a reference pin therefore reads
  differently in the two timers. This was not followed further.
- Why the router moved the wire of ``_09104_``, a net with unchanged pins,
  was not looked into.
- Shift mode at SS and TT, and the other outputs' setup in shift mode, were
  not traced. They move with the same reference.
