ECO of release 1.1: the patch on the routed top
===============================================

The patch of release 1.1 (``eco/rtl.patch``) was applied to copies of the
released sources, synthesized by the top's own script and copied into the
routed top of release 1.0 (``make eco-layout``). These runs built the stage
on the build of run signoff_2, whose 1.0 layout is the start. Each run below
changed one thing. Run 5 (commit fc85c42) fixed the method; the layout of the
final patch, with the refused bit moved into the reorder window, is run
record eco_layout_2.

Changed registers
-----------------

Synthesis of the patched RTL gave 27,071 cells against release 1.0's 25,376.
Its gates are named afresh, and 1,163 register and port pins of
unchanged RTL have cones of another structure. The cone step proves each such cone equal to the 1.0
one on the cells' functions, so only the registers whose function changed
are patched:

====================================  ======================
Registers                             Count
====================================  ======================
next state changed                    19 (``u_tracker.u_target.latest``, ``ahb_hrdata[7]``)
added                                 108
removed                               36 (``u_tracker.u_target.finalists``)
other cones proved equal              1,163, none left unproved
gates copied                          2,232, 383 database nets reused
====================================  ======================

Runs
----

==  =============================================  ==============  ==========  ===============  ======================
Run Change                                         Setup SS func   Hold FF     Cells added      Result
==  =============================================  ==============  ==========  ===============  ======================
1   new cells legalized at their first places      -               -           -                2,413 tracks over after
                                                                                                global route; detailed
                                                                                                routing at 3,671
                                                                                                violations after 9 min,
                                                                                                stopped
2   new cells spread by the placer first           -38.8 ps        +5.1 ps     3,997            hold repair padded
                                                                                                1,127 ends of 1.0
3   counts and pair order registered (52401e1),    +16.2 ps        +7.8 ps     2,767            sign-off clock pin slew
    repair only on the ECO's cells and nets                                                     80.6 ps at TT (limit
                                                                                                60), 35 pins over
4   flops on the nearest leaf, after spreading     -228.1 ps       +6.2 ps     2,772            second stage missed
5   flops on the nearest leaf, before spreading,   +26.1 ps        +7.7 ps     2,766            kept
    three to a leaf
==  =============================================  ==============  ==========  ===============  ======================

Setup and hold are the stage's own figures on its extracted wires, worst of
both modes. Run 1 to 4 are not kept.

Run 1. Legalized from the middle of their neighbours, the 2,408 new cells
piled into the control band, which the 1.0 layout had already routed. The
incremental global route left 2,413 tracks over capacity and detailed routing
converged too slowly to finish.

Run 2. ``global_placement -incremental`` with every start cell locked spread
the new cells into free rows around the band; the global route left 83 tracks
over and detailed routing ended clean. Setup missed by 38.8 ps at SS on
``u_tracker.u_target.pair_winners[26]``, whose stage held a ripple
subtraction, the window test, the count and the first round of the choice,
and ended on a 160 ps wire. The hold repair added 1,148 buffers, nearly all
on paths of release 1.0 whose slack lay under the 20 ps margin but above
zero, as 1.0 signed them off. Design review E7 had named the stage's depth.

Run 3. The first stage now registers the counts and the pairwise order, both
from the one subtraction per pair, and the second stage runs the three rounds
on lane indices (commit 52401e1). Repair acts only on the ECO's cells and on
nets that reach them. Setup met, but the sign-off run found 35 clock pins
over the 60 ps slew limit at TT, up to 80.6 ps at
``u_tracker.u_target.lane_reach[5]``: each new flop had joined the leaf of
its nearest flop of the same clock, up to 40 um from that leaf's buffer.

Run 4 and 5. Each new flop now joins the clock leaf whose buffer is nearest,
at most a few flops to a leaf. Joined after the spreading, the flops stayed
where the data pulled them, and the second stage missed by 228.1 ps at SS.
Joined before the spreading, the placer also pulls each flop to its leaf. Trials
on the same edits gave (setup at SS, worst new clock pin slew at TT, cells
added): four to a leaf +22.0 ps, 63.4 ps, 2,785; two +46.7 ps, 53.7 ps,
3,194; three +26.1 ps, 49.9 ps, 2,766. Three was kept.

Layout of run 5
---------------

::

    functional eco: 2340 cells created, 108 of them flops
    functional eco: 463 cells removed, 463 nets left empty and removed
    functional eco: final func_slow setup 26.1 ps, hold 31.1 ps
    functional eco: final func_fast setup 242.3 ps, hold 15.0 ps
    functional eco: final shift_slow setup 4317.0 ps, hold 31.1 ps
    functional eco: final shift_fast setup 4661.5 ps, hold 7.7 ps
    functional eco: 2766 cells added, 463 removed, 3835 nets routed again
    detailed route: 0 violations, 687711 um of wire

Repair added 422 buffers against slew and load on the copied cones and 4
hold buffers. The stage takes about 12 minutes on 8 threads, 3 of them in the
cone proofs. The result is the same at 6 and 8 threads.
