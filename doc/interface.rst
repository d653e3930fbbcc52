=========================
Trailhead-FAU interface
=========================

The block's ports are those of ``fau_top``. The eight lane partitions
(``fau_lane``) are hardened separately, so their ports are specified as well.
Functions, formats and the pipeline are in the specification. Edge numbers
refer to its data path table, counted from the clk_core edge that captures a
word at the lane pins.

Top ports
=========

.. list-table:: fau_top ports
   :header-rows: 1
   :widths: 24 6 7 11 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 0.833 ns
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low, asynchronous assert
   * - lane_data
     - in
     - 1024
     - clk_core
     - west
     - lane i in bits 128i+127 to 128i
   * - lane_valid
     - in
     - 8
     - clk_core
     - west
     - bit i qualifies lane i's word
   * - lane_fault
     - in
     - 8
     - clk_core
     - west
     - bit i marks lane i's word unusable
   * - fec_data
     - out
     - 1024
     - clk_core
     - east
     - logical lane k in bits 128k+127 to 128k
   * - fec_valid
     - out
     - 1
     - clk_core
     - east
     - word valid
   * - fec_block_start
     - out
     - 1
     - clk_core
     - east
     - first word of a block
   * - fec_frame_start
     - out
     - 1
     - clk_core
     - east
     - first word of an FEC frame
   * - fec_aligned
     - out
     - 1
     - clk_core
     - east
     - all eight lanes aligned in a known order
   * - hclk
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 2.5 ns, asynchronous to clk_core
   * - hresetn
     - in
     - 1
     - async
     - north
     - AHB-Lite reset, active low, asynchronous assert
   * - ahb_hsel, ahb_hwrite, ahb_hmastlock, ahb_hready
     - in
     - 1 each
     - hclk
     - north
     - AHB-Lite controls
   * - ahb_haddr
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - north
     - transfer type
   * - ahb_hsize, ahb_hburst
     - in
     - 3 each
     - hclk
     - north
     - size, burst
   * - ahb_hprot
     - in
     - 4
     - hclk
     - north
     - protection, ignored
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - north
     - write data
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - north
     - read data
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1 each
     - hclk
     - north
     - transfer done, ERROR response
   * - scan_clk
     - in
     - 1
     -
     - north
     - scan clock, 10 ns, shift mode only
   * - scan_mode
     - in
     - 1
     - static
     - north
     - 1 selects scan_clk for every register
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 20 each
     - scan_clk
     - north
     - bits 2i+1 to 2i are u_lane<i>'s two chains, bits 19 to 16 the top's
       four

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. ``scan_out`` is 0 in the
RTL and is connected when the chains are stitched. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored.

Lane inputs
-----------

The lane inputs must meet these conditions:

* Every lane's ``lane_valid`` carries that lane's copy of one common valid
  pattern at all times outside reset, also while its ``lane_fault`` is
  asserted.
* Each copy lags the earliest copy by 0 or 1 cycle, and the lag is constant
  from reset on.
* The pattern is low on every lane while ``rst_n`` is low and for the first 5
  clk_core cycles after it rises. The partitions first capture their inputs at
  the 4th core edge after ``rst_n`` rises (2 synchronizer edges, the partition
  reset register and the capture), or at the 5th when the synchronizer takes an
  extra cycle, and the lags are learned from the first valid they see.
* ``lane_data`` follows the marker format of the specification, and the skew
  between the same-numbered blocks of two lanes is at most 125 words for both
  to be aligned.

``lane_data`` is ignored while ``lane_valid`` is 0. ``lane_fault`` marks the
lane's data as unusable. A lane with ``lane_fault`` captured at edge n is
flushed at edge n + 2, so no symbol of a faulted word reaches the reorder
window, and it is readmitted as the specification describes once the fault is
clear. A lane whose valid departs from its copy of the pattern (a stall without
``lane_fault``, for example) is made absent at the first differing cycle and
readmitted after 16 cycles of agreement. The other lanes keep their pop and
alignment. A change of a lane's lag breaks the conditions above, and its
outcome is free.

FEC outputs
-----------

The east output register loads ``fec_valid`` as 1 at edge n + 8 when the
latest copy's ``lane_valid`` was captured as 1 at edge n, from the first valid
after reset on. The word then delivered is the shifted word completed by that
valid word, so its first symbol was captured at the valid before. ``fec_valid``
is 0 for words repeated after the reference has moved later, up to 127 of them
(specification, Lock and block tracker). ``fec_data``, ``fec_block_start`` and
``fec_frame_start`` are meaningful only while ``fec_valid`` is 1.

``fec_data`` holds zero for a logical lane that has no entry in the lane order
and for an absent lane. After reset the order is empty, so ``fec_data`` is zero
until the first frame start with a known order. ``fec_block_start`` and
``fec_frame_start`` are 0 while no lane has an entry in the lane order.

``fec_aligned`` rises together with ``fec_frame_start`` on the first word of
the frame from which the configuration is in force, and only on a frame start
sent with ``fec_valid`` 1, not in a repeat slot. It falls at most 8 clk_core
cycles after the event that ends that configuration is captured: a lane's
fault, overflow or underrun, a lane disabled by a transfer, or the miss that
returns a lane to HUNT. It also falls within 9 clk_core cycles after a lane's
departure from the pattern is captured, and stays low while a frame start
leaves the order unknown.

Clocks, resets and test ports
-----------------------------

The resets are asynchronous and reach only the reset synchronizers. Their
minimum lengths are 19 clk_core cycles for ``rst_n`` (specification, 1.2 GHz
grade) and 8 hclk cycles for ``hresetn``, and both clocks must run during a
reset. No port takes a transfer while the logic behind it is in reset. The
outputs hold the values below from the second clk_core edge after ``rst_n``
falls and from the second hclk edge after ``hresetn`` falls.

.. list-table:: Outputs during reset
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value while its domain is in reset
   * - fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned
     - 0
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - 1, OKAY (0), 0
   * - scan_out
     - 0 in the RTL

The AHB-Lite slave leaves reset at the second hclk edge after ``hresetn`` rises
and samples its first address phase at the third. An address phase before that
is ignored and sees an OKAY response.

Registers
=========

Access rules
------------

A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are 1 and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY get an OKAY response with no
action, and bursts are taken as single transfers. Every response is OKAY with
no wait state unless the table below says otherwise, except that every CTRL
write takes one wait state first (see below).

.. list-table:: Responses
   :header-rows: 1
   :widths: 56 44

   * - Access
     - Response
   * - ``ahb_hsize`` other than word (3'b010), or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - unmapped address
     - ERROR
   * - write to a read-only register
     - ERROR
   * - access that needs the core domain while CTRL bit 8 is 1
     - ERROR
   * - write to LOCK_CFG, PILOT_CFG or LANE_ENABLE while a transfer is busy
     - wait states until the transfer ends, then OKAY
   * - CTRL write with TRANSFER or SNAPSHOT set while that handshake is busy
     - wait states until it is idle, then OKAY
   * - read of a snapshot register while a snapshot is busy
     - wait states until the snapshot ends, then OKAY with the new values

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, the second with both 1, and changes no register. Wait states
hold ``ahb_hreadyout`` at 0 in the data phase. The accesses that need the core
domain are CTRL writes with TRANSFER or SNAPSHOT set and reads of STATUS,
PILOT_STATUS, LANE_INFO and the counters. Unused bits read as 0, and writes to
them are ignored.

The response to a CTRL write depends on its write data. Its data phase
therefore starts with one wait state, at whose end the slave takes
``ahb_hwdata[1:0]``; from the next cycle on the response is OKAY, ERROR or
further wait states by the rows above. ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` all come straight from registers, so no path runs from an
input port to an output port. A combinational response to ``ahb_hwdata``
would have to fit between the input and output budgets below, 250 ps, less
the clock derates of the reference register, and no delay met setup at SS
and hold at FF together.

Register map
------------

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4641_5501
     - [31:0] identification
   * - 0x004
     - LOCK_CFG
     - RW
     - 32'h0000_0042
     - [3:0] lock_count, [7:4] unlock_misses
   * - 0x008
     - PILOT_CFG
     - RW
     - 32'h0060_5A5A
     - [15:0] pilot_symbol, [23:16] pilot_threshold
   * - 0x00C
     - LANE_ENABLE
     - RW
     - 32'h0000_00FF
     - [7:0] enable, bit i for lane i
   * - 0x010
     - CTRL
     - W1 and RO
     - see below
     - write: [0] TRANSFER, [1] SNAPSHOT. Read: [0] transfer busy,
       [1] snapshot busy, [8] core domain in reset
   * - 0x014
     - STATUS
     - RO, snapshot
     - 0
     - [7:0] present, [15:8] locked, [23:16] aligned, [24] fec_aligned,
       [25] order known
   * - 0x018
     - PILOT_STATUS
     - RO, snapshot
     - 0
     - [7:0] pilot_lock
   * - 0x020 + 4i
     - LANE_INFO_i
     - RO, snapshot
     - 0
     - [2:0] offset, [6:4] logical lane, [7] refused, [14:8] read delay,
       [21:16] pilot phase
   * - 0x100 + 16i
     - LOCK_LOSS_i
     - RO, snapshot
     - 0
     - [15:0] returns from LOCKED to HUNT through misses
   * - 0x104 + 16i
     - DESC_DROP_i
     - RO, snapshot
     - 0
     - [15:0] dropped tokens
   * - 0x108 + 16i
     - EF_OVERFLOW_i
     - RO, snapshot
     - 0
     - [15:0] FIFO overflows (underruns are not counted)
   * - 0x10C + 16i
     - PILOT_ERROR_i
     - RO, snapshot
     - 0
     - [15:0] pilot errors

Index i is the physical lane, 0 to 7. Every address not listed is unmapped.
``lock_count`` and ``unlock_misses`` take 1 to 15, and 0 acts as 1. The
configuration registers act on the core only through a transfer.

CTRL reads 0 in bits 0 and 1 when no handshake is busy, and bit 8 is 1 from
the time the hclk side sees the core domain in reset until it sees it leave
reset. STATUS bit 16 + i is 1 while lane i has an entry in the lane order.
LANE_INFO gives the offset applied to the shifter, the logical lane of
the lane's order entry (0 without an entry), the read delay (2 to 127) and the
tracked pilot phase. STATUS bits 23:16 and 25 and the logical lane in
LANE_INFO show a new order from the core edge at which its frame's first word
enters the read-data registers, one core cycle before that word reaches the
outputs. A locked lane that waits to join through a switch, and is not among
the lanes that the switch took when armed, is read, and shown, at delay 2 from
that switch until it joins (specification, Lock and block tracker). Bit 7 of
LANE_INFO is 1 while the lane is locked and refused by the reference in force,
because its skew against that reference lies outside 0 to 125 words, and its
read delay then shows 2. The bit changes on the same core edge as the read
delay field, and up to three clk_half cycles after a change of the lane's lock
state, so one snapshot can show STATUS and bit 7 that far apart
(specification, Lanes beyond the window). Release 1.0 reads 0 in bit 7.

The snapshot registers keep their values through a core reset and are cleared
at the clk_qtr edge that ends it, while the hclk side still sees the core
domain in reset and answers every access that needs it with ERROR. They read 0
after a core reset until the first snapshot.

Transfer and snapshot
---------------------

Writing 1 to TRANSFER starts a transfer. A transfer start copies LOCK_CFG,
PILOT_CFG and LANE_ENABLE into a transfer register on the hclk side, which only
a transfer start loads and ``hresetn`` does not clear. The clk_qtr shadows load
from it as one set within 4 clk_qtr cycles of the hclk edge that raises the
request, before CTRL bit 0 falls, and every consumer sees the new set from the
same clk_qtr edge on. One pilot error more or less per lane can follow a change
of PILOT_CFG, for the word in the correlator at that edge. Writing 1 to
SNAPSHOT copies the status and all counters into the snapshot registers and
clears the counters, in one clk_qtr edge. Both bits may be written together,
and each is busy in CTRL from the write until its handshake has returned to
idle. After the core domain leaves reset the hclk side starts one transfer by
itself, which CTRL shows as busy.

The counters are 16 bits and stop at 0xFFFF. An event in the clk_qtr cycle of
a snapshot is counted after the clear, so it appears in the next snapshot.
Events of one source closer than 4 clk_core cycles may be counted once.

Partition ports
===============

Every output of ``fau_lane`` comes straight from a register, and every input
except the lane inputs comes straight from a register of the top. Outputs are 0
while the partition is in reset.

.. list-table:: fau_lane ports
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - clk_half
     - in
     - 1
     -
     - divided clock, on the pin beside clk_core
   * - rst_n
     - in
     - 1
     - clk_core
     - synchronous reset, active low, registered at the top
   * - lane_data
     - in
     - 128
     - clk_core
     - lane word, captured every cycle (edge 1)
   * - lane_valid
     - in
     - 1
     - clk_core
     - word valid
   * - lane_fault
     - in
     - 1
     - clk_core
     - word unusable
   * - ef_push
     - out
     - 1
     - clk_core
     - input register's valid, also while faulted or flushed
   * - ef_fault
     - out
     - 1
     - clk_core
     - input register's fault flag
   * - ef_pop
     - in
     - 1
     - clk_core
     - common pop, taken at the next edge
   * - ef_flush
     - in
     - 1
     - clk_core
     - lane absent, empties the FIFO, held word, shifter and push counter and
       clears the pilot scores, phase, lock and error at the next edge, and
       stops pushes and pops
   * - ef_overflow
     - out
     - 1
     - clk_core
     - one-cycle pulse after an edge at which a push found the FIFO full
   * - ef_underrun
     - out
     - 1
     - clk_core
     - one-cycle pulse after an edge at which a pop found the FIFO empty
   * - sym_data
     - out
     - 128
     - clk_core
     - shifter output register (edge 4), zero while flushed, free for the
       first pop after a flush and from a pop that found the FIFO empty until
       the next flush
   * - offset_value
     - in
     - 3
     - clk_core
     - shifter offset, applied at the pop
   * - desc_valid
     - out
     - 1
     - clk_half
     - one clk_half cycle for a good token
   * - desc_frame
     - out
     - 1
     - clk_half
     - token type is TYPE_FRAME
   * - desc_seq
     - out
     - 8
     - clk_half
     - block sequence number
   * - desc_lane
     - out
     - 3
     - clk_half
     - logical lane
   * - desc_offset
     - out
     - 3
     - clk_half
     - symbol offset of the marker in its word
   * - desc_count
     - out
     - 14
     - clk_half
     - push index of the word that holds marker symbol 0
   * - desc_drop
     - out
     - 1
     - clk_half
     - one clk_half cycle for a token that failed its check
   * - pilot_phase
     - out
     - 6
     - clk_core
     - tracked pilot phase
   * - pilot_lock
     - out
     - 1
     - clk_core
     - tracked score at or above the threshold
   * - pilot_error
     - out
     - 1
     - clk_core
     - one-cycle pulse per pilot error
   * - cfg_pilot_symbol
     - in
     - 16
     - clk_qtr
     - pilot symbol from the shadow, quasi-static
   * - cfg_pilot_threshold
     - in
     - 8
     - clk_qtr
     - lock threshold from the shadow, quasi-static
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 2 each
     - scan_clk
     - the partition's two chains (scan_out is 0 in the RTL)

The 130 lane pins are on the partition's west side, and ``clk_core`` and
``clk_half`` are on adjacent pins. ``desc_*`` fields are valid while
``desc_valid`` is 1 and free while it is 0. ``cfg_*`` change only at a clk_qtr
edge, which is also a clk_core edge.

Requests that meet
==================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB write to LOCK_CFG, PILOT_CFG or LANE_ENABLE while a transfer runs
     - wait states until the transfer ends, and the transfer carries the
       values from before the write
   * - TRANSFER written while a transfer runs, including the one after a core
       reset
     - wait states until it ends, then a new transfer
   * - SNAPSHOT written while a transfer runs, or TRANSFER while a snapshot
       runs
     - OKAY after the one wait state of every CTRL write, because the two
       handshakes are independent
   * - read of a snapshot register while a snapshot runs
     - wait states, then the new value
   * - snapshot and a counter event in the same clk_qtr cycle
     - the event is counted after the clear, in the next snapshot
   * - counter event at 0xFFFF
     - the counter stays at 0xFFFF
   * - AHB access that needs the core domain while it is in reset
     - ERROR
   * - read of ID or CTRL, CTRL write without a command bit, or access to a
       configuration register while the core domain is in reset
     - OKAY, and a configuration write reaches the shadows through the
       transfer after the reset
   * - AHB access before the hclk side sees a core reset (up to 3 hclk cycles
       after it starts)
     - completes as if the core were running, and a read of a snapshot
       register returns its whole old value. A transfer or snapshot begun then
       is abandoned and its busy flag cleared.
   * - ``rst_n`` during a transfer
     - the shadows take their reset values and then the hclk configuration by
       the transfer after the reset
   * - ``hresetn`` during a transfer
     - the shadows keep their previous set or take the set being transferred,
       whole. The configuration registers then read their reset values while
       the shadows keep their set, so software writes and transfers its
       configuration again after ``hresetn``.
   * - ``hresetn`` during a snapshot
     - the snapshot is made or not, and the counters are cleared only when it
       is made
   * - AHB address phase in the first two hclk cycles after ``hresetn`` rises
     - ignored with an OKAY response
   * - sync match that loads the token register at the core edge after
       another's, in one lane
     - it replaces that token before it is shown, and the earlier token is
       neither reported nor counted. Matches further apart are each reported,
       and real markers are 64 words apart.
   * - sync matches at several offsets of one word
     - the lowest offset wins
   * - SRAM read of the address being written
     - cannot happen, because the skew is at most 125 words
   * - push and pop at one edge
     - both happen, and a word pushed at an edge can first be popped at the
       next
   * - push into a full FIFO at an edge with a pop
     - the push is dropped and ``ef_overflow`` pulses, because fullness is
       taken before the edge
   * - pop from an empty FIFO
     - nothing is popped and ``ef_underrun`` pulses
   * - pop and flush at one edge
     - the flush wins, nothing is popped and no underrun is reported
   * - push and flush at one edge
     - the word is not stored, no overflow is reported and the push index
       stays at 0
   * - ``lane_fault`` and ``lane_valid`` together
     - the valid counts in the pop schedule. The lane is flushed two edges
       later, and its faulted word never reaches the window.
   * - new ``offset_value`` at a pop
     - the new offset applies to that pop
   * - lane disabled by a transfer while present
     - the lane is flushed and made absent at once
   * - good token from an absent lane
     - ignored by the tracker
   * - ``desc_valid`` and ``desc_drop`` together
     - cannot happen, because one token register feeds both

Port budgets
============

Budgets count from the mean clock arrival at the registers, because the chip
balances this block's clock with its neighbours'. Every minimum delay is 0. The
setup uncertainty of 30 ps is taken from each register-to-register path once,
so a port budget and the time left inside add up to the period less 30 ps.

.. list-table:: fau_top budgets
   :header-rows: 1
   :widths: 44 12 14 30

   * - Ports
     - Mode
     - Clock
     - Budget
   * - lane_data, lane_valid, lane_fault
     - func
     - clk_core
     - input 450 ps
   * - fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned
     - func
     - clk_core
     - output 500 ps
   * - ahb_* inputs
     - func
     - hclk
     - input 1.0 ns
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - func
     - hclk
     - output 1.25 ns
   * - every port
     - shift
     - scan_clk
     - input and output 3.0 ns

``rst_n`` and ``hresetn`` have no budget beyond their synchronizers, and
``scan_mode`` is static.

The partition's budgets come from the top's. A lane input crosses the top's
west strip (an input buffer and a few um of wire) before the partition pin, so
the top's 450 ps grows by 50 ps. Paths between a partition register and a top
register keep half the 0.833 ns core cycle, 417 ps, outside the partition,
because the top's half holds its own register's clock-to-output or setup and
the wire across up to half the die. The partition's ``scan_out`` drives the
top's ``scan_out`` pins, which keep the FEC outputs' 500 ps in func mode, and
leaves the partition 183 ps of the cycle, an output delay of 620 ps
(specification, Partition port budgets).

.. list-table:: fau_lane budgets
   :header-rows: 1
   :widths: 50 16 34

   * - Ports
     - Clock
     - Budget
   * - lane_data, lane_valid, lane_fault
     - clk_core
     - input 500 ps
   * - rst_n, ef_pop, ef_flush, offset_value, cfg_pilot_symbol,
       cfg_pilot_threshold, scan_en, scan_in
     - clk_core
     - input 417 ps
   * - ef_push, ef_fault, ef_overflow, ef_underrun, sym_data, pilot_phase,
       pilot_lock, pilot_error
     - clk_core
     - output 417 ps
   * - scan_out
     - clk_core
     - output 620 ps
   * - desc_*
     - clk_half
     - output 1.486 ns
   * - every port
     - scan_clk
     - input and output 3.5 ns in shift

The descriptor outputs leave clk_half registers, and the top keeps most of the
1.666 ns cycle for the wire to the tracker and the order logic, which takes the
latest lane's claim in the same cycle. The configuration inputs are
quasi-static copies of the clk_qtr shadows and are timed against clk_core,
the faster clock. In shift mode the top's 3.0 ns grows by 0.5 ns for the wire
from the north band to the partition.

The environment is the same at both levels. Every input is driven by
``BUFx2_ASAP7_75t_R``, every clock input (``clk_core``, ``hclk`` and
``scan_clk`` at the top, ``clk_core`` and ``clk_half`` in the partition) by
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.
