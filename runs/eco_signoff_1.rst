ECO of release 1.1: first whole sign-off
========================================

``make eco-signoff THREADS=8 SIGNOFF_ARGS=--record`` on the layout of run
record eco_layout_2 (commit 7b3a047 apart from the pending list), built on the
build of run signoff_2. The top's own checks all passed on the ECO's layout.
The sign-off command ended in SIGNOFF FAIL: 28 checks passed, the mutant
check stood open by the pending list, and one goal failed.

::

    OPEN  mutants      9 of 10 items passed, 2171 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2548 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 5410 (at most 5300)
    SIGNOFF FAIL fau_top_eco (not signed off): 28 passed; failed: goals; open: mutants

Before and after
----------------

Release 1.0 figures are those of run signoff_2, the ECO's of this run. Slack
in ps, SS / TT / FF.

=============================  ===========================  ===========================
Figure                         Release 1.0 (signoff_2)      ECO (eco_signoff_1)
=============================  ===========================  ===========================
func setup                     +85.0 / +215.7 / +253.2      +60.0 / +218.6 / +247.8
func hold                      +19.3 / +18.0 / +15.9        +23.7 / +22.0 / +13.8
shift setup                    +4,344.6 / +4,549.4 /        +4,340.5 / +4,547.4 /
                               +4,668.5                     +4,667.7
shift hold                     +19.3 / +18.0 / +12.7        +23.7 / +22.0 / +13.8
flat func setup SS / hold FF   +44.5 / +13.4 (own)          +26.1 / +13.4 (own)
clk_core insertion, skew SS    427.4 to 475.2, 47.8 (own)   431.3 to 479.1, 47.8 (own)
clk_half / clk_qtr skew SS     37.5 / 26.1 (own)            50.3 / 26.2 (own)
divided clocks to clk_core     26.5 / 13.3 (own)            28.3 / 11.2 (own)
clock pin slew TT              35.0                         51.4
IR drop                        1.10%                        1.14%
power at the workload          179.1 mW                     179.3 mW
cells after synthesis          25,352                       27,122
placed cells                   36,241                       38,641
hold buffers (own count)       1,679                        1,683
coverage, lines / branches     99.8% / 99.7%                99.6% / 99.4%
mutants (control)              100% (100%), whole top       73.3% (90%), changed units
=============================  ===========================  ===========================

Frozen figures: 2,864 cells added, 464 removed, 0 resized, 0 moved, 5,410
nets routed again. Ports, pins, pin order, outline, placement and clock tree
are unchanged apart from the listed exceptions.

Flat timing (own) reads the partitions as netlists and the top's own worst
path; the sign-off command times the top with the partitions' views, as for
release 1.0.

Open
----

- The mutant score of the draw over the changed units (73.3%, survivors in
  ``signoff/pending``).
- nets_rerouted over its goal by 110 (``signoff/pending``).
- No whole run has been made with both rows in the pending list, and the
  release runs of 1.1 are not made.
