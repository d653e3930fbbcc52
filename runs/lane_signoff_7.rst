Lane partition: whole sign-off on the final bench
=================================================

The partition's layout is that of run lane_signoff_4; its RTL has not changed
since. Run lane_signoff_6 passed on the top's RTL with the I3 fix; this run
repeats it on the bench of commit 7fb0d9a, which clears stale records at every
restart, readmits a lane at lock_count 1 beside the latest lane and places
pilots on every correlator phase (``make lane-signoff SIGNOFF_ARGS=--record``,
8 cores, 17 minutes):

::

  PASS  bench        16 of 16 items passed, 640 s
  PASS  gatesim      24 of 24 items passed, 873 s
  PASS  drc          3 of 3 items passed, 879 s
  PASS  mutants      2 of 2 items passed, 888 s
  SIGNOFF PASS fau_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lines and branches are 100% covered. The mutant check caught 93.3% of its
general draw and 95% of its control draw. Survivor 101 of run lane_signoff_6
(phase 43's score written on every cycle) is now caught by the pilots run;
the survivors left are 8, 25 and 98, explained in the README.

Setup is +40.7 ps at SS and hold +13.3 ps at FF in both modes, static drop
0.28%, clock pin slew 30.6 ps, power 4.91 mW on the workload, and drc and
lvs find nothing. The run wrote its figures to runs/signoff.csv.
