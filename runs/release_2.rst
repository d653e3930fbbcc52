Release 1.1: release runs of 24be580
====================================

Release 1.1 is commit 24be580. On that commit, in the fresh clone and build
of run signoff_3, with the lock in place, ``make signoff`` passed for the
partition, the top of release 1.0 and the ECO, ``make handoff`` built the
hand-off set of 1.1 (1 min 25 s; every file that the sign-off runs read
unchanged, every stage stamp of this commit), and the sign-off command then
ran its release bars on the partition and on the ECO, one run at a time with
8 jobs:

::

  signoff run signoff/fau_lane.toml -j 8 --release --out build/signoff/release_lane
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fau_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/fau_top_eco.toml -j 8 --release --out build/signoff/release_eco
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 239 s
  PASS  drc          3 of 3 items passed, 2849 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fau_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 15 minutes (18:40 to 18:55 UTC) and the ECO's 48
minutes (18:55 to 19:43 UTC), the latter beside a CI run of another clone.
Both report.json files carry release true. The record check passed against
the figures that signoff_3 wrote to runs/signoff.csv; the worst slacks are
those of signoff_3 (partition setup +40.7 ps, hold +13.3 ps; ECO setup
+61.2 ps, hold +14.9 ps). The lock check passed in both runs. The pending
list is empty.

The release's figures are those of runs/signoff_3.rst. The top of release
1.0 was signed off in the same ``make signoff`` (SIGNOFF PASS, 29 passed)
and has its release run in release_1.
