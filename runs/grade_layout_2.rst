Release 2.0: both levels laid out again with the RTL patch
==========================================================

Both levels of the grade were built again on the development build from the
sources with ``grade/rtl.patch`` (run record grade_rtl_1), at 8 threads.
The partition changed only in the marker search; the top in the tracker,
the registers and the statistics.

Partition
---------

The partition's flow ran unchanged (synthesis to LVT and SLVT, density
0.62, the outline of release 1.1) and met at every stage::

    finish report_worst_slack: worst slack max 16.70 ps (SS)
    lane inputs at SS, own timing: +115.0 ps and more, through an input buffer and
    three hold buffers (lane_data[34] to input_data[34])

Top: overflow along the north band
----------------------------------

The first global route of the top left 33 tracks of overflow, all in one row
of gcells at y 266.2 um on M3, M5 and M7, the lower edge of the north band
that holds ``u_control``. Its nets were the statistics' counters, snapshot
words and the read multiplexer (``count_snapshot``, ``count``,
``ahb_hrdata``). The picture of the placed band showed the cause: only the
band's registers belong to its group, so they gathered at its lower edge,
the upper half stayed empty, and their combinational logic was packed just
under the edge, so that every wire between the two crossed it.

Trials at global route, all at 8 threads, with the RTL in the form named:

=======================================  ========================  =============
Trial                                    overflow (tracks)         clk_qtr tree
=======================================  ========================  =============
grade sources before the patch           \- (stopped at the tree)  271-280 ps
patch, tracker with origin compares      33                        361-368 ps
patch without the statistics change      0                         \-
patch without the transferred set        2                         \-
patch, snapshot load without reset term  43                        \-
patch, as committed                      15                        369-375 ps
as committed, band sized for its logic   6, elsewhere              285-338 ps,
                                                                   103 ps slew
as committed, logic in the band          0                         343-377 ps
=======================================  ========================  =============

The overflow came and went with small changes of the logic, so no form of
the RTL was chosen for it. The tracker's reference was first kept as
origin compares (16 of 14 bits); taking it as an index from the switch cut
about 250 cells and is the committed form. The committed fix is in the
placement: with ``PLAN_NORTH_CONES`` (grade only) the band's registers'
combinational fan-in joins the band after the band is sized, so the band
keeps its 29.2 um and holds 6,727 cells. A band sized for the logic as well
(53.7 um) moved the overflow elsewhere and spread the clk_qtr tree.

Top: the last setup misses
--------------------------

After the two rounds of the scripted repair, setup at SS missed by 0.5 ps
(the script's timing, -2.5 ps in the routed report) on about 20 lane inputs
of the partitions. Each runs through a delay cell for shift mode and an input
buffer::

      450.0  963.3 v input external delay
      102.0 1068.2 v hold18057/Y (HB4xp67_ASAP7_75t_R)
       37.2 1105.4 v input1428/Y (BUFx2_ASAP7_75t_R)
      25.9 library setup time of u_lane2's lane_data[101]
       -2.5   slack (VIOLATED)

The repair took its own setup moves back (RSZ-9930). The last round now
swaps the top's buffers and delay cells between a lane port and each
partition lane input that misses the setup margin to LVT, from the pin back,
same size and place, keeping at least half the hold margin
(``TOP_ECO_INPUT_FLAVOUR = L``, grade only). A first form swapped in both
rounds and only the pin's own buffer; the second round's hold repair then
ended at -14.7 ps in shift mode::

    eco: after func_slow setup -0.5 ps, hold 31.9 ps
    eco: after shift_fast setup 4726.5 ps, hold 9.8 ps
    eco: 302 cells ahead of partition lane inputs in flavour L
    eco: swapped func_slow setup 6.1 ps, hold 31.9 ps
    eco: swapped func_fast setup 120.2 ps, hold 19.2 ps
    eco: swapped shift_fast setup 4726.5 ps, hold 9.8 ps
    detailed route: 0 violations, 669621 um of wire

Figures of the development layout
---------------------------------

Own checks and reports on the routed top (``make grade-check-top-*``,
``make grade-top-routed-timing``)::

    routed report: func setup SS +8.0 ps, hold FF +19.2 ps; shift hold FF +9.7 ps
    flat: func_slow setup 3.4 ps, func_fast hold 13.4 ps, shift_fast hold 10.1 ps
    clocks: clk_core 439.1 to 494.7 ps SS (skew 55.6), 246.7 to 285.2 ps FF (skew 38.5)
    clocks: divided-clock gaps 23.3 / 13.8 ps SS, 21.5 / 26.3 ps FF
    cells: 39424 cells without taps and fill, 2602 SLVT (6.6%); 1862 hold buffers,
           none on memory inputs
    channels: widest 8.112 um
    scan: PASS, 28903 scan flops in 20 chains

``make grade-top-timing`` and ``make grade-top-early`` now read the grade's
constraints and configuration: the placed top is timed at 833 ps (ideal
clocks, before the tree) and its early sign-off passes lock, placement,
constrained, exceptions and sdc.

The sign-off runs of these layouts are those of the release build (run
record signoff_4), whose inputs are the same.
