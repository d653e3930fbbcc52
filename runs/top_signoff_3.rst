Top: whole sign-off with the mended grid vias
=============================================

This run took the layout of runs/top_route_8.rst before its memory vias
were changed (``signoff run signoff/fau_top.toml -j 12 --record``, 38
minutes). The M6, M7 and V6 markers of run top_signoff_2 are gone, slack
passes at every corner in both modes, and the only failure left is a new
drc rule on the memories' via stacks:

::

  FAIL  drc          3 of 4 items passed, 2155 s
          fail rule/M7.W.3: 664 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (118.85, 141.88) in fau_top ...
          note: the deck ran on 144 of the die's 720 windows; --seed draws others
  OPEN  levels       0 of 1 items passed, 0 s
          fail fau_lane: build/signoff/fau_lane/report.json says OPEN
  SIGNOFF FAIL fau_top (not signed off): 23 passed; failed: drc; open: bench, coverage, mutants, gatesim, levels

The open items are the bench miss of design review I3 and the checks it
stops. The memory stacks now take an 84 nm cut pitch, and the top was
rebuilt (runs/top_route_8.rst, memory vias).

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +13.4 ps    +41.9 ps
func     TT      +190.4 ps   +33.0 ps
func     FF      +246.0 ps   +18.5 ps
shift    SS      +4,268 ps   +41.9 ps
shift    TT      +4,504 ps   +33.0 ps
shift    FF      +4,633 ps   +18.5 ps
=======  ======  ==========  ==========

Static drop 1.21% on VDD and 1.15% on VSS (at most 1.5%), clock pin slew
47.3 ps at TT (at most 60), power 184.3 mW on the workload at TT.
