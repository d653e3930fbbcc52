ECO of release 1.1: fewer wires of release 1.0 routed again
===========================================================

The layout of eco_layout_2 routed 5,410 nets again in its sign-off run
(eco_signoff_1), against the ECO's goal of 5,300. A comparison of the nets
in the 1.0 DEF and the ECO's DEF sorted them:

======================================  ==============  ==============  ==============
Nets                                    eco_layout_2    second routing  eco_layout_3
                                                        changed only
======================================  ==============  ==============  ==============
new (new cells and repair buffers)      3,232           3,232           3,233
pins changed                            740             740             740
removed with their cells                464             464             464
same pins, wires moved                  977             877             695
total                                   5,413           5,313           5,132
======================================  ==============  ==============  ==============

The last row but one is wire of release 1.0 that the router moved to make
way for the new nets: 16 nets got only a metal patch, the rest new segments.
Two changes to ``flow/top_scripts/functional_eco.tcl`` reduce it.

- The routing after the repair takes only the nets whose pins changed in the
  repair and the nets of new cells that the repair resized or the
  legalization moved (1,013 nets), not every net of a new cell again
  (about 3,900). Its router started from 317 violations instead of 978.
- The placer spreads the new cells to a density of 0.45 instead of 0.6. The
  incremental global route then left an overflow of 438 instead of 660
  before it rerouted the nets around the congestion, and the first detailed
  routing started from 1,878 violations instead of 2,388.

A density of 0.35, tried beside it, moved 644 wires but lost 25 ps of setup
at SS (+12.9 ps). With both changes the stage's own figures are:

==============================  ==============  ==============
Figure                          eco_layout_2    eco_layout_3
==============================  ==============  ==============
cells created                   2,386           2,386
repair buffers / hold buffers   470 / 8         472 / 7
cells added / removed           2,864 / 464     2,865 / 464
setup at SS, func               +25.4 ps        +38.4 ps
hold at FF, func / shift        +14.3 / +7.1    +14.9 / +9.2
detailed route violations       0               0
wire                            687,723 um      683,910 um
==============================  ==============  ==============

::

    functional eco: 1013 nets changed by the repair
    functional eco: final func_slow setup 38.4 ps, hold 28.9 ps
    functional eco: final func_fast setup 244.6 ps, hold 14.9 ps
    functional eco: final shift_slow setup 4311.5 ps, hold 28.9 ps
    functional eco: final shift_fast setup 4657.9 ps, hold 9.2 ps
    functional eco: 2865 cells added, 464 removed, 3933 nets routed again
    detailed route: 0 violations, 683910 um of wire

The stage (``make eco-layout eco-gds``, 8 threads, on the build of
signoff_2) took 5 minutes, and gave the same figures as a run at 4 threads.
The removed cells and added flops are those of eco_layout_2, so the frozen
exceptions (``signoff/fau_top_eco.frozen.toml``) stay as they are.

The sign-off command's checks of the layout (``signoff run
signoff/fau_top_eco.toml --only frozen,goals,clocks,slack,electrical``, run
eco_try4) passed frozen (7 of 7), clocks (16 of 16), slack (42 of 42) and
electrical (13 of 13), and the four frozen goals; the goals of bench and die
figures read as not measured, as that run left those checks out.

=============================  ==============  ==============
Sign-off figure                eco_signoff_1   eco_try4
=============================  ==============  ==============
nets routed again              5,410           5,131 (at most 5,300)
cells added / removed / moved  2,864 / 464 / 0 2,865 / 464 / 0
setup func SS / TT / FF        +60.0 / +218.6  +61.2 / +218.4
                               / +247.8 ps     / +251.2 ps
hold func SS / TT / FF         +23.7 / +22.0   +19.7 / +18.6
                               / +13.8 ps      / +14.9 ps
clock pin slew at TT           51.4 ps         49.4 ps
=============================  ==============  ==============
