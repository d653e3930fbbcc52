=============================
Trailhead-FAU design review
=============================

The plan was reviewed against the requirements before design work began. Each
finding is a fault shown on a concrete case, and the plan was fixed before the
specification was written. Testbench runs are named by their ``+test``
plusarg.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lane order changes at an FEC frame. With the marker search on the
       FIFO output and a read delay of 1, the latest lane's token reaches the
       tracker at edge 7 or 8, but the frame's first word leaves the read-data
       register at edge 7, so the whole first block goes to the old FEC lanes.
       A select held in clk_half can also change only on every second core
       edge.
     - high
     - The marker search reads the input register, and the latest lane's read
       delay is 2. The select is staged in clk_core and loads at the edge at
       which the frame's first word enters the read-data registers.
     - +test=order
   * - R2
     - Lane 2's valid drops for two cycles. The common pop waits for it, and the
       latest lane's latency rises from 8 to 10, then falls back to 8 when lane
       2 faults, so the latency moves with the lock state.
     - high
     - All lanes share one valid pattern with a constant lag of at most one
       cycle. The pop runs on a fixed schedule that no lane's presence or lock
       state moves.
     - +test=latency
   * - R3
     - Lane 5's valid drops for 10 cycles without ``lane_fault``. The common pop
       stops, the seven healthy FIFOs overflow and are flushed, and every lane
       loses alignment.
     - high
     - A lane whose word is missing at its scheduled pop is made absent. The
       other lanes keep their pop and their alignment.
     - +test=stall
   * - R4
     - The shifter passes a word through at offset 0 but waits for the next
       word at offsets 1 to 7, so a relock from offset 0 to offset 5 changes
       the latency by one cycle.
     - medium
     - The shifter always works from the held word and the next one, and
       offset 0 takes the held word whole.
     - +test=offsets
   * - R5
     - A skew of 127 words gives a read delay of 128, so the read hits the
       address being written in the same cycle, for which the macro's model
       gives no result.
     - medium
     - The read delay is 2 to 127 and the skew at most 125 words. A lane with
       more skew is left unaligned.
     - +test=skew
   * - R6
     - A divider counter without reset starts at X in four-state simulation and
       stays X, so every divided-domain register and the control outputs stay
       X after reset.
     - medium
     - The counter is reset from the core reset, both gates pass every core
       edge while it is held, and the divided resets are released after the
       divider starts.
     - +test=resets, and the four-state simulation after reset
   * - R7
     - The plan carried three spare stages. With the FIFO residence and the
       shifter's held word counted, the latest lane's latency is 10, or 11 one
       cycle ahead, with none to spare.
     - high
     - The pipeline was recounted, and no stage may be added to the data path.
     - +test=latency, and the latency figure of every run
   * - R8
     - The partition's output register drives the SRAM inputs from a few um
       away. At FF the arrival of about 37 ps misses the macro's 50 ps hold,
       with uncertainty and derate, by about 39 ps on each of 1,152 pins, which
       takes about 2,300 delay cells.
     - medium
     - A strip of about 2 um between each partition and its SRAMs holds the
       buffers, and the top's estimate counts them. Taking the write clock
       from the partition's channel tap is the alternative.
     - hold at FF and SS on the SRAM pins of the placed and routed top
   * - R9
     - The FEC output budget, counted from the clock pin, gives -255 ps at
       600 ps of insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, because the chip balances the block's clock with its
       neighbours', and sign-off's clock check holds the port registers near
       that mean.
     - sign-off port budgets and clock checks
   * - R10
     - A short ``hresetn`` ends before the hclk to clk_qtr handshake has
       settled, and the first configuration write after it is lost.
     - medium
     - Each reset's minimum length covers every handshake that it clears
       (16 clk_core cycles for ``rst_n``, 8 hclk cycles for ``hresetn``).
     - +test=resets

The revised plan was reviewed once more, and four cases that it left open were
settled in the specification.

.. list-table:: Review of the revised plan
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a frame start one lane's ``TYPE_FRAME`` token is dropped, or two
       lanes claim the same logical lane. Loading the claims as they stand
       sends two lanes to one FEC lane or leaves one FEC lane empty.
     - high
     - The order loads only as a complete permutation. One missing claim among
       eight aligned lanes is found by elimination. Otherwise the previous
       order is kept and ``fec_aligned`` stays low until a frame start gives a
       known order.
     - +test=tokens
   * - S2
     - The block's latest lane is lost, or a later lane returns. Nothing states
       when the other lanes' read delays change or what the outputs show while
       they do.
     - medium
     - All read delays move together at the new latest lane's next block
       start. Words are skipped when it moves earlier and repeated with
       ``fec_valid`` low when it moves later, and ``fec_aligned`` is low until
       a later frame start with a known order.
     - +test=latest
   * - S3
     - A pop schedule taken from the present lanes moves by one cycle when the
       only lagging lane faults or returns, which changes every lane's
       latency.
     - high
     - The schedule comes from all eight ``lane_valid`` inputs with lags fixed
       at reset. Every ``lane_valid`` carries the lane's copy of the pattern
       also under ``lane_fault``, and each lag is constant from reset on.
     - +test=latency
   * - S4
     - A pilot position falls on a marker symbol, and the marker is sent in its
       place. The tracked phase's score falls and ``pilot_error`` pulses in a
       block that has no error.
     - medium
     - The marker replaces the pilot. The four symbols of every sync match are
       left out of the pilot scores and the error count.
     - +test=pilots

Later changes found by the implementation add rows here.

.. list-table:: Changes from implementation
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A CTRL write answered in its data phase makes ``ahb_hreadyout`` and
       ``ahb_hresp`` follow ``ahb_hwdata[1:0]`` through gates. The path has
       250 ps between the bus budgets, less the reference register's clock
       derates, and the routed top missed its hold at SS and FF with no delay
       that kept setup at SS.
     - medium
     - Every CTRL write takes one wait state, at whose end the slave takes the
       command bits. Every bus output comes from a register.
     - +test=registers, sign-off slack
   * - I2
     - A lane more than about 70 words ahead of the latest lane locks on its
       second token before the latest lane's decision for the block of its
       first. When that block starts a frame, the order loads with it and
       ``fec_aligned`` rises over words that were shifted at the old offset.
     - high
     - A lane takes no part in the decision for the block of its first good
       token after HUNT, and joins at the next one.
     - +test=tokens
   * - I3
     - A switch to a new latest lane falls one word after the old
       reference's frame start, and both come due on one clk_half edge. The
       switch takes the edge's decision, and the frame start's word leaves
       in the old order while ``fec_aligned`` is low.
     - medium
     - The tracker takes the frame start's decision beside the switch's,
       from a second claim lookup in each lane, and the crossbar loads that
       order with the word before the switch's block; it never raises
       ``fec_aligned``. The first attempt left the top unroutable because the
       router's repair buffered nets into and over the partitions against
       crosstalk noise (no limit asks for it); with that repair off the top
       routes with no violation.
     - +test=lanes (seed 18); +test=latency and +test=lanes pass at seeds 1
       to 60 outside the bench's own draw

Release 1.1 change
------------------

The change of the tracker's reference to the lane with the most locked lanes
within the window before it was reviewed against the requirements, the
specification and the plan of the change, before its RTL was written. The
review worked ties, groups that lose and regain lanes, lanes that relock
between groups, switches next to frame starts, the wrap of the 14-bit origins
and the select path at both clk_half phases.

.. list-table:: Release 1.1 change review
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Eight lanes lock at one origin, lane 0 at lag 0 and the others at lag
       1. The tie keeps lane 0 as the reference, whose token reaches the
       tracker one core cycle before the others', so at one clk_half phase
       the seven other claims would miss every frame-start decision.
     - high
     - None. The decision edge follows the common write count at the
       reference's block position, timed for the latest copy's token, so a
       reference at lag 0 takes the same edge as one at lag 1.
     - +test=ties (after +test=offsets, seed 5), both clk_half phases and mixed lags
   * - E2
     - LANE_INFO bit 7 taken from the target stage shows lanes as refused up
       to 67 words before the switch that moves their read delays, and
       pulses for two clk_half cycles on a lane that locks within the window,
       because the reference it is compared with was chosen before the lane
       locked.
     - medium
     - Bit 7 follows the reference in force: the reorder window keeps it
       beside the read skews and loads the target's refusals or the armed
       switch's with them. Only lanes locked when the reference was chosen
       are refused. The specification gives the bit's timing. A first
       version loaded the bit in the tracker at the switch, and the bench's
       snapshot sweeps saw the read delays move one snapshot edge earlier.
     - +test=refused_bit (after +test=order, seed 2), snapshot sweeps across a handover, a lock and a loss
   * - E3
     - Two lane faults 8 words apart send the target to the other group and
       back while a switch is armed. The specification did not say whether
       the armed switch fires.
     - medium
     - Specified as built: an armed switch fires with the lanes, skews and
       order that it took when armed, and a later change is a further
       switch.
     - +test=group_moves (after +test=latest, seed 8), a switch armed and then reversed
   * - E4
     - A move later by 140 words owes 140 repeats, which the cap of 127
       cuts, so 13 repeated words and a second block start for one sequence
       number go out with ``fec_valid`` high, against the interface
       specification.
     - medium
     - Specified: words repeated beyond the 127th go out with ``fec_valid``
       high while ``fec_aligned`` is low. The interface specification says
       the same.
     - +test=group_moves, moves of 127 and 150 to 250 words
   * - E5
     - A refused lane relocks 40 words after a group of seven. The
       specification gave three different edges for ``fec_aligned`` to rise,
       and missed that a lane relocking 130 words after the group's first
       lane refuses that lane.
     - medium
     - Specified: a lane arriving after the reference with at least its count
       becomes the reference through a switch, which can refuse the group's
       first lanes, and ``fec_aligned`` rises at the first frame start with
       all eight lanes and a known order decided after the last switch.
     - +test=groups (after +test=skew, seed 6), a lane relocking 40 words later and a lane pushing the earliest out
   * - E6
     - Three tied lanes 5,500 words apart, or two exactly 8,192 apart: the
       reference depends on the pairing and on the operand order, which the
       specification did not give.
     - low
     - Specified: the fixed pairs, the operand order and the equal-origin
       rule (the lower-numbered lane).
     - +test=ties, tied pairs 5,500 words apart in all eight numberings and groups 8,192 words apart
   * - E7
     - The counts and three rounds in one clk_half stage add about 15 logic
       levels and 1,500 to 2,000 cells to the routed top, with no timing or
       size figure in the plan.
     - low
     - The first stage registers each lane's count and the pairwise order
       of the origins, both taken from one subtraction per pair, and the
       second runs all three rounds on lane indices. A first layout with the
       pair round in the first stage missed setup by 38.8 ps at SS; with the
       split, synthesis leaves 344 ps on the first stage with ideal wires, and
       the ECO copies 2,340 cells into the routed top.
     - run records eco_layout_1 and eco_layout_2, sign-off slack
