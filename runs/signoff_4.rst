Release 2.0: make signoff from a fresh clone
============================================

A fresh clone of commit 03121e7, with the lock beside it, an empty build
folder and an empty HOME, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in 67.6 minutes. It built release 1.0's partition
and top floorplan for the frozen check, then both levels of the grade, ran
the project's own checks and signed off each level::

    SIGNOFF PASS fau_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, faults, record
    SIGNOFF FAIL fau_top_1200 (not signed off): 29 passed; failed: goals; not applicable:
      antenna, rebuilt, faults, record
    ERROR goals        3 of 4 items passed
            error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle

The layouts came out exactly as on the development build (run record
grade_layout_2): the same stage keys and the same figures at every stage.
The top failed only its goals item. With the corrected faults' tests chained
after the workload (run record grade_rtl_1), the bench printed its throughput
figure only when the second test of a run was the workload, which none is.
Commit 40e6cee takes the figure from the run's first test. The top's bench
then reported 64 symbols per cycle again, and the bench figures of both
levels were recorded anew (``--only bench --record``). The release runs
(run record release_3) judge the corrected commit.

Slack, ps, setup / hold, from the runs' slack items:

==========  =====  ====================  ====================
Level       Mode   SS / TT / FF setup    SS / TT / FF hold
==========  =====  ====================  ====================
fau_lane    func   +22.3 / +62.9 / +83.5  +30.1 / +23.0 / +13.9
fau_lane    shift  +4821.9 / +4872.4 /    +31.3 / +23.2 / +13.9
                   +4900.2
fau_top     func   +2.6 / +115.4 /        +21.7 / +26.3 / +16.5
                   +155.8
fau_top     shift  +4480.7 / +4642.0 /    +21.7 / +26.3 / +12.6
                   +4736.5
==========  =====  ====================  ====================

Other figures of these runs:

=====================================  ==================  ==================
Figure                                 fau_lane_1200       fau_top_1200
=====================================  ==================  ==================
bench                                  16 of 16            17 of 17
line / branch coverage                 100% / 100%         100% / 100%
mutants caught (control)               90% (95%)           100% (100%)
gate-level runs                        24 of 24            24 of 24
clock pin slew, TT                     30.8 ps             36.0 ps
static IR drop VDD / VSS               0.31% / 0.32%       1.37% / 1.47%
power at the workload, TT              5.78 mW             213.6 mW
cells after synthesis                  6,776               27,497
frozen ports, pins, order, outline     \-                  0 changes each
=====================================  ==================  ==================

The project's own checks of the top passed in the same run: flat timing
(func setup at SS +3.4 ps, hold at FF +13.4 ps, shift hold at FF +10.1 ps),
clocks (clk_core 439.1 to 494.7 ps at SS, skew 55.6 ps; divided-clock gaps
23.3 and 13.8 ps at SS, 21.5 and 26.3 ps at FF), cells (39,424 cells, 6.6%
SLVT, 1,862 hold buffers, none on memory inputs), channels (8.112 um) and
scan (28,903 flops in 20 chains shift). The four-state reset check, which
``make signoff`` runs after the top's sign-off, did not run, because that
sign-off failed; it was run in the same clone at commit 40e6cee (run record
release_3).

The top's static IR drop on VSS, 1.47% against a limit of 1.5%, is the
nearest figure to its limit.
