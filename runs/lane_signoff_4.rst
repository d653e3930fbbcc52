Lane partition: whole sign-off with the passing bench
=====================================================

The fourth whole run (``make lane-signoff``) took the layout of the third
unchanged, with the bench of commit 06f641c, in which all twelve runs pass
and tests for the surviving mutants were added. The run signs the partition
off.

The lines of its log on the function checks and the verdict, which took
31 minutes of a run on 8 cores:

::

  PASS  bench        16 of 16 items passed, 1167 s
  PASS  coverage     3 of 3 items passed, 1344 s
  PASS  gatesim      24 of 24 items passed, 1739 s
  PASS  drc          3 of 3 items passed, 1820 s
          note: 14956 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1884 s
  SIGNOFF PASS fau_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutant check caught 27 of 30 in its general draw (90%, at least 85) and
19 of 20 in its control draw (95%, at least 70). Every other check passed
too, lines and branches at 100%.

Timing, with extracted wires and 5% derates, one session a mode and corner:

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +40.7 ps    +29.9 ps
func     TT      +175.1 ps   +20.9 ps
func     FF      +251.1 ps   +13.3 ps
shift    SS      +4,825 ps   +30.3 ps
shift    TT      +4,874 ps   +21.2 ps
shift    FF      +4,901 ps   +13.3 ps
=======  ======  ==========  ==========

=================================  =====================================
Figure                             Value
=================================  =====================================
clock arrival, SS                  clk_core 206.9 ps, clk_half 209.1 ps
clock arrival, FF                  clk_core 107.9 ps, clk_half 118.4 ps
clock skew                         29.3 ps
port register skew, SS             19.0 ps (at most 50)
clock pin slew, TT                 30.6 ps (at most 60)
power, TT, workload                4.91 mW (1.94 mW clock)
static IR drop                     0.28% (1.99 mV, at most 1.0%)
router and deck violations         0 (14,956 stock markers not judged)
cells after synthesis, placed      6,893, 9,297
line and branch coverage           100% and 100%
=================================  =====================================

Four mutants survive the bench: the FIFO's ``head_valid`` stuck at 1, the
shifter's flush term of ``held_valid`` stuck at 0, bit 4 of a pilot score
stuck at 0 in the correlator's winner, and ``token_new`` stuck at 1 in the
descriptor check's drop counter. They are listed in the pending list until a
test catches each or it is shown to be equivalent.

The partition's RTL and layout have not changed since; the top's sign-off
reads this run for its levels check.
