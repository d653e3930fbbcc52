Release 1.0: release runs of fb87014
====================================

Release 1.0 is commit fb87014. On that commit, in the fresh clone and build
of run signoff_2, ``make signoff`` passed at both levels, ``make handoff``
built the hand-off set (1 min 39 s, every file that the sign-off runs read
unchanged), and the sign-off command then ran its release bars on each
level, one run at a time with 8 jobs:

::

  signoff run signoff/fau_lane.toml -j 8 --release --out build/signoff/release_lane
  SIGNOFF PASS fau_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/fau_top.toml -j 8 --release --out build/signoff/release_top
  SIGNOFF PASS fau_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run took 15 minutes (04:44 to 04:59 UTC) and the top's 41
minutes (04:59 to 05:40 UTC). Both report.json files carry release true. The
record check passed (16 and 17 items): the figures of runs/signoff.csv, which
signoff_2 wrote, agree with the release runs, whose worst slacks are those
of signoff_2 (partition setup +40.7 ps, hold +13.3 ps; top setup +85.0 ps,
hold +12.7 ps). The lock check reads N/A in the clone, which has no shared
lock folder beside it. The pending list is empty.

The release's figures are those of runs/signoff_2.rst.
