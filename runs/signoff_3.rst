Release 1.1 from a clean checkout: make signoff of 24be580, SIGNOFF PASS
=======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 24be580 with an empty build folder and the lock in place, from
16:40 to 18:38 UTC (1 h 58 min wall time). It built the partition and the top
of release 1.0 from synthesis to GDS with their own checks and whole
sign-off, then the ECO of release 1.1 on that top (patched sources, synthesis
of the patched RTL, the cone copy, placement, repair and routing of
``make eco-layout``, GDS), the top's own checks on the ECO's layout and the
whole sign-off of ``signoff/fau_top_eco.toml``. All three pass, and the lock
check passes in each:

::

  SIGNOFF PASS fau_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  frozen       7 of 7 items passed, 205 s
  PASS  mutants      10 of 10 items passed, 2437 s
  PASS  drc          3 of 3 items passed, 2793 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS fau_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition and the release 1.0 top came out as in run signoff_2: every
figure that both runs record is the same (runs/signoff.csv), and the stage
stamps of the hand-off manifest match this commit. The ECO's layout is that
of run record eco_layout_3, with the same figures at its end. ``--record``
wrote the ECO's figures to runs/signoff.csv, the one file that the run left
changed in the clone. ``make handoff`` then built the hand-off set of 1.1 in
1 min 25 s.

Slack
-----

Sign-off extraction, 5% derates, worst of every path group, ps. The
partition's figures are those of release 1.0.

========================  ======  =====  ==================  ==================
Level                     Mode    Corner Setup               Hold
========================  ======  =====  ==================  ==================
fau_lane                  func    SS     +40.7               +29.9
fau_lane                  func    TT     +175.1              +20.9
fau_lane                  func    FF     +251.1              +13.3
fau_lane                  shift   SS     +4,824.9            +30.3
fau_lane                  shift   TT     +4,874.0            +21.2
fau_lane                  shift   FF     +4,900.9            +13.3
fau_top 1.0               func    SS     +85.0               +19.3
fau_top 1.0               func    TT     +215.7              +18.0
fau_top 1.0               func    FF     +253.2              +15.9
fau_top 1.0               shift   SS     +4,344.6            +19.3
fau_top 1.0               shift   TT     +4,549.4            +18.0
fau_top 1.0               shift   FF     +4,668.5            +12.7
fau_top 1.1 (ECO)         func    SS     +61.2               +19.7
fau_top 1.1 (ECO)         func    TT     +218.4              +18.6
fau_top 1.1 (ECO)         func    FF     +251.2              +14.9
fau_top 1.1 (ECO)         shift   SS     +4,337.3            +19.7
fau_top 1.1 (ECO)         shift   TT     +4,544.5            +18.6
fau_top 1.1 (ECO)         shift   FF     +4,665.2            +14.9
========================  ======  =====  ==================  ==================

Flat across the hierarchy on the ECO's layout, the partitions read as
netlists (own check):

::

  flat: func_slow setup 38.4 ps (total 0.0 ps), hold 28.9 ps
  flat: func_fast setup 244.6 ps (total 0.0 ps), hold 13.4 ps
  flat: shift_slow setup 4311.5 ps (total 0.0 ps), hold 28.9 ps
  flat: shift_fast setup 4657.9 ps (total 0.0 ps), hold 13.4 ps
  flat: func_slow memory inputs setup 271.6 ps, hold 115.3 ps
  flat: func_fast memory inputs setup 569.5 ps, hold 26.2 ps
  flat: func_slow memory read data setup 727.7 ps, hold 39.7 ps
  flat: func_fast memory read data setup 723.9 ps, hold 102.1 ps

Release 1.0 and 1.1
-------------------

=====================================  ==============================  ==============================
Figure                                 1.0 (fau_top)                   1.1 (fau_top_eco)
=====================================  ==============================  ==============================
flat setup SS / hold FF (own)          +44.5 / +13.4 ps                +38.4 / +13.4 ps
clk_core insertion, skew SS (own)      427.4-475.2 ps, 47.8 ps         430.1-477.9 ps, 47.8 ps
clk_core insertion, skew FF (own)      242.6-276.5 ps, 33.9 ps         244.8-280.0 ps, 35.2 ps
clk_half skew SS / FF (own)            37.5 / 26.2 ps                  47.7 / 31.4 ps
clk_qtr skew SS / FF (own)             26.1 / 17.6 ps                  26.4 / 17.8 ps
divided clocks to clk_core SS (own)    26.5 / 13.3 ps                  27.2 / 11.4 ps
divided clocks to clk_core FF (own)    16.2 / 23.3 ps                  16.6 / 25.1 ps
clock pin slew, TT                     35.0 ps                         49.4 ps
static IR drop VDD / VSS               1.06% / 1.10%                   1.14% / 1.10%
power at the workload, TT              179.1 mW                        179.3 mW
cells after synthesis                  25,352                          27,122
placed cells (taps and fill aside)     36,241                          38,642
hold buffers (own count)               1,679                           1,686
SLVT share, utilization (own)          3.2%, 12.9%                     3.1%, 13.6%
scan shift (own)                       20 chains, 28,782 flops         20 chains, 28,854 flops
bench, coverage lines / branches       17 of 17, 99.8% / 99.7%         17 of 17, 99.8% / 99.7%
mutants (control)                      100% (100%), whole top          93.3% (95%), changed units
=====================================  ==============================  ==============================

The ECO's frozen figures: 2,865 cells added, 464 removed, 0 resized, 0
moved, 5,131 nets routed again, against goals of 2,900, 500, 0 and 5,300.
Ports, pins, pin order, outline, placement and clock tree are unchanged
apart from the 464 removed cells and the 108 added flops that
``signoff/fau_top_eco.frozen.toml`` lists.

The mutant draw of the ECO covers only the units that the patch changes, so
its score is not comparable with the whole top's. Its survivors are 23 and
31 (the window's `capture_repeat` and `base_valid` without the core reset)
and control 106 (`event_tokenless` without the core reset); the README
gives why each stands.
