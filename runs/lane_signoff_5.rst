Lane partition: whole sign-off on the RTL with the tracker fixes
================================================================

The partition's layout is that of run lane_signoff_4. Its own whole run has
to be repeated after any change of the RTL at the top, because its bench is
the top's. This run (``make lane-signoff SIGNOFF_ARGS=--record``, 8 cores,
19 minutes) took the RTL with the tracker's fix for a lane that locked on
the block of its first token and the bench whose lanes run draws seed 18.
That run fails on the open fault of design review I3, and coverage,
mutants and gate-level simulation cannot finish while it does:

::

  OPEN  bench        15 of 16 items passed
          fail run/test=lanes,seed=18: BENCH FAIL, after: ERROR 3956000 cycle 3956 [lanes]: lane 6 block 521 on logical lane 2, its token names 5
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      22 of 24 items passed
  SIGNOFF OPEN fau_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

Every other check passed with the figures of run lane_signoff_4: setup
+40.7 ps at SS and hold +13.3 ps at FF in both modes, static drop 0.28%,
no drc or lvs fault, clock pin slew 30.6 ps. Power on the workload is
4.91 mW. The run wrote its figures to runs/signoff.csv.
