Release 2.0: sign-off runs with the grade's bench
==================================================

With the grade's bench patch in place (run record bench_seeds_1), the
partition was signed off again whole on the layout of grade_layout_1
(``make grade-lane-signoff``, 8 threads, development build), and the top's
checks that read the bench or the partition's run were run again alone
(``--only bench,coverage,mutants,gatesim,goals,power,ir,levels``). The top's
layout checks of grade_signoff_1 stand, since neither layout changed.

::

    SIGNOFF FAIL fau_lane_1200 (not signed off): 27 passed; failed: record
    SIGNOFF FAIL fau_top_1200 (not signed off): 6 passed; failed: levels, goals

The partition passes every check but ``record``: ``runs/signoff.csv`` holds
no row of the grade's configurations, which the release build writes with
``--record``. The top's ``levels`` item fails because the partition's run says
FAIL for that reason, and its ``goals`` item has no die area in a run that
reads no layout; its bench, coverage, mutant, gate-level, power and IR checks
pass.

=====================================  ==================  ==================
Figure                                 fau_lane_1200       fau_top_1200
=====================================  ==================  ==================
bench (runs at 833 ps)                 16 of 16            17 of 17
line / branch coverage                 100% / 100%         100% / 100%
mutants caught (control)               93.3% (95%)         100% (100%)
gate-level runs                        24 of 24            24 of 24
bench_max_period_ps                    833                 833
power at the workload, TT              5.60 mW             212.3 mW
static IR drop                         0.44%               1.26% VDD, 1.40% VSS
setup at SS / hold at FF, func         +25.6 / +13.0 ps    +0.8 / +9.8 ps (grade_signoff_1)
=====================================  ==================  ==================

The bench now runs clk_core at exactly 833 ps, so the top's power at the
workload reads 212.3 mW against 212.1 mW with the 834 ps clock of the first
runs. The partition's RTL is unchanged since release 1.0, whose run gave the
same 93.3% (95%).

Not done here: the whole sign-off of the top in one run, and the release
runs from a fresh clone with ``--record``.
