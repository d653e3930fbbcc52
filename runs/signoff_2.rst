Both levels from a clean checkout: make signoff of fb87014, SIGNOFF PASS
========================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit fb87014 with an empty build folder, from 03:16 to 04:29 UTC (1 h 13 min
wall time; the largest process, the top's sign-off, peaked at 10.3 GB
resident). It built the partition and the top from synthesis to GDS, ran the
own checks of both levels and the hold-class report, and then the whole
sign-off of the partition and of the top, with the outline goals of the
locked limits. The top was synthesized once; the failure of signoff_1 did not
recur. Both levels pass:

::

  SIGNOFF PASS fau_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  goals        3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2890 s
  SIGNOFF PASS fau_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check reads N/A in a clone that has no shared lock folder beside it;
``signoff lock`` in the working checkout compares the limits. --record wrote
the figures to runs/signoff.csv, the one file that the run left changed in
the clone. ``make handoff`` ran next on the same build (1 min 39 s) and found
every file that both sign-off runs read unchanged.

Slack
-----

Sign-off extraction, 5% derates, worst of every path group:

========  ======  =====  ==================  =================
Level     Mode    Corner Setup               Hold
========  ======  =====  ==================  =================
fau_lane  func    SS     +40.7 ps            +29.9 ps
fau_lane  func    TT     +175.1 ps           +20.9 ps
fau_lane  func    FF     +251.1 ps           +13.3 ps
fau_lane  shift   SS     +4,824.9 ps         +30.3 ps
fau_lane  shift   TT     +4,874.0 ps         +21.2 ps
fau_lane  shift   FF     +4,900.9 ps         +13.3 ps
fau_top   func    SS     +85.0 ps            +19.3 ps
fau_top   func    TT     +215.7 ps           +18.0 ps
fau_top   func    FF     +253.2 ps           +15.9 ps
fau_top   shift   SS     +4,344.6 ps         +19.3 ps
fau_top   shift   TT     +4,549.4 ps         +18.0 ps
fau_top   shift   FF     +4,668.5 ps         +12.7 ps
========  ======  =====  ==================  =================

Flat across the hierarchy, the partitions read as netlists (own check):

::

  flat: func_slow setup 44.5 ps (total 0.0 ps), hold 27.5 ps
  flat: func_fast setup 247.6 ps (total 0.0 ps), hold 13.4 ps
  flat: shift_slow setup 4318.0 ps (total 0.0 ps), hold 27.5 ps
  flat: shift_fast setup 4660.5 ps (total 0.0 ps), hold 13.4 ps
  flat: func_slow memory inputs setup 280.0 ps, hold 114.8 ps
  flat: func_fast memory inputs setup 573.5 ps, hold 26.5 ps
  flat: func_slow memory read data setup 731.5 ps, hold 39.0 ps
  flat: func_fast memory read data setup 726.1 ps, hold 101.8 ps

Clocks
------

===================================  =============================  =============================
Figure                               SS                             FF
===================================  =============================  =============================
partition clk_core insertion, skew   188.9-218.7 ps, 29.7 ps        98.8-116.0 ps, 17.2 ps
partition clk_half against clk_core  21.0 ps                        20.2 ps
top clk_core insertion, skew (flat)  427.4-475.2 ps, 47.8 ps        242.6-276.5 ps, 33.9 ps
top clk_half insertion, skew (flat)  427.7-465.2 ps, 37.5 ps        246.1-272.3 ps, 26.2 ps
top clk_qtr insertion, skew (flat)   425.0-451.1 ps, 26.1 ps        235.6-253.2 ps, 17.6 ps
clk_half, clk_qtr against clk_core   26.5 ps, 13.3 ps               16.2 ps, 23.3 ps
memories ahead of read-data regs     79.8 to 96.0 ps                -
clock pin slew, TT (sign-off)        partition 30.6 ps, top 35.0 ps
===================================  =============================  =============================

Other figures
-------------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
die area                               top 237.6 x 297.0 um = 70,567 um2 (goal
                                       70,568); partition 98.82 x 28.08 um =
                                       2,774.9 um2 (goal 2,775)
static IR drop                         partition 0.28%; top 1.06% VDD, 1.10% VSS
                                       (7.67 mV), limit 1.5%
power, TT, workload                    top 179.1 mW; partition 4.91 mW
bench, coverage                        partition 16 of 16, 100% / 100%; top 17 of
                                       17, 99.8% / 99.7%
mutants caught                         partition 93.3% (control 95%), top 100%
                                       (control 100%)
cells                                  partition 6,893 synthesized, 9,297 placed;
                                       top 25,352 synthesized, 36,241 placed
hold buffers at the top                1,679, none on memory inputs
SLVT share, utilization                partition 0.02%, 66.5% of its rows; top
                                       3.2%, 12.9% of its rows
widest channel, scan shift             8.1 um; 2 + 20 chains pass
router and deck violations             0 (on the deck's sample of windows)
=====================================  ============================================

Hold buffers by class (``make top-hold-classes``): lane inputs 1,039
(lane_data 1,029, lane_valid 7, lane_fault 3), scan chains 412, hclk bus
registers 105, tracker registers 59, crossbar control registers 45, window
registers 9, mixed 7, others 3. Run record top_route_11 gives each class's
slacks with and without its buffers, and why the remaining ones are needed;
this layout differs from that run's only by two cells of the ECO's slew
margin, and every figure above that both runs measure agrees.

Not run: the release runs (``signoff run --release``) of both levels.
