Top: whole sign-off after the bus slave change
==============================================

The top was rebuilt from synthesis once every bus output came from a
register (commit f1c0c04), and the whole sign-off ran on it
(``make top-signoff``, 8 cores, 56 minutes). The bus path that had missed
hold in run top_route_7 is gone, and slack passes at every corner in both
modes. The run ended in SIGNOFF FAIL with 26 checks passed:

::

  FAIL  slack        42 of 43 items passed, 348 s
          fail pending/*: nothing fails under the pending row fau_top:slack: remove the row
  FAIL  drc          3 of 6 items passed, 3315 s
          fail rule/M6.W.2: 271 of 'Max. vertical width of M6 : 640nm' at (163.57, 257.37) in fau_top ...
          fail rule/M7.W.2: 63 of 'Max. horizontal width of M7 : 640nm' at (100.18, 122.20) in fau_top ...
          fail rule/V6.S.1-2-3: 23933 of 'Min. spacing between V6 : 45nm' at (163.54, 257.76) in fau_top ...
          note: the deck ran on 144 of the die's 720 windows; --seed draws others
  OPEN  levels       0 of 1 items passed, 0 s
          fail fau_lane: build/signoff/fau_lane/report.json says PASS, but changed since: rtl/fau_ahb_regs.sv
  FAIL  record       13 of 17 items passed, 0 s
  SIGNOFF FAIL fau_top (not signed off): 26 passed; failed: drc, slack, record; open: levels

The slack row was stale and is removed. The partition's own run reads the
whole RTL through the top's bench, so it has to run again after any RTL
change at the top. The recorded figures were from the layout of run
top_signoff_1.

The deck's failures all lie in the grid's via stacks through M6 and M7: the
via rules give an M5 to M8 stack under a 1.6 um M8 strap an M6 pad 1.57 um
tall, a partition's M6 to M9 stack a 1.6 um M7 pad, and arrays of V6 cuts
34 nm apart. The deck checks a fifth of the die, so an earlier pass of the
same stacks may have missed them. The grid now limits those stacks to six
cuts across a wide strap at an 80 nm pitch, without bar vias; a floorplan
with the new grid gave M6 pads of 0.45 um and V6 cuts 48 nm apart.

Timing, with sign-off's extraction and 5% derates, one session a mode and
corner:

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +44.8 ps    +33.2 ps
func     TT      +197.3 ps   +24.5 ps
func     FF      +246.9 ps   +12.6 ps
shift    SS      +4,297 ps   +33.2 ps
shift    TT      +4,518 ps   +24.5 ps
shift    FF      +4,641 ps   +12.6 ps
=======  ======  ==========  ==========

=================================  =====================================
Figure                             Value
=================================  =====================================
static IR drop                     1.09% VDD, 0.99% VSS (at most 1.5%)
power, TT, workload                183.2 mW, 159.8 mW of it the memories
clock pin slew, TT                 33.0 ps (at most 60)
cells after synthesis, placed      24,278, 51,488
line and branch coverage           99.3% and 98.5%
mutants                            90% (27 of 30), control 90%
=================================  =====================================

The project's own checks passed on the same layout before the run: flat
setup +34.6 ps at SS and hold +12.8 ps at FF in functional mode, clk_core
skew 62.1 ps at SS, SLVT 4.5%, utilization 16.4%, widest channel 8.1 um,
scan shift through all twenty chains.
