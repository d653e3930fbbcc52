Release 2.0: release runs
=========================

The release runs judge commit 40e6cee in the clone of run signoff_4, after
``git pull`` to the commit that holds the grade's rows of
``runs/signoff.csv`` (7c66ae1, whose design inputs equal 40e6cee's). The
layouts are those of signoff_4; only the bench changed, and the grade's
sources were built again before the runs (``make grade-sources``). Each run
was ``signoff run signoff/fau_*_1200.toml --release`` with its default
folder (``build/signoff/fau_lane_1200``, ``build/signoff/fau_top_1200``),
the partition's first, then the top's. The top's ``levels`` item reads the
partition's run named in its configuration, that of signoff_4 (PASS), whose
layout and views are the ones judged here.

Partition::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS fau_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, faults

The partition's run took 27.7 minutes on 6 cores. Its slack, ps, setup /
hold: func SS +22.3 / +30.1, TT +62.9 / +23.0, FF +83.5 / +13.9; shift SS
+4,821.9 / +31.3, TT +4,872.4 / +23.2, FF +4,900.2 / +13.9. Bench 16 of 16
runs' items, coverage 100% / 100%, mutants 90% (control 95%), gate-level 24
of 24, IR 0.31% / 0.32%, power 5.78 mW, clock pin slew at TT 30.8 ps.

Top::

    PASS  frozen       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fau_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The top's run took 39.5 minutes on 8 cores. Its slack, ps, setup / hold:
func SS +2.6 / +21.7, TT +115.4 / +26.3, FF +155.8 / +16.5; shift SS
+4,480.7 / +21.7, TT +4,642.0 / +26.3, FF +4,736.5 / +12.6. Bench 17 of 17
items with 64 symbols per cycle and 11 cycles of latency at 833 ps,
coverage 100% / 100%, mutants 100% (control 100%), gate-level 24 of 24,
frozen ports, pins, pin order and outline 0 changes against release 1.0's
floorplan, IR 1.37% on VDD and 1.47% on VSS (limit 1.5%), power 213.6 mW,
clock pin slew at TT 36.0 ps.

The hand-off set (``make handoff``) was then assembled from these two runs
(``LANE_SIGNOFF`` and ``ROUTED_SIGNOFF`` set to their folders), because its
provenance check refused the runs of signoff_4, which read the bench before
40e6cee; its reports are run grade_handoff_2. It took under a minute, since
make signoff had built every view, and its manifest lists 63 files at commit
7c66ae1 (the four changed paths in the clone are the pictures that ``make
grade-*-image`` wrote). Its timing summary, with the router's own
extraction beside the sign-off runs'::

    level     mode   corner     setup      hold  sign-off setup  sign-off hold
    fau_lane  func   SS          13.2      30.9            22.3           30.1
    fau_lane  func   FF          82.6      13.3            83.5           13.9
    fau_top   func   SS           8.0      31.9             2.6           21.7
    fau_top   func   FF         122.9      19.2           155.8           16.5
    fau_top   shift  FF        4726.5      11.2          4736.5           12.6

At the top's ports, the lane inputs keep +8.0 ps of setup at SS and +11.2 ps
of hold at FF in shift mode, the least of any port (integration manual, Port
timing).

The four-state reset check of the grade passed in the same clone at commit
40e6cee (``make grade-check-reset grade-check-reset-fails``): no control
output unknown in 400 cycles after both resets, and the cut case fails.
