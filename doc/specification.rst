==================================
Trailhead-FAU frame alignment unit
==================================

Design
======

Trailhead-FAU is the frame alignment unit of an 800G coherent DSP receiver.
It takes eight subcarrier lanes from the demapper, each a valid-only stream of
128-bit words that hold eight 16-bit dual-polarization symbols. It finds the
block markers in every lane, removes the lanes' relative delay in a reorder
window and passes shaping blocks, aligned across the eight lanes and sorted
into logical FEC lanes, to the FEC decoder at 1,024 bits per core cycle.
Markers, pilots and data pass unchanged, so the throughput is 64 symbols per
core cycle.

The block is built in ASAP7 for a 1.0 GHz core clock as eight instances of one
hardened lane partition (``fau_lane``, instances ``u_lane0`` to ``u_lane7``)
and a top (``fau_top``). Each partition registers its lane, buffers it in an
elastic FIFO, shifts it to the block boundary and searches it for markers and
pilots. The top pops all FIFOs on one schedule, writes the shifted words into a
reorder window of two 128x64 SRAMs per lane, tracks lock and block position for
every lane, and reads each lane with its own delay into an 8x8 crossbar that
puts every lane on its logical FEC lane. A 32-bit AHB-Lite slave holds the
configuration and the statistics. Ports and registers are specified in the
interface specification.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 10 58

   * - Unit (module)
     - Level
     - Clock
     - Function
   * - input register
     - lane
     - clk_core
     - registers ``lane_data``, ``lane_valid`` and ``lane_fault`` every cycle
   * - elastic FIFO (``fau_elastic_fifo``)
     - lane
     - clk_core
     - holds each word until the common pop, ``EF_DEPTH`` entries of 128 bits
   * - symbol shifter (``fau_shifter``)
     - lane
     - clk_core
     - moves the stream by 0 to 7 symbols so that every block starts at
       symbol 0 of a word
   * - marker search (``fau_marker_search``)
     - lane
     - clk_core
     - matches the sync word at all eight symbol offsets and captures the
       token, offset and push index
   * - descriptor check (``fau_desc_check``)
     - lane
     - clk_half
     - checks the type complement, type code and CRC-5 of each token
   * - pilot correlator (``fau_pilot_corr``)
     - lane
     - clk_core
     - scores the 64 candidate pilot phases, tracks the best and counts pilot
       errors
   * - advance control (``fau_advance``)
     - top
     - clk_core
     - pop schedule, lane presence and flushes
   * - reorder window (``fau_window``)
     - top
     - clk_core
     - two SRAMs per lane, one common write address, one read address per lane
   * - lock and block tracker (``fau_tracker``)
     - top
     - clk_half
     - lock state per lane, offsets, read skews and the lane order
   * - crossbar (``fau_crossbar``)
     - top
     - clk_core
     - 8x8 crossbar of 128-bit lanes into the east output registers
   * - statistics and shadows
     - top
     - clk_qtr
     - event counters, status snapshot and configuration shadows
   * - AHB-Lite slave
     - top
     - hclk
     - configuration registers and register access
   * - clock and reset control
     - top
     - all
     - test muxes, root clock gates, divider and reset synchronizers

The SRAMs, clock gates and synchronizers are used only through wrappers:
``fau_window_ram`` around the macro ``fakeregfile_128x64``, ``fau_clock_gate``,
``fau_clock_mux``, ``fau_sync`` (two-flop synchronizer) and ``fau_reset_sync``
(asynchronous assert, synchronous release). The macro's behavioural model is the
project's own, because the kit ships none. Its read is synchronous, and a read
of the address written at the same edge returns X. Shared widths, the sync word
and the type codes are in the package ``fau_pkg``.

Stream and marker format
========================

Symbols are 16 bits, eight to a word. Symbol *k* of a word occupies bits
16k+15 to 16k, and symbol 0 is first in time. A lane's symbols form one stream
S[0], S[1], and so on, across words.

A marker occupies four consecutive symbols S[m] to S[m+3], which form the 64-bit
value M[63:0] with M[15:0] = S[m] and M[63:48] = S[m+3]. Bit 0 is first in time.
M[39:0] is the sync word ``SYNC_WORD`` = 40'hF6_28D3_A15C, and M[63:40] is the
token T[23:0]. The token is laid out as a USB token packet after its sync field:
a 4-bit type with its complement in place of the PID, the 11-bit block
descriptor in place of the address and endpoint, and a CRC-5 over the
descriptor (USB 2.0 token packets, section 3.1). Every field is sent least
significant bit first, except the CRC field, which is sent most significant bit
first.

.. list-table:: Token
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - T[3:0]
     - type: ``TYPE_BLOCK`` = 4'h1 (block start) or ``TYPE_FRAME`` = 4'h9
       (first block of an FEC frame)
   * - T[7:4]
     - complement of the type
   * - T[15:8]
     - descriptor d[7:0], the block sequence number
   * - T[18:16]
     - descriptor d[10:8], the logical lane
   * - T[23:19]
     - CRC field, T[19+j] = ~crc[4-j] for j = 0 to 4

The CRC register is preset to 5'b11111, and the descriptor is fed d[0] first.
For each bit *b*, with fb = crc[4] ^ b, the register becomes
{crc[3:0], 1'b0} ^ (fb ? 5'b00101 : 5'b00000), which is the polynomial
x^5 + x^2 + 1. The field sent is the complement of the final register, most
significant bit first. A token is good when T[7:4] is the complement of T[3:0],
the type is one of the two codes and T[23:19] equals the field computed from
T[18:8]. Any other token is dropped. The worked example below is the first
marker of a frame on logical lane 5 with sequence number 0x2A.

.. list-table:: CRC-5 and marker example
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - descriptor d[10:0]
     - 11'h52A (lane 3'b101, sequence 8'h2A)
   * - register after each bit, d[0] first
     - 11011, 10110, 01001, 10111, 01011, 10011, 00011, 00110, 01001, 10010,
       00100
   * - CRC field T[23:19]
     - 5'b11011
   * - token T[23:0]
     - 24'hDD2A69 (1101 1101 0010 1010 0110 1001)
   * - marker M[63:0]
     - 64'hDD2A_69F6_28D3_A15C
   * - symbols S[m] to S[m+3]
     - 16'hA15C, 16'h28D3, 16'h69F6, 16'hDD2A

A shaping block is 512 symbols, which is 64 words once shifted. Its marker is
its first four symbols and may start at any symbol position (offset 0 to 7) of
an input word. Sequence numbers count up by one per block, modulo 256, in every
lane, and blocks with the same number are the same FEC block on all lanes. An
FEC frame is one or more blocks, and its first block carries ``TYPE_FRAME``.
The logical lane is the same in every token of a frame and may change at each
frame, so the lanes form a new permutation of the logical lanes at any frame.

One pilot symbol is sent every 64 symbols, at a phase that the receiver does
not know. Where a pilot position falls on a marker symbol, the marker is sent in
its place.

Pipeline and latency
====================

Edges are counted from the clk_core edge that captures a word at the lane pins,
for a lane at the pattern's latest copy with continuous valid.

.. list-table:: Data path
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Level
     - Register
   * - 1
     - lane
     - input register (``ef_push`` to the top, marker search)
   * - 2
     - lane
     - FIFO entry written, and the top registers the pop
   * - 3
     - lane
     - held word loaded from the FIFO head
   * - 4
     - lane
     - shifter output register, from the held word and the next FIFO head
   * - 5
     - top
     - SRAM write, common write address
   * - 6
     - top
     - read address register
   * - 7
     - top
     - SRAM read
   * - 8
     - top
     - SRAM output register, beside the SRAMs in each lane's row
   * - 9
     - top
     - read-data register and crossbar select register, in the crossbar band
   * - 10
     - top
     - east output register (``fec_*``)

The latency L of a word is the edge that loads it into the east output register
minus the edge that captured its first symbol at the lane pins, plus one. It is
measured on a block's first word (the input word that holds marker symbol 0)
with continuous valid. Valid pauses lengthen it.

.. list-table:: Latency of a block's first word
   :header-rows: 1
   :widths: 46 18 14 22

   * - Lane
     - FIFO residence
     - Read delay
     - L
   * - block's latest lane, at the pattern's latest copy
     - 1 cycle
     - 2
     - 10 - 1 + 1 = 10
   * - block's latest lane, one cycle ahead of the latest copy
     - 2 cycles
     - 2
     - 10 + 1 = 11
   * - lane whose blocks arrive *k* words before the latest lane's
     - 1 or 2 cycles
     - 2 + k
     - 10 + k or 11 + k

The latest lane's figure is the same in every lock state (acquiring, aligned, a
lane absent, a lane readmitted), because no stage depends on it:

* the pop schedule is fixed at reset from all eight valid inputs,
* the FIFO residence follows from the lane's lag alone,
* the shifter always waits for the word after the held one, whatever the
  offset, and
* the block's latest lane always reads at delay 2.

The limit of 11 cycles is met with no cycle to spare, so no stage may be added
to the data path. The largest latency, for a lane one cycle ahead with 125
words of skew, is 136 cycles.

The read delay of 2 follows from the path of the crossbar selects, which must
carry a new lane order from the latest lane's own marker to the frame's first
word. The worst case is a marker at offset 7 and the late clk_half phase.

.. list-table:: Select path, marker at offset 7, late clk_half phase
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Event
   * - 1
     - word holding marker symbol 0 (its symbol 7) captured
   * - 2
     - next word captured, the marker search matches on the pair
   * - 3
     - token register loaded in the partition
   * - 5
     - descriptor check registers ``desc_*`` (clk_half)
   * - 7
     - tracker register takes the new order and skews, including the latest
       lane's own claim
   * - 8
     - order and skews staged in clk_core
   * - 9
     - select register loads as the frame's first word enters the read-data
       registers
   * - 10
     - frame's first word at the east outputs with its new lane order

The latest lane's claim therefore goes straight into the order logic ahead of
the tracker register. The read side loads the staged order and skews when the
read-data stage holds the word whose 14-bit word count equals the latest lane's
frame-start position. With the early clk_half phase the tracker has them one
core cycle sooner and the load waits for the same word.

Lane partition
==============

Elastic FIFO
------------

The FIFO has ``EF_DEPTH`` entries of 128 bits in flops (12, the default of
``fau_lane``, legal 4 to 12). The valid and fault bits are not stored. A word
is pushed when the input register's valid is 1 and ``ef_flush`` is 0. A push
that finds the FIFO full (``EF_DEPTH`` words before the edge, whatever the pop
at that edge) drops the word and pulses ``ef_overflow``. A pop is made at an
edge at which ``ef_pop`` is 1 and ``ef_flush`` is 0. A pop from an empty FIFO
pulses ``ef_underrun`` and takes nothing. A word pushed at edge 2 can first be
popped at edge 3, because the FIFO has no bypass. ``ef_flush`` empties the
FIFO, the held word, the shifter register and the push counter at the next
edge.

A lane at the pattern's latest copy writes a word at edge 2 and pops it at edge
3, so it holds one word at each pop. A lane one cycle ahead writes it at edge 1
and holds at most 2 words at a pop, while the word written at the same edge
takes a third entry. A lane *j* cycles ahead therefore needs j + 2 entries, so
depth D covers a lead of D - 2 cycles. Depth 4 covers a lead of 2 cycles,
twice the lag allowed at the lane inputs. Depths 5 to 12 add margin against
overflow only. Pops follow the schedule, one for every valid word of the
pattern, so neither the throughput nor the latency depends on the depth. The
depth is set at the first synthesis to bring the partition nearest its cell
estimate.

Symbol shifter
--------------

On every pop the shifter output becomes the low 128 bits of
{head, held} >> (16 * offset), and the held word becomes the head. Offset 0
gives the held word whole. The shifter always waits for the word after the held
one, whatever the offset, so its delay does not change when the offset does.
``offset_value`` is applied at the pop. The first pop after a flush only loads
the held word. ``sym_data`` is the output register. It is zero while the lane is
flushed, and its value is free in two cases that never reach ``fec_data`` with
``fec_valid`` high:

* the word completed by the first pop after a flush, which lies before push
  index 0 and so in no block of the lane, and
* every word from a pop that found the FIFO empty until the next flush, which
  the top makes after every underrun.

Marker search
-------------

The search works on the input register and the previous valid input word. Every
cycle, for each offset o from 0 to 7, it compares ``SYNC_WORD`` with the 40 bits
that start at symbol o of the previous word. A match means that a marker starts
at symbol o of the previous word, and the token bits are then in the pair
(offset 7 needs symbols 0 to 2 of the current word). The pair moves only on
valid words, and only matches on words that were pushed count. A match loads the
token register with the 24 token bits, the offset and the push index of the
previous word, and raises its new flag for exactly two core cycles, so that
exactly one clk_half edge sees it.

The push index is a 14-bit count of the words pushed since the last flush, the
first word after a flush being index 0. A match that loads the token register
at the core edge after another's replaces that token before it is shown, so the
earlier token is neither reported nor counted. Matches further apart are each
reported, and two real markers are 64 words apart. When one word matches at
several offsets, the lowest offset wins.

Descriptor check
----------------

At each clk_half edge at which the token register's new flag is 1, the token's
complement, type code and CRC are checked. A good token gives ``desc_valid``
for one clk_half cycle with its fields. A bad one gives ``desc_drop`` for one
clk_half cycle and has no other effect. The fields are free while
``desc_valid`` is 0, and the tracker reads them only with it.

Pilot correlator
----------------

The correlator works on the previous input word together with the marker
search's match flags. The four symbols of every sync match, at any position and
in any lock state, are left out of the scores and the error count. A marker that
starts at offset 5 to 7 continues into the next word, whose first symbols are
left out in the next cycle. Without this, a pilot position that falls on a
marker would lower the tracked phase's score and count a pilot error in blocks
that carry none.

The phase of symbol k of a word is (8w + k) mod 64, where w counts the words
pushed since the last flush, modulo 8. Each phase has an 8-bit score, updated
whenever a symbol of that phase is seen and not left out::

   score <= score - (score >> 3) + (symbol == pilot_symbol ? 16 : 0)

From zero, a true pilot phase rises to 128 and stays there, so 8 bits hold the
score without saturation. ``pilot_phase`` moves to phase p when p's updated
score is strictly greater than the tracked phase's score, and ties keep the
tracked phase. When several phases of one word exceed it, the highest updated
score wins, and among equal scores the lowest symbol. ``pilot_lock`` is 1 while
the tracked score is at least the threshold (default 96). From zero the score
reaches 97 after 10 pilots (80 words), and a locked phase that misses 3 pilots
in a row falls to 86 and unlocks. ``pilot_error`` pulses when a symbol at the
tracked phase that is not left out differs from the pilot symbol and
``pilot_lock`` was 1 before the word was scored, so the miss that unlocks the
phase is counted as well. Reset and flush clear the scores, the phase and the
lock.

A word is scored once the next valid word is captured. With continuous valid,
a word captured at edge 1 shows in ``pilot_phase`` and ``pilot_error`` at edge
5 and in ``pilot_lock`` at edge 6. A change of the threshold reaches
``pilot_lock`` at the next edge.

Top
===

Advance control
---------------

The demapper drives all eight ``lane_valid`` inputs from one pattern. Every
lane's copy lags the earliest copy by 0 or 1 cycle, and that lag is constant
from reset on, also while ``lane_fault`` is asserted. The interface
specification states this as a condition on the lane inputs.

The lags are learned once after reset, at the first cycle with a push that
follows a cycle in which all eight pushes were low. The first three cycles after
reset are not counted, because the partitions' own reset still holds their
pushes low. Each lane's lag is then set to the inverse of its ``ef_push``, and
the lags stay fixed until the next core reset. Because the pattern starts low
after reset, this cycle is normally the earliest copy's first valid. If a reset
in mid-traffic ends inside a burst, every lane counts as the latest copy until
the first gap, and a lane that is in fact one cycle off leaves at that gap and
is readmitted with its learned lag. The latest copy's lag is 1 when any lane
lags and 0 otherwise. Each lane's view of the pattern is its ``ef_push`` when
its lag equals the latest copy's, and its ``ef_push`` delayed by one cycle
otherwise, so every view is the latest copy's valid. The schedule's valid is 1
when at least four of the eight views are 1, so that no single lane that
departs from the pattern can move it. It is registered as the pop (edge 2).

The schedule therefore always runs at the pattern's latest copy, and no lane's
presence, fault or lock state moves it. A lane one cycle ahead waits one cycle
more in its FIFO. Taking the schedule from the present lanes alone would let a
lane's loss or return move it, which would change every lane's latency.

A lane becomes absent, and is flushed, when its input register shows
``lane_fault``, when it is disabled in the configuration, at an overflow or an
underrun, or when its view differs from the schedule in a cycle while it is
present. A view that differs is acted on one cycle later, which keeps the
majority out of the presence logic's path. The lane's words of that cycle are
unused. A lane is made present again once, in each of the last 16 cycles, its
fault was clear, it was enabled and its view had equalled the schedule.

Each partition has its own ``ef_pop`` register. All eight carry the schedule,
except just after a readmission. The common pop of the first cycle after the
flush is released, and for a lane one cycle ahead also that of the second,
belongs to words that the flush dropped, so it is withheld from that lane. The
lane's push index 0 is then popped as common pop number base_i, which the top
records (14 bits, one count per pop). An absent lane's output words are zero,
and it is unlocked.

Reorder window
--------------

A common 14-bit write counter numbers the pops. The shifted word whose held
word was popped as pop number g is written at address g mod 128, at edge 5, in
every lane's SRAM pair in the same cycle. The read base is the write address
delayed by two cycles, and the read valid is the write valid delayed by two
cycles, so the latest lane's word leaves two cycles after its write even with
valid pauses. Lane i reads address (base - skew_i) mod 128, which is a read
delay of 2 + skew_i words. The 14-bit count of the word at each read stage
travels with it, so that the select logic can find a frame's first word.

The window's 128 addresses bound the skew. The address being written is 1 or 2
ahead of the read base, so a skew of 126 or 127 would read it in the same cycle
(the model returns X). A word is overwritten 128 writes after it was written,
and the oldest word read is at most 125 + 2 = 127 writes old. The skew is
therefore 0 to 125 words, and the read delay 2 to 127.

Lock and block tracker
----------------------

The tracker runs on clk_half. It takes the eight lanes' ``desc_*`` outputs,
their presence and bases, the common counts, and the configuration fields
``lock_count`` and ``unlock_misses``. Tokens of an absent lane are ignored.

A marker's position in common words is P = (base_i + desc_count) mod 2^14,
which is the write address of its block's first shifted word. The block origin
O_i = (P - 64 * seq) mod 2^14 is the same for every block of a lane and differs
between lanes by their skew.

.. list-table:: Lock state machine
   :header-rows: 1
   :widths: 12 44 12 32

   * - State
     - Event
     - Next
     - Action
   * - HUNT
     - good token
     - VERIFY
     - expect P + 64, seq + 1 and the same offset, one hit (LOCKED at once
       when ``lock_count`` is 1)
   * - VERIFY
     - good token that matches the expectation
     - VERIFY
     - one more hit, LOCKED when the hits reach ``lock_count``
   * - VERIFY
     - other good token
     - VERIFY
     - restart from it with one hit
   * - VERIFY
     - expected position passes without a matching token
     - HUNT
     -
   * - LOCKED
     - good token that matches the expectation
     - LOCKED
     - misses cleared, next expectation
   * - LOCKED
     - expected position passes without a matching token
     - LOCKED
     - one more miss, HUNT and one lock loss counted when the misses reach
       ``unlock_misses``
   * - LOCKED
     - other good token
     - LOCKED
     - ignored
   * - any
     - lane absent
     - HUNT
     - no lock loss counted

An expected position has passed when the window's next write count is 8 words
beyond it. That is the 14-bit count of the next SRAM write, which runs one word
ahead of the SRAM write address in a cycle with a pop. A dropped token counts
as a missing one. In HUNT and VERIFY the lane's shifter offset follows its
latest good token, and in LOCKED it stays at the locked offset. The offsets go
to the partitions' ``offset_value`` inputs through a clk_core stage.

Among the locked lanes the tracker takes one as the reference. For each
locked lane c it counts the locked lanes i, c included, with
0 <= O_c - O_i <= 125, the difference taken as a signed 14-bit number. The
reference is the lane with the largest count. Among lanes with equal counts it
is the latest of them, the one with the largest origin. The lanes meet in
fixed pairs: lane 0 with 1, 2 with 3, 4 with 5 and 6 with 7, then the winner
of 0 and 1 with the winner of 2 and 3, and the winner of 4 and 5 with the
winner of 6 and 7, then the two winners. In each pair the higher-numbered
side b replaces the lower-numbered side a when b's count is larger, or when
the counts are equal and O_b - O_a, as a signed 14-bit number, lies in 1 to
8,191. Equal origins therefore keep the lower-numbered lane, and where tied
lanes lie 8,192 words or more apart the choice follows the pairs. Every
locked lane gets
skew_i = O_ref - O_i, and a lane whose skew is negative or exceeds 125 is
refused and not aligned. The reference is therefore the latest aligned lane.
Where all locked lanes lie within 125 words of each other, every lane's count
is the number of lanes whose blocks arrive no later than its own, so the
reference is the latest locked lane and no lane is refused. Release 1.0 took the latest locked lane as the
reference in every case (Lanes beyond the window).

For every block of the reference the tracker decides whether it starts a frame.
The reference here is the lane that was chosen as the reference when the
switch to it was armed. When the reference is locked and has a good token for
the block, that token decides, whatever the other lanes carry.
``TYPE_FRAME`` makes the block a frame start and ``TYPE_BLOCK`` makes it none.
Only when the reference's token is missing or dropped do the other aligned
lanes decide, and the block is then a frame start when their ``TYPE_FRAME``
tokens carry its sequence number. A lost reference stays in force until the
switch described below, and its frame starts are decided meanwhile from the
other aligned lanes' ``TYPE_FRAME`` tokens, as for a dropped token.

The decision is taken at the clk_half edge after the first one that sees the
window's next write count at or beyond the block's position, whether or not a
token has arrived. That is the edge that takes the block's token from a lane at
the pattern's latest copy, so lanes at the reference's origin whose tokens
reach the tracker a core cycle after the reference's take part in its
decision.

A lane takes no part in the decision for the block of its first good token
after HUNT, because the first words of that block were shifted before the
token's offset reached its shifter, nor in the decision for any earlier block.
With ``lock_count`` 1, a lane whose blocks arrive more than 64 words before the
reference's can lock before the reference's previous block is decided. The lane
joins at the first decision on a later block.

A lane that leaves LOCKED or becomes absent loses its order entry at once. The
other entries of the lane order change only at a frame start, and the skews
only as described below.

At a frame start the tracker gathers the ``TYPE_FRAME`` tokens of the aligned
lanes for that block. Only these tokens are claims, also at a frame start of
the old reference one word before a switch (below), and a lane whose token is
missing, dropped or of the other type has no claim. The order is known, and
loads as a whole, in two cases:

* every aligned lane has a claim and the claims are distinct, or
* all eight lanes are aligned, exactly one has no claim and the other seven
  claims are distinct, in which case that lane takes the one remaining logical
  lane.

In every other case (two claims collide, more than one lane has no claim, or
one has none with fewer than eight aligned) the previous order is kept and
``fec_aligned`` stays low until a frame start gives a known order. After reset
the order is empty. When no aligned lane has a good token for a block of the
reference, ``fec_aligned`` falls with that block's first word and the order is
kept.

When the reference changes, because it is lost, a later lane is regained or
another group of lanes becomes the larger, all skews move together at the
block start of the new reference that its switch waits for (below). A frame's
first word is read (read address at edge 6) before its token reaches the
tracker (edge 7), so the change cannot wait until the block is known to start a
frame. When the reference moves earlier by D words, D words of every lane are
skipped. When it moves later by D words, the next D read slots repeat words,
and ``fec_valid`` is low for them. Repeats still owed at a change carry over,
so a later move adds to them and an earlier one pays them back before any word
is skipped. The count owed is capped at 127, the largest read delay. A move to
another group of lanes can be later by more than 127 words, and the words
repeated beyond the 127th then go out with ``fec_valid`` high, while
``fec_aligned`` is low. ``fec_aligned`` is low from the change until a frame
start with a known order that is decided at or after the last switch, which
can be the switch's own block start. Lanes that are not in the order follow
their skews at once while no switch is armed or called for.

A switch is armed when the reference that the lanes give lies at another origin
than the one in force (or none is in force, as after reset and once no lane is
locked while no switch is armed), no switch is armed, and the block start whose
token the new reference's lane expects next (one that the write count has
reached counts until its token arrives or it is missed) lies at least 4 words
ahead of the window's next write count.
Another lane at the origin in force calls for no switch: the reference in force
stays, and its token keeps deciding frame starts. The reference that the lanes
give reflects a lane's lock change three clk_half cycles after it. It is taken
only while its lane is still locked, so a lane that leaves LOCKED again at the
first or second clk_half edge after the one at which it locked calls for no
switch. A switch that the change calls for is therefore armed at the fourth
clk_half edge after the edge at which the lane's lock state changes, or at the
first later edge at which no switch is armed and that block start lies 4 words
ahead, but no later than the clk_half edge after the one at which the lane
leaves LOCKED again. Once armed, it fires at that block start with the lanes,
skews and order that it took when armed, even when the lanes change again
before it fires. A change after the arming is handled by a further switch,
armed after the armed one fires, to the reference that the lanes give at that
moment. Two lock changes a few words apart can therefore give two switches, the
first to an intermediate reference or the second moving back.

Which lanes take part in a frame-start decision is free while a switch is
armed or called for, and within three clk_half cycles after a lane's lock
change. A lane that locks while a switch is armed joins at the first decision
made after that switch fires while no switch is armed or called for.

A block start of the old reference can fall one word before the new
reference's block start, so that both come due on one clk_half edge. That block
is decided among the lanes of the order in force, not among the aligned lanes
(none after reset, and then nothing is marked). Whether it starts a frame
follows the old reference's own token, or, without a good one, those lanes'
``TYPE_FRAME`` tokens, and a known order loads with its first word. This is
harmless, because the switch holds ``fec_aligned`` low.

Crossbar and outputs
--------------------

Logical lane k of ``fec_data`` is loaded from the read-data register of the lane
whose order entry is k, and is zero when no lane has that entry or the lane is
absent. ``fec_valid`` is the read valid, delayed to the output, and low for
repeated words. ``fec_block_start`` marks the first word of a block of the
latest aligned lane and ``fec_frame_start`` the first word of each of its
blocks that the tracker decides to start a frame (Lock and block tracker).
Both are 0 while no lane has an entry in the lane order. ``fec_aligned`` is
1 when all eight lanes are present, locked and aligned, the order is known, and
the configuration has been in force since a frame start. Every ``fec_*``
output comes straight from an east output register.

Lanes beyond the window
-----------------------

Locked lanes whose blocks arrive more than 125 words apart cannot all be
aligned. The tracker aligns the largest group of locked lanes that fits in the
window and refuses the others: the reference is the lane with the most locked
lanes whose blocks arrive up to 125 words before its own (Lock and block
tracker). A single lane whose blocks arrive far earlier or far later than
those of seven others is therefore refused alone. Between groups
of equal size, such as four and four lanes, the later group is aligned. The
refusal starts at the switch to the reference.

A refused lane stays present and locked, and no counter counts the refusal.
Bit 7 of its LANE_INFO register is 1 while it is locked and refused, and its
read delay field shows 2, the delay at which it is read. The bit is kept in
the reorder window beside the read skews and changes on the same core edge
as the lane's read delay. It rises at the switch that refuses the lane, or
three clk_half cycles after the lane locks at an origin that the reference in
force refuses, but only if no switch is armed or called for then. Otherwise
the switch sets or clears it when it fires. It falls within a clk_half cycle
after the lane leaves LOCKED, or at a switch to a reference that aligns it. It takes no part in
the decisions at the reference's frame starts while no further switch waits,
so the first of them with a known order removes its order entry. While it
keeps the entry, its logical lane of ``fec_data`` carries words that are not
aligned with the other lanes, and their value is free. ``fec_aligned`` is low
from the switch on, as after every change of the reference, and cannot rise
while a lane is refused, because it needs all eight lanes in the order.
``fec_block_start`` and ``fec_frame_start`` mark the reference's blocks as
before.

The reference moves between groups when their sizes change, for example when
lanes of the aligned group are lost until the other group is larger, and
moves back when they are regained. Each move is a change of the reference as
described under Lock and block tracker, with its skipped or repeated words,
and the lanes of the other group are refused from the switch on. A lane
that relocks at a new origin counts in the group that its new origin joins.

Moves that add up to more than 127 words before their repeats are paid reach
the cap, so ``fec_valid`` is low from the first switch until 127 read slots
after the last. For example, moves of 100 words each at block starts 36 words
apart keep ``fec_valid`` low for 36 + 127 = 163 slots.

The block recovers by itself once the locked lanes lie within 125 words of each
other again, for example when a far lane is lost, disabled through LANE_ENABLE
or relocks within the window. A lane that relocks with blocks arriving up to
125 words before the reference's joins its group with its skew at once, and
the order at the next frame start with a known order. A lane that relocks with
blocks arriving after the reference's, and has at least the reference's count,
becomes the reference through a switch, which refuses the lanes of the group
whose blocks arrive more than 125 words before the new reference's. ``fec_aligned`` rises at the first frame start with all eight
lanes aligned and a known order that is decided at or after the last switch.
Software sees a refused lane in STATUS as locked and, once its entry is gone,
not aligned, and in LANE_INFO by its bit 7.

Release 1.0 took the latest locked lane as the reference in every case, so a
single lane locked more than 125 words later than the other seven refused all
seven until it was lost or disabled, and LANE_INFO had no refused bit. The
other behaviours of refused lanes are the same in both releases: a refused
lane keeps its order entry until the next frame start with a known order and
is read at delay 2 meanwhile, and three changes of the reference in quick
succession can bring a refused lane back into a frame-start decision.

Statistics and configuration
----------------------------

The configuration registers are in the hclk domain. A transfer copies them, as
one set, into shadows in the clk_qtr domain. The shadows feed the tracker, the
advance control (lane enable) and the partitions' ``cfg_*`` inputs as
quasi-static synchronous signals. Status and statistics are read through a
snapshot, which copies the status and the counters into snapshot registers and
clears the counters in one clk_qtr edge. Transfer and snapshot each use a
four-phase request and acknowledge handshake through ``fau_sync``. The hclk side
raises a request only while its synchronized acknowledge is low. During a
transfer the clk_qtr side reads the hclk side's transfer register directly,
which only a transfer start loads, and outside a snapshot the hclk side reads
the snapshot registers in the same way.

Counter events are captured in the clk_core and clk_half domains and held
there until clk_qtr has taken them. Whether the core domain is in reset reaches
the hclk side as a level from the clk_qtr domain through ``fau_sync``.

Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 44 12 32

   * - Clock
     - Source
     - Period
     - Registers
   * - clk_core
     - port (south), test mux, always-enabled root clock gate
     - 1.0 ns
     - data path, SRAMs, crossbar, outputs
   * - clk_half
     - root clock gate on clk_core, enabled every second core cycle
     - 2.0 ns
     - tracker, each partition's descriptor check
   * - clk_qtr
     - root clock gate on clk_core, enabled every fourth core cycle
     - 4.0 ns
     - statistics, shadows, snapshot
   * - hclk
     - port (north), test mux
     - 2.5 ns
     - AHB-Lite slave, configuration registers
   * - scan_clk
     - port (north)
     - 10 ns
     - every register in shift mode

The divided clocks are gated from clk_core, so their rising edges are core
edges, and clk_core passes through an always-enabled gate of the same cell so
that the three clocks share one root. hclk is asynchronous to them. The
constraints create clk_half and clk_qtr on the gates' outputs, found by query,
with ``-edges {1 2 5}`` and ``{1 2 9}`` and the clock at the gate input as
master. Paths among clk_core, clk_half and clk_qtr are all timed as single-cycle
paths of the faster clock. A multicycle path among them needs a written reason
and a proof or assertion. hclk meets clk_qtr only through the handshakes and the
reset level.

The divider is a 2-bit counter on the muxed clk_core, reset synchronously by
the core reset. While that reset is asserted both divided gates are enabled on
every core edge, so that the divided domains see their synchronous reset. After
release clk_half rises on every second core edge and clk_qtr on every fourth,
and every clk_qtr edge is also a clk_half edge.

Resets
------

``rst_n`` resets clk_core, clk_half and clk_qtr, and ``hresetn`` resets hclk.
Both assert asynchronously and are released through a synchronizer at the top.
Every other register has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset. In scan mode the synchronized resets are held
released.

.. list-table:: Reset tree
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Made from
     - Released
   * - rst_core_n
     - ``rst_n`` through ``fau_reset_sync`` on clk_core
     - 2 core edges after ``rst_n`` rises
   * - partition ``rst_n``
     - rst_core_n through one clk_core register per partition
     - 1 core edge after rst_core_n
   * - rst_half_n
     - rst_core_n through a clk_core shift register and one clk_half register
     - 4 core cycles after rst_core_n
   * - rst_qtr_n
     - the same shift register and one clk_qtr register
     - 8 core cycles after rst_core_n
   * - rst_hclk_n
     - ``hresetn`` through ``fau_reset_sync`` on hclk
     - 2 hclk edges after ``hresetn`` rises

The shift register is cleared by rst_core_n. The partitions' clk_half registers
use the partition's ``rst_n``. The divided resets are released after the divider
has started, so that every divided register leaves reset on a full period of its
clock. The clk_qtr domain, and with it the core-in-reset level, leaves reset 10
core cycles after ``rst_n`` rises. The hclk side sees this within 3 hclk cycles
and then starts one transfer by itself. This release sequence adds nothing to
the minimum reset length, because the shift register is cleared at the first
edge of the reset rather than emptied through its stages.

The minimum length of each reset covers every clock, pipeline and handshake that
it clears. A two-flop synchronizer passes a level within 3 periods of its
clock. While ``rst_n`` is low the divided gates pass every core edge, so the
clk_qtr synchronizers then run at the core rate.

.. list-table:: Minimum rst_n length
   :header-rows: 1
   :widths: 70 30

   * - Step, from ``rst_n`` falling
     - Time
   * - first core edge (rst_core_n is asserted at once): divider, divided
       gates, shift register and partition reset registers
     - 1 ns
   * - second core edge: divided reset registers and partition registers
     - 1 ns
   * - third core edge: divided-domain registers and the core-in-reset level
     - 1 ns
   * - level passes ``fau_sync`` into hclk (3 hclk cycles)
     - 7.5 ns
   * - hclk side drops any open request and clears its busy flags
     - 2.5 ns
   * - clk_qtr side's request synchronizer sees the drop (3 core cycles)
     - 3 ns
   * - total
     - 16 ns, 16 clk_core cycles

.. list-table:: Minimum hresetn length
   :header-rows: 1
   :widths: 70 30

   * - Step, from ``hresetn`` falling
     - Time
   * - first hclk edge drops the requests
     - 2.5 ns
   * - clk_qtr side's request synchronizers see the drop (3 clk_qtr cycles)
     - 12 ns
   * - clk_qtr side drops its acknowledge at its next edge
     - 4 ns
   * - total, against 8 hclk cycles (20 ns)
     - 18.5 ns

The acknowledge's return through the hclk synchronizer needs no reset time,
because a new request waits until the synchronized acknowledge is low.

A reset of the core domain alone returns every clk_core, clk_half and clk_qtr
register to reset, except the snapshot registers, which are cleared at the
clk_qtr edge that ends it (interface specification, Register map). The lanes
are absent and unlocked, the FIFOs flushed, the statistics zero and the shadows
at their reset values. The hclk registers keep their values, and the transfer
that the hclk side starts after the core leaves reset gives the shadows the
hclk configuration again. While the core domain is in reset, AHB accesses that
need it end with an ERROR response.

A reset of the hclk domain alone returns the configuration registers and the
AHB-Lite slave to their reset values, and the clk_qtr side of both handshakes
returns to idle. The core keeps running on its shadows, and no transfer is made
until software requests one. When both resets are asserted together, the
transfer after the core leaves reset gives the shadows the configuration
registers' reset values.

Modes
-----

The modes are ``func`` and ``shift``. With ``scan_mode`` high, the test muxes
for clk_core and hclk select scan_clk, and ``scan_en`` drives every clock gate's
test enable, so every register takes scan_clk. Scan uses the kit's mux-D flops,
whose only output is QN, so the chains invert. Each partition has two chains
and the top four, each on its own pins. Lockup latches are added in the flow
where a chain changes clock tree. The partition's shift constraints create
scan_clk on both of its clock ports.

Floorplan
=========

The figures below are estimates derived from the cell estimates. The first
synthesis gives the real ones.

.. list-table:: Floorplan estimates
   :header-rows: 1
   :widths: 34 24 42

   * - Item
     - Estimate
     - Derivation
   * - partition cell area
     - 2,900 um2
     - 19,000 cells at about 0.15 um2
   * - partition outline
     - 28 um by 185 um
     - 2,900 / 0.58 = 5,000 um2 at 58% utilization
   * - lane pitch
     - 36 um
     - 28 um partition and 8 um channel (12 um at most)
   * - partition stack
     - 280 um
     - 8 x 28 + 7 x 8
   * - SRAM pair
     - 16.7 um by 33.6 um
     - two macros of 8.36 um by 33.6 um, which fits the 36 um pitch
   * - top cell area
     - 3,200 um2
     - 21,300 cells, including the hold buffers
   * - die
     - 250 um by 312 um
     - 5:4, taller than wide, 78,000 um2
   * - north and south bands
     - 16 um each
     - 312 - 280
   * - east region
     - about 42 um wide
     - 250 - 4 - 185 - 2 - 16.7

The eight partitions are stacked along the west edge, lane 0 at the north. Each
partition's 130 lane pins sit on the die's west edge at its own row, and its
west side lies about 4 um from the edge, which leaves a strip for the top's
input buffers. East of each partition, at the same row, stands its SRAM pair
with the pins facing the logic. A strip of about 2 um between the partition and
its SRAMs holds the hold buffers for the SRAM inputs, whose model asks for 50 ps
of hold. Taking the write clock from the partition's channel tap, so that launch
and capture share most of the tree, is the alternative to these buffers.
Signals may cross the SRAMs on M5 and above.

The crossbar and its read-data registers form a band east of the SRAMs at
mid-height, between lanes 3 and 4, so that no crossbar path is longer than half
the die's height. The east output registers form a column along the east edge,
each lane at its own row beside its pins. The tracker and the advance control
sit near mid-height. The AHB-Lite slave, configuration, statistics and the scan
pins are in the north band, and the clock pin, root gates and divider in the
south band.

Clock distribution
==================

The clock root sits by the ``clk_core`` pin in the south band. A trunk built by
script runs north at the partitions' mid-length on M7 over the partitions, with
a tap for each partition's ``clk_core`` and ``clk_half`` pins in the channel
beside it, and a branch serves the east region. Each partition's two trees are
built to one insertion delay, and its timing views carry that delay, which the
top's tree allows for. Flat timing across the hierarchy is the measure.

Power
=====

Partitions keep M7 free for the clock trunk and the top's wires, and M8 and M9
carry power only. Every level
has M1 and M2 rails and M5 and M6 straps, and the partitions' supply pins are
on M6. At the top an M8 and M9 mesh covers the die, reaches the partitions
through via stacks and the SRAMs' M4 rails through M5 straps over them. The
block's M9 straps are its supply pins. The static drop limit of 2.5% per rail is
shared as 1.5% at the top and 1.0% in each partition, because the drops add,
with 2 mW for each SRAM (32 mW for the sixteen).

Levels and targets
==================

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 26 26 14 20

   * - Level
     - Instances
     - Cells (estimate)
     - Routing
     - Sign-off configuration
   * - fau_lane
     - u_lane0 to u_lane7
     - 19,000 each
     - M1 to M6
     - signoff/fau_lane.toml
   * - fau_top
     - one, with 16 SRAMs
     - 19,000 and about 2,300 hold buffers
     - M1 to M7
     - signoff/fau_top.toml

``fau_lane`` takes the parameter ``EF_DEPTH``, and the top instantiates the
eight partitions one by one without overriding it. The partition is signed off
with the top's testbench at ``dut.u_lane0``.

.. list-table:: Timing and cell targets
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Value
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
   * - hold
     - SS and FF, 5% OCV, 8 ps uncertainty
   * - insertion delay
     - 600 ps for clk_core, 700 ps for clk_half and clk_qtr
   * - skew
     - 100 ps per domain
   * - divided clocks
     - edges within 100 ps of clk_core at every crossing register pair, both
       corners
   * - threshold voltage
     - LVT first, SLVT at most 35% of each level's cells

1.2 GHz grade
=============

Release 2.0 is a faster grade of the block for the same chip. It has the
function of release 1.1 at both levels, with the corrections that this
specification and the interface specification state for the marker search,
the tracker's frame-start decision and the register crossings, and runs
clk_core at 1.2 GHz. It is a
drop-in for release 1.1: the top's ports, pin shapes, pin order and outline
and the partition's outline are unchanged. Every target of Levels and targets
holds as it stands, and so do the chip's port budgets (450 ps at the lane
inputs, 500 ps at the FEC outputs, 1.0 ns and 1.25 ns at the AHB-Lite ports),
because the neighbours' delays do not shrink with this block's clock. The
latency limit stays at 11 core cycles in every lock state, so no stage may be
added to the data path. Release 2.1 is release 2.0 with a functional ECO on
its routed top, which corrects the refused lanes that an armed switch takes
(Lanes beyond the window).

The budgets below are derived from the layouts of release 1.1 (run
signoff_3). Run grade_paths_1 timed each path class of them with clk_core at
0.833 ns, as built and with the data cells replaced in the timer by their
LVT or SLVT twins of the same size, on the same placement and wires. The
budgets bind the grade's first synthesis and layout.

Clocks
------

.. list-table:: Clocks of the grade
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Setup lost against 1.0 GHz
     - Paths
   * - clk_core
     - 0.833 ns
     - 167 ps
     - clk_core paths, and crossings between clk_core and clk_half or
       clk_qtr
   * - clk_half
     - 1.666 ns
     - 334 ps
     - clk_half paths, and crossings between clk_half and clk_qtr
   * - clk_qtr
     - 3.332 ns
     - 668 ps
     - statistics, shadows, snapshot
   * - hclk
     - 2.5 ns
     - none
     - AHB-Lite slave, configuration registers
   * - scan_clk
     - 10 ns
     - none
     - every register in shift mode

The divided clocks keep their edges (``-edges {1 2 5}`` and ``{1 2 9}`` of
clk_core), and every crossing among clk_core, clk_half and clk_qtr is still
timed as a single cycle of the faster clock. A crossing between clk_half and
clk_qtr therefore has one clk_half cycle and loses 334 ps. The partition's
constraints create clk_half with ``-period 1666 -waveform {0 416.5}``.

Resets
------

The minimum rst_n length is derived as for release 1.0 (Clocks, resets and
modes), with the
core steps at 0.833 ns. Eighteen core cycles give 14.994 ns, just short of
the sum, so the grade needs 19 clk_core cycles (15.83 ns).

.. list-table:: Minimum rst_n length at 0.833 ns
   :header-rows: 1
   :widths: 70 30

   * - Step, from ``rst_n`` falling
     - Time
   * - first core edge (rst_core_n is asserted at once): divider, divided
       gates, shift register and partition reset registers
     - 0.833 ns
   * - second core edge: divided reset registers and partition registers
     - 0.833 ns
   * - third core edge: divided-domain registers and the core-in-reset level
     - 0.833 ns
   * - level passes ``fau_sync`` into hclk (3 hclk cycles)
     - 7.5 ns
   * - hclk side drops any open request and clears its busy flags
     - 2.5 ns
   * - clk_qtr side's request synchronizer sees the drop (3 core cycles)
     - 2.499 ns
   * - total
     - 14.998 ns, 19 clk_core cycles

The hresetn minimum of 8 hclk cycles still covers the handshake with
clk_qtr at 3.332 ns.

.. list-table:: Minimum hresetn length at 3.332 ns clk_qtr
   :header-rows: 1
   :widths: 70 30

   * - Step, from ``hresetn`` falling
     - Time
   * - first hclk edge drops the requests
     - 2.5 ns
   * - clk_qtr side's request synchronizers see the drop (3 clk_qtr cycles)
     - 9.996 ns
   * - clk_qtr side drops its acknowledge at its next edge
     - 3.332 ns
   * - total, against 8 hclk cycles (20 ns)
     - 15.828 ns

Path budgets
------------

Each class is listed with the slack of its worst path in release 1.1 and that
path's data delay, from the launching clock pin (or from the port after its
external delay) to the endpoint, in ps at SS. The limit is the longest data
path that meets the grade with the clock tree of release 1.1, that is the 1.1
path plus its slack less the setup lost. The last column is the slack at 0.833
ns with the data cells in LVT, measured on the 1.1 layout, and in parentheses
where the class also needs SLVT on its worst paths. Rows marked partition are
timed against the partition's own constraints, the others across the hierarchy
with the partitions read as netlists.

.. list-table:: Path budgets at 0.833 ns (grade_paths_1)
   :header-rows: 1
   :widths: 34 15 14 13 24

   * - Class
     - 1.1 slack, path
     - At 0.833 ns as built
     - Path limit
     - With LVT base (and SLVT)
   * - partition, clk_core internal
     - +44.5, 845
     - -122.5
     - 722
     - +52.3
   * - partition, clk_half internal
     - +1,722.1, 208
     - +1,388.1
     - 1,596
     - +1,454.8
   * - partition, clk_core to clk_half
     - +174.6, 737
     - +7.6
     - 745
     - +201.9
   * - partition, lane inputs to the first register
     - +240.7, 142
     - +73.7
     - 215
     - +120.9
   * - lane pins to the partition's input registers
     - +121.8, 302
     - -45.2
     - 257
     - +34.8, strip within 50 ps
   * - ``desc_*`` to the tracker's order logic
     - +320.4, 1,583
     - -13.6
     - 1,570
     - +336.0
   * - tracker, clk_half internal (choice of reference)
     - +38.4, 1,865
     - -295.6
     - 1,569
     - +36.4
   * - read-data registers to the east output registers
     - +179.3, 706
     - +12.3
     - 718
     - +210.7
   * - crossbar selects to the east output registers
     - +112.5, 776
     - -54.5
     - 721
     - +93.3
   * - top, clk_core internal (window read address)
     - +83.1, 820
     - -83.9
     - 736
     - (+18.2)
   * - SRAM inputs
     - +271.6, 513
     - +104.6
     - 617
     - +156.6
   * - SRAM read data
     - +727.7, 244
     - +560.7
     - 805
     - +568.9
   * - clk_half to clk_core
     - +52.3, 811
     - -114.7
     - 696
     - (+24.7)
   * - clk_core to clk_half
     - +38.6, 823
     - -128.4
     - 695
     - (-58.3), logic to be changed
   * - clk_qtr to clk_core, clk_core to clk_qtr
     - +191.6, 691; +362.9, 518
     - +24.6; +195.9
     - 715; 713
     - +138.2; +279.9
   * - clk_qtr to clk_half, clk_half to clk_qtr
     - +1,149.9, 748; +1,159.5, 700
     - +815.9; +825.5
     - 1,564; 1,525
     - +991.2; +1,021.1
   * - clk_qtr statistics
     - +2,462.6, 1,456
     - +1,794.6
     - 3,250
     - +2,121.5
   * - partition outputs to the top (``ef_push`` to the pop)
     - +88.9, 800
     - -78.1
     - 722
     - (+15.6)
   * - top registers to partition registers
     - +157.0, 724
     - -10.0
     - 714
     - +117.5
   * - ``fec_*`` outputs
     - +175.9, 249
     - +8.9
     - 258
     - +74.1
   * - AHB-Lite inputs
     - +45.4, 1,302
     - +45.4
     - 1,347
     - +357.9
   * - AHB-Lite outputs, hclk internal
     - +910.5, 293; +926.1, 1,508
     - unchanged
     - 1,204; 2,434
     - +988.1; +1,297.5

On release 1.1's netlist one class fails even in SLVT. The crossing from
``u_advance.pop`` into the tracker's refusal logic
(``u_tracker.switch_refused``) misses by 58.3 ps with all 19 cells of the path
in SLVT. Two more classes meet only with SLVT: the window's read address
(``u_window.switch_hit`` to ``u_window.ram_read_address``) and the path from
the partitions' ``ef_push`` through the majority to the pop register (edge 2),
which cannot take a stage. These figures keep 1.1's logic structure, mapped
for 1.0 ns. Synthesized again at 0.833 ns, the grade's own netlist meets every
class with the logic structure of release 1.1, so no path of the grade needs
a change of its RTL. The three classes read +146.9, +25.8 and +25.9 ps at SS
in the grade's first layout (grade_layout_1).

The crossbar band stays where it is. Its read data reach the east output
registers with 210.7 ps to spare once in LVT, although its wires cause 68% of
that path. The tracker and the advance control stay near mid-height.

Partition port budgets
----------------------

The partition's external delays count from the mean arrival of its clock,
as in release 1.1, and every minimum delay is 0. The share is what each
budget leaves the partition in a cycle less the 30 ps setup uncertainty
(0.803 ns of clk_core, 1.636 ns of clk_half). The needs are those of the 1.1
layout with its data cells in LVT (grade_paths_1). The partition's needs
come from its own constraints, and the top's from the path across the
hierarchy less the partition's part.

.. list-table:: Partition port budgets of the grade, ns
   :header-rows: 1
   :widths: 44 12 10 10 24

   * - Ports
     - Clock
     - 1.1
     - Grade
     - Partition's share
   * - ``lane_data``, ``lane_valid``, ``lane_fault``, input
     - clk_core
     - 0.500
     - 0.500
     - 0.303
   * - ``rst_n``, ``ef_pop``, ``ef_flush``, ``offset_value``,
       ``cfg_pilot_symbol``, ``cfg_pilot_threshold``, ``scan_en``,
       ``scan_in``, input
     - clk_core
     - 0.500
     - 0.417
     - 0.386
   * - ``ef_push``, ``ef_fault``, ``ef_overflow``, ``ef_underrun``,
       ``sym_data``, ``pilot_phase``, ``pilot_lock``, ``pilot_error``,
       output
     - clk_core
     - 0.500
     - 0.417
     - 0.386
   * - ``scan_out``, output
     - clk_core
     - 0.500
     - 0.620
     - 0.183
   * - ``desc_*``, output
     - clk_half
     - 1.500
     - 1.486
     - 0.150
   * - every port, shift mode
     - scan_clk
     - 3.500
     - 3.500
     -

The ports to and from the top's registers keep half the core cycle outside,
as in release 1.1, for the top's register, the logic beside it and the wire
across up to half the die. In release 1.1 the partition needed 0.380 ns of its
share for these inputs and 0.202 ns for these outputs with its cells in LVT,
and the top 0.317 ns. ``ef_push`` is the exception that binds: it leaves the
partition at edge 1 and the top registers it as the pop at edge 2, through the
majority of the eight lanes. The grade's partition delivers it about 150 ps
after its mean clock arrival, and the top's side meets with +25.9 ps
(grade_layout_1).

The lane inputs carry a fixed external delay of 450 ps at the chip's pins
and 50 ps for the top's input strip. At 0.833 ns the 500 ps still leave the
partition 0.303 ns, of which it needs 0.229 ns in RVT and 0.182 ns in LVT.
The strip in release 1.1 takes 135.8 ps at SS, an input buffer and a hold
buffer (``HB4xp67``, 106.6 ps) on each of its 1,039 bits, and across the
hierarchy the lane inputs would miss by 45.2 ps with those cells. The hold
buffers serve hold in shift mode at FF, where the scan flops behind the
pins take their scan inputs. The grade keeps that hold in its constraints,
and its own layout meets both sides: the worst setup path of the grade's top
at SS is a lane input into ``u_lane0`` that carries a hold cell of 75.6 ps,
at +4.9 ps (grade_layout_1). Taking shift-mode hold on these pins as a false
path would need a proof that no register captures them in shift mode, and is
not done.

In functional mode the partitions' chain ends still drive the top's
``scan_out`` pins, which the top holds to the FEC outputs' 500 ps. That
leaves 303 ps after the top's mean clock arrival for the partition's chain
end and the wire across the die, of which the wire takes up to 120 ps. The
partition's share is therefore 183 ps, an output delay of 0.620 ns. With the
0.417 ns of the other outputs the grade's first layout missed by 49.9 ps at
the top (grade_layout_1).

``desc_*`` reach the tracker within one clk_half cycle on the path of the
crossbar selects, where no stage can be added, so 1.636 ns are split again.
The partition's side is a register and its output wire, which take 0.204 ns
in the 1.1 layout, 0.161 ns in LVT and 0.131 ns in SLVT. The tracker's order
logic in release 1.1 is 1,377 ps from the partition's pin to
``u_tracker.event_select`` through 32 cells (25 RVT, 2 LVT, 5 SLVT), and
takes 1.447 ns of the cycle with its setup and clock. With its cells in LVT
it takes 1.151 ns, and in SLVT 0.989 ns. The top's share is set to
1.486 ns, which leaves the order logic 335 ps in LVT, and the partition
0.150 ns, which its output registers need faster cells than LVT to meet
(0.131 ns in SLVT). In the grade's first layout the partition met it and the
order logic had +522.3 ps (grade_layout_1).

Cell flavours
-------------

LVT is the base flavour of the grade's synthesis, with SLVT on the worst
paths, within 35% of each level's cells: the partition is synthesized to
LVT and SLVT alone. The top's RTL instantiates RVT cells in its clock gates
and muxes, so its synthesis reads all three flavours. The layout's repair
then swaps cells between flavours by slack and returns cells that have
slack to RVT for their leakage. The grade's first layout holds 1,421 LVT,
7,438 RVT and 267 SLVT cells in a partition (2.9% SLVT) and 7,147 LVT,
27,263 RVT and 3,491 SLVT cells at the top (9.2%), against 542, 8,753 and 2,
and 2,245, 35,218 and 1,179 in release 1.1 (grade_layout_1). The table gives
the kit's speed and leakage ratios, taken from its NLDM tables as the
geometric mean of eight common cells at 30 ps input slew and 2 fF load.

.. list-table:: Flavours against RVT (grade_paths_1)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - LVT delay
     - SLVT delay
     - Leakage, LVT and SLVT
   * - SS, 0.63 V, 100 C
     - 0.768
     - 0.631
     - 6.8 and 43.5 times
   * - TT, 0.70 V, 25 C
     - 0.790
     - 0.665
     - 9.6 and 97.3 times
   * - FF, 0.77 V, 0 C
     - 0.814
     - 0.712
     - 7.8 and 93.3 times

An RVT inverter (INVx1) takes 27.2 ps at SS, 21.8 ps in LVT and 18.2 ps in
SLVT, and the flop's clock to output 91.2, 67.7 and 54.5 ps. In release 1.1 a
partition has about 8,750 RVT, 540 LVT and 2 SLVT cells. With the LVT base
and SLVT on every path left below +20 ps, the 1.1 layout needs 1,307 SLVT
cells at the top (3.4%) and about 5 in each partition.

Hold
----

Faster cells shorten the short paths as well. With the RVT data cells in
LVT at FF, hold buffers included, the worst class of release 1.1's layout
falls from +19.9 ps to +5.3 ps across the hierarchy (clk_half to clk_core)
and from +15.7 ps to +8.2 ps in the partition (``offset_value``). In SLVT
the crossings between clk_core and clk_half fail (-4.3 ps). With the LVT
base and the SLVT cells of Cell flavours, the worst class keeps +5.4 ps in
func mode, and shift mode falls from +13.4 ps to +4.4 ps, on data inputs
that shift mode does not capture. Hold is therefore repaired after the
flavours are chosen, in both modes at FF, and the top's scripted repair on
the routed database runs twice, because its first round stops with a few
misses once its cell moves have used up the setup margin (grade_layout_1).

A port budget counts from the mean clock arrival, which the constraints
resolve to one register. The hand-off's timing reports read the hand-off's
own constraints, in which that register is resolved once at SS, and not the
constraints of the build. Resolved again at FF, as the reports of release
1.1 did, the reference of the shift-mode outputs moved to a register on
another clock tree, and the credit for the clock path that launch and
reference share fell by 19.8 ps at FF in those reports. With the hand-off's
own constraints the outputs keep their slack (interface_trace_1).

Power and IR drop
-----------------

Power at the workload scales with the clock, since every unit handles the
same words per cycle. The figures below are the sign-off's power analysis of
release 1.1 with every toggle rate of the workload raised by 1.2 and the
data cells in LVT. Each memory counts with 2.4 mW beside its Liberty view,
whose dynamic part scales as well. LVT adds 4% to the logic's power beyond
the clock's 20%, most of it internal power of the faster cells, and its
leakage stays below 0.1 mW.

.. list-table:: Power at the workload at 1.2 GHz, TT, func mode (grade_paths_1)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - 1.1, mW
     - Grade, mW
   * - the top's own cells
     - 19.46
     - 24.18
   * - sixteen memories, from their Liberty view
     - 88.56
     - 105.86
   * - sixteen memories, beside it
     - 32.00
     - 38.40
   * - eight partitions, at 4.908 and 6.121 mW each
     - 39.27
     - 48.97
   * - block
     - 179.28
     - 217.41

With these powers on the grids of release 1.1 the static drop rises to the
figures below. The top's worst points stay where they were, at a clock buffer
beside the memory column on VDD and near the east edge on VSS, and the top
keeps 0.08% of its share on VDD. The grade's first layout therefore measures
the drop before its routing is frozen, and the M5 straps over the memory
column are the lever.

.. list-table:: Static IR drop at 1.2 GHz (grade_paths_1)
   :header-rows: 1
   :widths: 16 10 18 18 14 24

   * - Level
     - Rail
     - 1.1
     - Grade
     - Limit
     - Worst place in um
   * - fau_top
     - VDD
     - 1.14%, 7.98 mV
     - 1.42%, 9.92 mV
     - 1.5%
     - (127.764, 148.23)
   * - fau_top
     - VSS
     - 1.10%, 7.68 mV
     - 1.36%, 9.54 mV
     - 1.5%
     - (230.742, 170.1)
   * - fau_lane
     - VDD
     - 0.28%, 1.99 mV
     - 0.36%, 2.49 mV
     - 1.0%
     - as in 1.1
   * - fau_lane
     - VSS
     - 0.28%, 1.95 mV
     - 0.35%, 2.43 mV
     - 1.0%
     - as in 1.1

The block then uses 1.78% of the 2.5% on VDD and 1.71% on VSS.

The grade's own layout gave 212.3 mW at the workload and a static drop of
1.26% on VDD and 1.40% on VSS at the top, below these estimates, and 0.44% in
the partition, above its estimate and within its 1.0% (grade_signoff_2).
