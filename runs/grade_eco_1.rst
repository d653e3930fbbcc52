Release 2.1: the refused lanes of an armed switch, as an ECO on release 2.0
===========================================================================

In releases 1.1 and 2.0 an armed switch took its refused lanes from
``target_refused``, which counts a lane only once it has been locked for two
clk_half cycles, while the skews that the same switch took read that lane at
delay 2. A lane that locked two clk_half edges before the target was formed
was therefore read at delay 2 with LANE_INFO bit 7 at 0 from the switch on.
When that lane was the next reference, the bit stayed 0 until the switch to
it. ``grade/eco/rtl.patch`` gives the target stage a second set,
``target_outside = locked_before & ~target_set``, the locked lanes that its
own skews refuse, and the tracker loads ``switch_refused`` from it when it
arms. The set that follows the target without a switch keeps its delay.

Case
----

``refused_switch`` (``grade/eco/tb.patch``) runs after ``lanes`` at seed 18,
since the top's list holds 12 runs. The latest lane and a lane 4 words ahead
of it fault together for 40 cycles, with the six others 10 to 100 words
ahead and lock_count 1. A snapshot is swept over 0 to 160 core cycles after
the first token of the lane ahead, and every snapshot between the two
switches must show the former reference locked, refused and read at delay 2.
The same bench was built in Verilator with the sign-off command's options
and ``-O0`` and in the four-state simulator, once on each RTL, at 0.833 ns::

    run                                   release 2.0 RTL      release 2.1 RTL
    lanes, then refused_switch (seed 18)  FAIL, 17 errors      PASS, 0 errors
    refused_switch, seeds 1 to 12         12 of 12 fail        12 of 12 pass
    refused_switch, seeds 1 to 30 (4-st.) 30 of 30 fail        30 of 30 pass

    ERROR 10764000 cycle 12922 [refused_switch]: refused switch, snapshot 56 cycles
      after lane 3's first token: lane 1 refused 0 at read delay 2, expected refused
      at delay 2 by lane 3
    refused switch: states 00000000000000111111111111111112222222222

In the states line 0, 1 and 2 are snapshots that show the reference before
the loss, the lane ahead and the former reference again. Every error on
release 2.0's RTL is the bit-7 check. Bit 7 of the two lanes before the
switch to the lane ahead is not checked.

Layout
------

The ECO starts from the routed top of release 2.0 (run record
grade_layout_2) with the stages of release 1.1's ECO. The cones that the
patched netlist gives were tried first. Synthesis built the switch's load
logic anew around the arm compare, so the cone report named only the eight
``switch_refused`` registers but copied 63 gates, and the copied arm logic
hung on ``target_origin`` and ``target_position`` beside the routed one::

    eco cones: registers: 8 changed, 0 added, 0 removed
    eco cones: gates copied: 63, tie cells: 0, database nets reused: 80
    functional eco: final func_slow setup -531.2 ps, hold 31.8 ps

With the cells of release 2.0 held, the repair could not recover the 512
ends that failed. The committed ECO (``grade/eco/edits.tcl``) moves only the
input of each ``switch_refused`` load gate that read ``target_refused``
onto a new AND2 of ``locked_before`` and the inverted ``target_set``, and
adds an inverter where the database had none for ``locked_before``::

    eco: _47233_/A3 of u_tracker.switch_refused\[5\]$_DFFE_PP_ moved from _25682_ to eco_7_y
    functional eco: 9 cells created, 0 of them flops
    functional eco: final func_slow setup 5.4 ps, hold 31.9 ps
    functional eco: 11 cells added, 0 removed, 35 nets routed again
    detailed route: 0 violations, 670745 um of wire

Since the ECO removes no cell and adds no flop, it runs without a list of
frozen exceptions, and ``make grade-eco-signoff`` first requires both of the
layout's lists to be empty (``! grep -q .``). With one cell name written into
a copy of the list of removed cells that test exits 1, and with the lists of
this layout (a single empty line each) it passes.

The sign-off command's frozen, equiv and rtl checks passed on it before the
sign-off run below: the netlist is proved equal to the patched RTL's
synthesis and to the RTL itself, and no cell of release 2.0 moved, went or
changed its clock.

Sign-off
--------

``make grade-eco-signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on commit
4a9fed5 in the release build of release 2.0 (runs signoff_5 and release_3),
whose partition and top of release 2.0 it took as they stood. It rebuilt the
ECO's sources, synthesis and layout (the same DEF and netlist, by checksum,
as the development build's), ran the top's own checks on the ECO's layout
and the sign-off command, in 47 min 38 s::

    SIGNOFF PASS fau_top_1200_eco: 30 passed; not applicable: antenna, rebuilt,
      faults, record
    PASS  frozen       6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  goals        8 of 8 items passed
    cells_added: 11 (at most 40); cells_removed: 0 (at most 0);
      cells_moved: 0 (at most 0); nets_rerouted: 38 (at most 100)

=========================================  ==================  ==================
Figure                                     release 2.0         release 2.1
                                           (signoff_5)         (this run)
=========================================  ==================  ==================
setup, func, SS / TT / FF (ps)             +2.6 / +115.4 /     +2.9 / +115.7 /
                                           +155.8              +155.8
hold, func, SS / TT / FF (ps)              +21.7 / +26.3 /     +21.7 / +26.3 /
                                           +16.5               +16.5
hold, shift, FF (ps)                       +12.6               +12.7
worst setup path, SS                       ``lane_data[801]``  ``lane_data[801]``
bench / gate-level runs                    17 of 17 / 24 of    17 of 17 / 24 of
                                           24                  24
line / branch coverage                     100% / 100%         100% / 100%
mutants caught (control)                   100% (100%)         30 of 30 (20 of
                                                               20)
static IR drop VDD / VSS                   1.37% / 1.47%       1.37% / 1.47%
power at the workload, TT                  213.6 mW            213.6 mW
cells after synthesis                      27,497              27,413
cells, taps and fill aside (own)           39,424              39,435
wire                                       669,621 um          670,745 um
=========================================  ==================  ==================

Own checks on the ECO's layout, all passed::

    flat: func_slow setup 3.1 ps, func_fast hold 13.4 ps, shift_fast hold 9.7 ps
    clocks: clk_core 439.1 to 494.7 ps SS (skew 55.6), 246.7 to 285.2 ps FF
    clocks: divided-clock gaps 23.3 / 13.8 ps SS, 21.5 / 26.3 ps FF
    cells: 39435 cells, 2602 SLVT (6.6%); 1862 hold buffers, none on memory inputs
    channels: widest 8.112 um
    scan: PASS, 28903 scan flops in 20 chains

The flat hold in shift mode at FF fell from +10.1 ps to +9.7 ps on the same
path (``lane_data[31]`` into ``u_lane0``). Its data path is unchanged, and
the reference of the shift-mode input budget arrives 0.4 ps earlier. The
clock figures moved by 0.1 ps at most (clk_half insertion 454.6 to 479.5 ps
at SS, against 454.5 to 479.4 ps), with the tree's cells and places
unchanged, as the frozen check shows.

``make signoff`` as a whole did not run on this commit. The partition and
the top of release 2.0 were not signed off again here; their runs of
signoff_5 judge the same layouts, whose stage keys this commit leaves as
they were. Run signoff_6 later ran the whole target from a fresh clone. The synthesized netlist has 84 cells fewer than release 2.0's,
because synthesis of the patched RTL mapped the tracker's load logic anew.
The ECO's layout uses none of that netlist's cells, and the equiv check
proves the layout's netlist equal to it.
