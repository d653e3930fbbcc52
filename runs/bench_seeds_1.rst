Bench runs at other seeds, release 1.1 and the 1.2 GHz grade
=============================================================

The bench has twelve listed runs, each a test, a seed and for some a second
test of lanes beyond the window. Every run of the list was repeated at seeds
101 to 150 with its other plusargs kept (``scripts/bench_seeds.py``), once on
the sources and bench of release 1.1 at ``+period_ns=1.0`` and once on the
grade's sources and bench at ``+period_ns=0.833``. The grade's bench is release
1.1's with ``grade/tb.patch``. The failures fall into four causes, three seen
on release 1.1 and one on the grade. Each is a fault of the bench, and none is
a fault of the RTL.

Repeats cut short by an earlier move
------------------------------------

Run ``resets`` fails at seed 104 with the RTL and bench of both releases, in
its sweep of core resets during a transfer::

    ERROR 19209000 cycle 19209 [resets]: fec_valid low in 47 scheduled slots in a row, which is the distance of no two lanes

After the core reset the lanes relock one by one. The reference first moves
from lane 5 to lane 7, 50 words later, and the window starts 50 repeats. The
transfer that follows the reset then disables lane 7, whose loss arms a
switch to lane 1, 17 words earlier than lane 7. It fires at lane 1's next
block start, 47 slots after the first switch, with 3 repeats still owed. The
switch pays those back and skips the other 14 words (``repeat_left`` 3,
``switch_shift`` -17, ``repeat_total`` 0 at the switch). This is what Lock and
block tracker asks: repeats still owed at a change carry over, and an earlier
move pays them back before any word is skipped. The bench took every run of
repeats to be one lane distance. The check now also takes a run that is
followed by a skip in the next valid slot, when the run less the skip is the
net move of the reference (a lane distance or zero) and the run and the skip,
each with the repeats paid back added, are lane distances. The run ``latest``
gains a directed case: lane 7 is lost as soon as the switch that brings it
back has started its 80 repeats, so the switch back to lane 6 comes 48 slots
later, pays back 32 repeats and skips 48 words, and the case counts both.

Snapshots one position apart in either order
--------------------------------------------

The far-lane sweeps of ``refused_bit`` move the loss of a refused lane one core
cycle at a time against a snapshot request, and the bench failed when a later
position still showed the lane locked after an earlier one had shown it lost.
This fails for ``+test=refused_bit`` alone at seeds 27 and 32 with the bench of
commit 0033288, at seed 23 with the armed-switch sweep placed before the
far-lane sweeps, and in the listed run at seeds 106, 107, 108 and 131::

    ERROR 99680000 cycle 99680 [refused_bit]: far lane lost, snapshot at position 71: STATUS locked and bit 7 out of order (0000000000001120)

The snapshot's clk_qtr edge follows the request through the bus handshake
(Statistics and configuration), and hclk is asynchronous to the core
(Clocks). A request waits up to one hclk period for the bench's access and up
to one clk_qtr period for the synchronizer's sampling edge, and that wait
differs from one position to the next. At seed 27 the snapshots of positions
70 and 71 fell 2 ns after and 2 ns before the loss. No section asks for a
fixed delay from the request to the snapshot, so the check now lets a position
show the lane locked only within that spread after the first one that showed
it lost: 7 core cycles at 1.0 ns and 8 at 0.833 ns. The checks that each
snapshot is consistent (never locked without bit 7 during a loss) and that
bit 7 trails STATUS by at most the stated number of snapshots are unchanged.

Frame length changed under the order test's traffic
---------------------------------------------------

The listed run ``+test=order +seed=2 +then=refused_bit`` failed at 25 of the 50
seeds, seed 27 among them, with words on the wrong logical lanes just after
the order test ended::

    ERROR 5553000 cycle 5553 [refused_bit]: logical lane 0: expected block 291 word 23 of lane 7, seen lane 2 block 291 symbol 184

``refused_bit`` set the stream's frame length to 2 while the order test's
traffic, sent with frames of one block, was still in flight, so the bench's
model gave the words a frame boundary and an order that the traffic never
had. The test now stops the traffic before it changes the frame length. The
other second tests of the list use the frame length of the test before them.

Model changed under the monitor at the grade's period
-----------------------------------------------------

Three core periods of 0.833 ns are 2.499 ns, so hclk and clk_core fall on the
same picosecond every few thousand cycles. A test step that follows a bus
access then runs on a clk_core falling edge, and can change the bench's model
before the monitor checks the output word of that edge. On the first grade
sweep, run ``latency`` failed at seed 109 this way, at the edge where the
test drew the next segment's pilot positions::

    ERROR 1874000 cycle 2250 [latency]: logical lane 0: expected block 539 word 33 of lane 5, seen 1aba49117b002bdf5f260ffd39ec684b

The tests now stop the traffic and let the pipeline empty before they draw
new pilot positions or lags, as the tests of lanes beyond the window already
did. At 1.0 ns the two clocks never fall together, which is why release 1.1
did not show this.

Results
-------

Failures are counted out of 50 seeds for each run.

=================================  ==========================  ============================
Run                                Release 1.1, 1.0 ns         Grade, 0.833 ns
=================================  ==========================  ============================
workload                           0                           0
order, then refused_bit            29 (25 frame length,        0
                                   4 snapshot order)
latency                            0                           0 (seed 109 failed before
                                                               the pipeline was emptied)
stall                              0                           0
offsets, then ties                 0                           0
skew, then groups                  0                           0
tokens                             0                           0
latest, then group_moves           0                           0
pilots                             0                           0
resets                             1 (seed 104, repeats)       1 (seed 104, repeats; 114
                                                               and 143 failed before the
                                                               long reset was set in time)
registers                          0                           0
lanes                              0                           0
=================================  ==========================  ============================

The grade's bench
-----------------

The grade runs clk_core at 0.833 ns, and its bench patch changes the bench as
follows. Each new or corrected check was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Bad input
     - Seen failing
   * - ``FIGURE period_ps`` from the bench's own clk_core edges, and BENCH
       FAIL when ``+period_ns`` is missing or the measured period is more
       than 1 ps away from it
     - no ``+period_ns``; a clock generator whose high phase ignores it
     - ``no +period_ns given``; ``clk_core ran at 1000 ps``
   * - rst_n reset cases at 19 clk_core cycles, and core resets in each core
       cycle of a transfer over 48 ns (58 cycles at 0.833 ns)
     - none (reset lengths only)
     -
   * - repeats cut short by an earlier move: corrected run check, directed
       case in ``latest``
     - the check as in release 1.1; the window keeping its owed repeats at
       an earlier move (``repeat_total`` held at ``repeat_left``)
     - ``fec_valid low in 48 scheduled slots in a row``; ``80 slots without
       fec_valid ... expected 48``
   * - far-lane snapshots in either order within the handshake's spread
     - the fine sweep run from its last position to its first
     - ``STATUS locked and bit 7 out of order``
   * - traffic stopped before ``refused_bit`` changes the frame length
     - the bench of release 1.1
     - 25 of 50 seeds, as above
   * - traffic stopped before a test draws new pilot positions or lags
     - the bench without it
     - ``latency`` at seed 109, 0.833 ns, as above
   * - one-lane handover sweep on its own, beside the two-lane sweep
     - none new (the sweep of commit 0033288)
     -
   * - core resets after tokenless decisions, in ``resets``
     - survivor 106 applied by hand
     - passes, see below

Control survivor 106
--------------------

Survivor 106 leaves the tracker's ``event_tokenless`` out of the core reset.
The new case in ``resets`` takes four core resets at the minimum length, each
a few cycles after a block whose markers every lane lost, so that the
decision before the reset had no token. A probe outside the bench showed the
tracker entering reset with ``event_toggle`` and ``event_tokenless`` both at
1 in three of the four. With the reset removed by hand, the flop kept its 1
through each reset, and the run printed exactly the same lines as on the
unchanged RTL.

The mutant cannot be seen at any output. The crossbar takes
``event_tokenless`` only in a core cycle in which ``event_toggle`` differs
from its own copy ``event_seen``, and the tracker loads ``event_tokenless`` on
every event, at the clk_half edge that also flips ``event_toggle``. A core
reset clears ``event_seen`` from its first core edge and ``event_toggle``
from its third, and the crossbar leaves reset four core cycles before the
tracker, with both at 0. The first difference after a reset therefore comes
from an event that has just loaded ``event_tokenless``, and the value kept
through the reset is never read. The case stays in the bench as a check of
the reset after a tokenless decision.

Open items
----------

Run ``resets`` at 0.833 ns failed at seeds 114 and 143 because the long core
reset of 120 core cycles ended before its bus checks, which take hclk cycles
(``bench: the long core reset ended before its bus checks``). The reset now
lasts 120 ns at every period, and the 50 seeds of ``resets`` were run again on
the final bench, where only seed 104 fails. At seed 104 it fails as on release 1.1 (a move
of 50 words later cut short after 47 repeats by one 17 words earlier), but
every lane that shows after the run entered the order at that slot, so no
word shows the skip, and the corrected check still reports it::

    ERROR 19837000 cycle 23814 [resets]: fec_valid low in 47 scheduled slots in a row, which is the distance of no two lanes (0 words skipped after it)

The RTL does what Lock and block tracker asks here. The check needs the
reference's moves from the bench's own model of the lanes to judge a run that
no shown word accounts for, and that is not done.

A move earlier by more than 64 words can skip the first word of a frame of
the old reference, and the order of that frame is then never loaded. The
lanes keep the previous order for the frame with ``fec_aligned`` low. No
section states what the order must be in that case. The test ``latest`` loses
its latest lane just after a frame start, as before, so that no frame start
is skipped, and no check covers the case.

The twelve listed runs of the grade's bench took 16.7 s together at 0.833 ns
on a loaded machine, against about 8.8 s for release 1.1 at 1.0 ns on the same
machine (the limit is 40 s). This was measured before the long core reset
was set in time, and the sign-off command's own run of the bench at 0.833 ns
was not made.
