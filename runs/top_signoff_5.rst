Top: whole sign-off of the routed I3 fix, one slew miss
=======================================================

The layout of run top_route_10 (commit 15a55d7) went through the sign-off
command on 8 cores (``signoff run signoff/fau_top.toml -j 8 --record``, 46
minutes), with the project's own checks passing first. The bench, coverage,
mutants, gate-level simulation and levels checks pass for the first time at
the top; one electrical item failed:

::

  FAIL  electrical   9 of 13 items passed, 282 s
          fail slew/func/SS: 1 pins over; worst u_lane6/scan_in[0] 0.4103 ns (at most 0.3199)
          fail slew/shift/SS: 1 pins over; worst u_lane6/scan_in[0] 0.4103 ns (at most 0.3199)
  PASS  bench        17 of 17 items passed, 659 s
  PASS  mutants      2 of 2 items passed, 2474 s
  SIGNOFF FAIL fau_top (not signed off): 28 passed; failed: electrical

The chain input of lane 6 runs 226 um from its port buffer at the north
edge, and the layout flow repairs only functional mode, where the scan
inputs are held constant. The ECO on the routed top now repairs design
rules in both modes first (commit 7ca1acd); on this layout it added one
buffer, and ``signoff run --only electrical`` then passed 13 of 13.

Other figures of this run: setup +39.1 ps at SS and hold +18.2 ps at FF in
func mode; static drop 1.04% on VDD and 1.29% on VSS (limit 1.5%); power
179.9 mW on the workload; lines 99.4% and branches 98.5% covered; mutants
96.7% of the general draw and 100% of the control draw, with survivor 12
(the window's cap of owed repeats, see the README's known weaknesses).
