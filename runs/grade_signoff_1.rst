Release 2.0: first sign-off runs of both levels
===============================================

The layouts of run record grade_layout_1 were signed off on the
development build with the grade's configurations
(``signoff/fau_lane_1200.toml``, ``signoff/fau_top_1200.toml``), 8 threads,
the top first and the partition after it (``make grade-top-signoff``,
``make grade-lane-signoff``). The grade's bench patch was not yet in place, so
the bench ran release 1.1's bench at ``+period_ns=0.833``.

::

    SIGNOFF FAIL fau_lane_1200 (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, goals, record
    SIGNOFF FAIL fau_top_1200 (not signed off): 24 passed; failed: bench, coverage,
      mutants, gatesim, levels, goals, record

Every check of the layout passed at both levels: frozen (ports, pins, pin
order and outline of the top unchanged against release 1.0's floorplan),
placement, grid, routing, equiv, rtl, crossings, slack, clocks, electrical,
sdc, constrained, exceptions, drc, lvs, power and ir. The failures have four
causes, none in the layout:

- The listed run ``+test=order +seed=2 +then=refused_bit`` fails at 0.833 ns
  in the RTL, gate-level, coverage and mutant runs with words on the wrong
  logical lanes just after the order test. The bench changed the stream's
  frame length while the order test's traffic was still in flight (run
  record bench_seeds_1); at 1.0 ns the same seed happens to pass.
- The bench of release 1.1 prints no ``FIGURE period_ps``, so the goal
  ``bench_max_period_ps`` has no figure. The power check also shows that this
  bench runs clk_core at 0.834 ns: it waits half a period twice, and 0.4165 ns
  rounds to 0.417 ns at the bench's 1 ps precision.
- ``levels``: the top's run came before the partition's, so no partition run
  had judged the partition's GDS. For the same reason the top's power
  (167.3 mW) leaves the partitions out and is not a figure of the grade.
- ``record``: ``runs/signoff.csv`` has no rows of the grade's configurations
  yet; the release build writes them.

Slack of the sign-off runs, ps, against release 1.1 (run signoff_3):

=========  =====  ======  =============  =============  ==========  ==========
Level      Mode   Corner  Setup 1.1      Setup grade    Hold 1.1    Hold grade
=========  =====  ======  =============  =============  ==========  ==========
fau_lane   func   SS      +40.7          +25.6          +29.9       +37.5
fau_lane   func   TT      +175.1         +63.2          +20.9       +23.3
fau_lane   func   FF      +251.1         +84.3          +13.3       +13.0
fau_lane   shift  SS      +4,824.9       +4,819.8       +30.3       +37.5
fau_lane   shift  TT      +4,874.0       +4,870.5       +21.2       +23.3
fau_lane   shift  FF      +4,900.9       +4,898.4       +13.3       +13.0
fau_top    func   SS      +61.2          +0.8           +19.7       +21.5
fau_top    func   TT      +218.4         +112.7         +18.6       +24.0
fau_top    func   FF      +251.2         +167.0         +14.9       +9.8
fau_top    shift  SS      +4,337.3       +4,446.3       +19.7       +21.5
fau_top    shift  TT      +4,544.5       +4,602.8       +18.6       +24.0
fau_top    shift  FF      +4,665.2       +4,696.8       +14.9       +9.8
=========  =====  ======  =============  =============  ==========  ==========

The top's worst setup path at SS is a lane input into a partition,
``lane_data[231]`` to ``u_lane1/lane_data[103]`` at +0.8 ps, and the next
class lies 45 ps higher (a scan lockup latch into the statistics). Lane
inputs carry a hold cell for shift mode at FF, and the window of these
inputs, with the fixed 450 ps outside, is the grade's tightest
(specification, 1.2 GHz grade, Partition port budgets).

Other figures: clock pin slew at TT 30.0 ps in the partition and 40.1 ps at
the top (limit 60), static IR drop 0.44% in the partition and 1.26% VDD,
1.40% VSS at the top (limits 1.0% and 1.5%; the top's figure leaves the
partitions' power out, as above), partition power 5.60 mW at the workload
(4.91 mW in release 1.1). The hand-off's timing reports of the same layout
(``make handoff``, run grade_handoff_1) read the same worst slack within
7 ps; its power report failed for want of the partitions' power.

Once the partition's run existed, the top's power and IR checks were run
again alone (``--only power,ir,levels``): 212.1 mW at the workload at TT,
of which 188.9 mW in the memories and partitions with 2.4 mW assumed for
each memory, against 179.3 mW in release 1.1, and the same IR drop (1.26%
VDD, 1.40% VSS). Its levels item still fails, because the partition's run
says FAIL.
