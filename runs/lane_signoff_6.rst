Lane partition: whole sign-off with the frame-start decision beside a switch
============================================================================

The partition's layout is that of run lane_signoff_4; its RTL has not changed
since. Its whole run is repeated because its bench is the top's, and the
top's RTL now takes the frame-start decision beside a switch (design review
I3, commit 53e83d7). The run (``make lane-signoff SIGNOFF_ARGS=--record``, 8
cores, 15 minutes) passed every check:

::

  PASS  bench        16 of 16 items passed, 663 s
  PASS  coverage     3 of 3 items passed, 662 s
  PASS  gatesim      24 of 24 items passed, 801 s
  PASS  mutants      2 of 2 items passed, 864 s
  SIGNOFF PASS fau_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lines and branches are 100% covered (193 and 81). The mutant check caught
93.3% of its general draw (28 of 30, at least 85) and 90% of its control draw
(18 of 20, at least 70). Its survivors are 8 (the FIFO's ``head_valid`` stuck
at 1), 25 (the shifter's held word never flushed), 98 (``desc_count`` loaded
while ``desc_valid`` is low) and 101 (the pilot correlator's row 5 score
written on every cycle). The first three were met before and are explained
in the README. Survivor 101 is new in this draw and has no test yet.

Timing and the other figures are those of run lane_signoff_4: setup +40.7 ps
at SS and hold +13.3 ps at FF in both modes, static drop 0.28%, clock pin slew
30.6 ps, power 4.91 mW on the workload, no drc or lvs fault.
