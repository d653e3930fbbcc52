Top: whole sign-off of the final layout, SIGNOFF PASS
=====================================================

The layout of run top_route_10 with the ECO's design-rule repair in both
modes (commit 7ca1acd) and the bench of commit 7fb0d9a went through the
sign-off command on 8 cores (``signoff run signoff/fau_top.toml -j 8
--record``, 66 minutes), after the project's own checks had passed on the
same layout. Every check passes and the pending list is empty:

::

  PASS  electrical   13 of 13 items passed, 289 s
  PASS  bench        17 of 17 items passed, 688 s
  PASS  coverage     3 of 3 items passed, 847 s
  PASS  gatesim      24 of 24 items passed, 1794 s
  PASS  mutants      2 of 2 items passed, 2587 s
  PASS  drc          3 of 3 items passed, 2899 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS fau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +39.0 ps    +50.9 ps
func     TT      +186.9 ps   +30.7 ps
func     FF      +254.7 ps   +18.2 ps
shift    SS      +4,514 ps   +50.9 ps
shift    TT      +4,647 ps   +30.7 ps
shift    FF      +4,726 ps   +18.2 ps
=======  ======  ==========  ==========

=================================  =====================================
Figure                             Value
=================================  =====================================
static IR drop                     1.04% VDD, 1.29% VSS (at most 1.5%)
clock pin slew, TT                 33.7 ps (at most 60)
power, TT, workload                179.9 mW
lines / branches covered           99.4% / 99.1% (at least 90)
mutants caught                     96.7% general, 100% control
cells                              25,352 synthesized, 40,764 placed
router and deck violations         0 (on the deck's sample of 144 windows)
=================================  =====================================

The one surviving mutant is 12, the window's cap of owed repeats (see the
README's known weaknesses). The run wrote its figures to runs/signoff.csv.
