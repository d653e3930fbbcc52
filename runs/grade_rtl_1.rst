Release 2.0: five faults of the RTL and their cases
====================================================

Five faults that release 2.0 shares with releases 1.0 and 1.1 were mended in
``grade/rtl.patch``, and the grade's bench got a case for each. Every input
is legal by the interface specification. The mends add no stage to the data
or select path.

=====  ======================  =============================================
Fault  Unit                    Mend
=====  ======================  =============================================
1      marker search           ``token_new = (new_first && !found) ||
                               new_second``: a match in a token's first cycle
                               hides that token
2      tracker                 the reference's own good token decides whether
                               its block starts a frame (reference lane kept
                               as an index from the switch)
3      tracker                 only ``TYPE_FRAME`` tokens are claims, also for
                               the frame start one word before a switch
4      tracker lane            a restart marks the block before the first
                               token's as one the lane sits out
5      registers, statistics   the transferred set is a register without
                               reset that only a transfer start loads; the
                               snapshot words clear at the end of a core reset
=====  ======================  =============================================

For fault 1 the form ``(new_first || new_second) && !found`` was not taken:
with matches two cycles apart it cuts the earlier token's second cycle, and
one clk_half phase then loses that token, which the interface specification
reports.

Cases
-----

The run list of each level is limited to 12 runs, so each case follows an
existing test in its run (``+then``) from a reset of both domains and the
stream's default settings (``fresh_start``). The bench reaches nothing inside
the design.

============================================  ==========================================
Run                                           Checks
============================================  ==========================================
``+test=workload +seed=1 +then=sync_pairs``   lane 0: a bad marker with a good sync word
                                              one input word later (the bad token must
                                              not count in DESC_DROP) and two words
                                              later (it must), in both clk_half phases
``+test=stall +seed=4 +then=token_types``     ``TYPE_FRAME`` in mid frame beside the
                                              reference and on the lane that shares its
                                              origin (no frame start); two
                                              ``TYPE_BLOCK`` tokens at a frame start and
                                              ``TYPE_FRAME`` on the reference in mid
                                              frame (``fec_aligned`` low until a known
                                              order)
``+test=latency +seed=3 +then=early_token``   lock_count 1, a lane back 70, 125 and 71
                                              to 124 words ahead whose first good token
                                              is for the block after a frame start
``+test=tokens +seed=7 +then=crossings``      ``hresetn`` swept over a transfer of
                                              LANE_ENABLE 0xFE to 0x7F (64 tries);
                                              reads of STATUS, PILOT_STATUS, LANE_INFO
                                              and DESC_DROP at the first three hclk
                                              edges of 12 core resets
============================================  ==========================================

In the first form of fault 1's case both tokens were bad, and DESC_DROP did
not tell the fault, because events of one source closer than 4 core cycles
may be counted once (interface specification, Transfer and snapshot). The
later token is therefore good.

Fail before, pass after
-----------------------

The same bench (the committed ``grade/tb.patch``) was built in Verilator
with the sign-off command's options and ``-O0``, once with release 1.1's RTL
and once with the grade's, and each of the four runs was made at 0.833 ns::

    run                                  release 1.1 RTL      grade RTL
    workload, then sync_pairs            FAIL, 1 error        PASS, 0 errors
    stall, then token_types              FAIL, 10 errors      PASS, 0 errors
    latency, then early_token            FAIL, 591 errors     PASS, 0 errors
    tokens, then crossings               FAIL, 48 errors      PASS, 0 errors

    ERROR ... [sync_pairs]: sync pairs segment 0 DESC_DROP_0: 0x104 reads 00000004, expected 00000002
    ERROR ... [token_types]: fec_frame_start 1 at block 271 word 0
    ERROR ... [token_types]: TYPE_FRAME on the reference: block 305 started with fec_aligned 1 and
              fec_frame_start 1, expected 0 and 1
    ERROR ... [early_token]: readmitted lane 3 shows block 387 on logical lane 3, but its first
              token was for block 389
    ERROR ... [crossings]: read of 0x014 from hclk edge 2 of a core reset: OKAY with 00000000,
              the snapshot held 03ffffff
    ERROR ... [crossings]: hresetn 0.000 ns after a TRANSFER, phase 0: lanes 11111111 present,
              the shadows hold neither LANE_ENABLE 0xFE nor 0x7F

Each failure on release 1.1's RTL lies in the case, not in the test before
it. Standing alone (seeds 19 to 22), the cases' first form failed and passed
the same way in the four-state simulator too; the chained form was run in
Verilator only.

The sign-off command's function checks on the grade's sources with this
bench (``--only lock,design,bench,coverage,mutants``, development build)::

    fau_lane_1200  bench 16 of 16, coverage passes, mutants 90.0% (control 95%)
    fau_top_1200   bench 17 of 17, coverage passes, mutants 100% (control 100%)

The partition's survivors are 8 (the FIFO's ``head_valid`` stuck at 1), 9
(the pilot correlator's ``word_valid`` stuck at 1 in its compare select), 25
(the shifter's held word not flushed) and control 98 (``desc_count`` loaded
while ``desc_valid`` is low). Survivors 8, 25 and 98 were met in earlier
draws; 9 is new in this draw, which follows the changed marker search, and
has no test. The whole sign-off runs are in run record signoff_4.

Not covered
-----------

* In the ``hresetn`` sweep the shadows always took 0x7F once the reset came
  after the request had crossed, and 0xFE never stayed, so only the half of
  the rule that forbids a third set is shown.
* No read in the core-reset sweep ended with ERROR; each returned the whole
  old value, which the rule allows. No simulator shows the metastable or
  mixed capture that the fault gives in silicon.
* The clk_half phase of the sync pairs comes from the traffic's start
  against the reset release, in two segments; there is no jitter.
