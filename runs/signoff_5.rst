Release 2.0: make signoff on the release commit
===============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again in the clone of
run signoff_4, at commit 7c66ae1 (the design of 40e6cee), after the release
runs. No layout stage ran again, since no stage key had changed; the
partition's and the top's own checks and sign-off runs and the reset check
ran in 55.5 minutes::

    SIGNOFF PASS fau_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS fau_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The four-state reset check then passed (no control output unknown in 400
cycles after both resets). The target ended with status 0, so every own
check of the top passed as well.

With ``--record`` the record item writes the figures and compares none; the
rows it wrote equal those committed in 7c66ae1, so ``runs/signoff.csv`` did
not change. Slack and the other figures equal those of release_3.
