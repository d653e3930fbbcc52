ECO of release 1.1: the layout of the final patch
=================================================

The bench's snapshot sweeps showed the read delays of a switch one snapshot
edge ahead of LANE_INFO bit 7, which the tracker loaded at the switch. The
patch now keeps the bit in the reorder window beside the read skews (commit
eb5ab22), so that eight flops of the refused state move from the tracker's
clk_half domain to the window's clk_core domain. The stage was run again with
the method of eco_layout_1, run 5 (``make eco-gds``, 8 threads, on the build
of signoff_2).

==============================  ==============  ==============
Figure                          eco_layout_1,   eco_layout_2
                                run 5
==============================  ==============  ==============
registers changed / added /     19 / 108 / 36   19 / 108 / 36
removed
other cones proved equal        1,163           1,201
gates copied                    2,232           2,278
cells created                   2,340           2,386
repair buffers / hold buffers   422 / 4         470 / 8
cells added / removed           2,766 / 463     2,864 / 464
setup at SS, func               +26.1 ps        +25.4 ps
hold at FF, func / shift        +15.0 / +7.7    +14.3 / +7.1
detailed route violations       0               0
==============================  ==============  ==============

Setup and hold are the stage's own figures on its extracted wires. The
sign-off figures of this layout are in run record eco_signoff_1.

::

    functional eco: 2386 cells created, 108 of them flops
    functional eco: 464 cells removed, 464 nets left empty and removed
    functional eco: final func_slow setup 25.4 ps, hold 32.2 ps
    functional eco: final func_fast setup 241.8 ps, hold 14.3 ps
    functional eco: final shift_slow setup 4314.7 ps, hold 32.2 ps
    functional eco: final shift_fast setup 4660.1 ps, hold 7.1 ps
    functional eco: 2864 cells added, 464 removed, 3932 nets routed again
    detailed route: 0 violations, 687723 um of wire
