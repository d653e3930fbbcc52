Release 2.1: make signoff from a fresh clone
============================================

A fresh clone of commit 99152f2, with the lock beside it, an empty build
folder and an empty HOME, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (release 2.1 by default) in 128.0 minutes (03:04 to
05:12 UTC). It built release 1.0's partition and top floorplan for the
frozen check of release 2.0, both levels of the grade, and the ECO of
release 2.1 on the routed top of release 2.0, ran the project's own checks
and signed off each level::

    SIGNOFF PASS fau_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS fau_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS fau_top_1200_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The reset checks of the grade's sources and of release 2.1's sources passed
(no control output unknown in 400 cycles after both resets). The target
ended with status 0, so every own check of the three layouts passed as
well.

Every layout came out as in the release build of runs signoff_5 and
grade_eco_1: the same stage keys at every stage of the grade and of the
ECO, and the same routed DEF of the partition, of release 2.0's top and of
the ECO, by checksum. With ``--record`` the record items write the figures
and compare none. The rows they wrote equal those committed, so
``runs/signoff.csv`` did not change, and the clone's tree stayed clean. The figures equal those of signoff_5 (partition
and release 2.0's top) and grade_eco_1 (release 2.1's top).
