Top: whole sign-off of the final layout
=======================================

The layout of runs/top_route_8.rst with the memory stacks at an 84 nm cut
pitch went through ``make top-signoff SIGNOFF_ARGS=--record`` (own checks
first, then the sign-off command on 8 cores, 50 minutes). Every layout
check passes, drc and lvs among them; the open items are the bench miss of
design review I3 and the checks that it stops:

::

  PASS  drc          3 of 3 items passed, 3030 s
  OPEN  bench        16 of 17 items passed, 986 s
          fail run/test=lanes,seed=18: BENCH FAIL, after: ERROR 3956000 cycle 3956 [lanes]: lane 6 block 521 on logical lane 2, its token names 5
  SIGNOFF OPEN fau_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +36.1 ps    +41.8 ps
func     TT      +187.8 ps   +27.8 ps
func     FF      +236.9 ps   +18.2 ps
shift    SS      +4,225 ps   +41.8 ps
shift    TT      +4,486 ps   +27.8 ps
shift    FF      +4,626 ps   +18.2 ps
=======  ======  ==========  ==========

=================================  =====================================
Figure                             Value
=================================  =====================================
static IR drop                     1.36% VDD, 1.27% VSS (at most 1.5%)
clock pin slew, TT                 38.8 ps (at most 60)
power, TT, workload                184.3 mW
router and deck violations         0 (on the deck's sample of 144 windows)
=================================  =====================================

The run wrote its figures to runs/signoff.csv. The project's own checks on
the same layout are in runs/top_route_8.rst (top_route_9 figures).
