Release 2.0: first layout of both levels at 0.833 ns
=====================================================

Both levels of the 1.2 GHz grade were built from release 1.1's sources with
the grade's constraints (``constraints/fau_lane_1200``,
``constraints/fau_top_1200``) and flow settings (``flow/fau_lane_1200``,
``flow/fau_top_1200``), 8 threads, in ``build/grade``. The partition keeps
release 1.1's outline (98.82 by 28.08 um) and the top its pins and outline.
The whole chain from synthesis to both GDS took under 15 minutes.

Partition
---------

The partition was synthesized to LVT and SLVT. Its cell area came out at
1,529.3 um2 against 1,530.1 um2 at 1.0 GHz, so the fixed outline starts at
58% as before. The repair at the floorplan and after the tree returns most
cells that have slack to RVT (5,680 flavour swaps at the floorplan).

With release 1.1's placement density of 0.66 the global route left one
track of overflow on M2 at (23.9, 12.5) um, among the 1,175 hold buffers
of the tree stage (1,035 at 1.0 GHz). A density of 0.62 spread the same
cells without overflow. Setup at SS after global routing was then +10.4 ps.

The top's first layout (below) missed setup on its scan outputs because the
partition's chain ends took up to 190 ps after the partition's mean clock
arrival, within a budget of 417 ps. The partition's functional-mode budget
for ``scan_out`` is now derived from the top's: the top's 500 ps output
delay leaves 303 ps after its mean arrival, up to 120 ps of which is the
wire across the die, so the partition gets 183 ps (an output delay of
620 ps). An output delay of 650 ps left the partition 12.4 ps short at
global route.

The table gives release 1.1's partition, the first grade layout (budget of
417 ps on the scan outputs) and the final one (620 ps), which the top uses.
Slack is the layout's own extraction at SS and FF.

===============================  ===================  ===================  ===================
Partition figure                 release 1.1          grade, first         grade, final
===============================  ===================  ===================  ===================
cells (no taps or fill)          9,297                9,659                9,126
LVT / RVT / SLVT                 542 / 8,753 / 2      1,157 / 8,343 / 159  1,421 / 7,438 / 267
utilization                      66.5%                67.7%                66.0%
clk_core insertion, SS           188.9 to 218.7 ps    185.4 to 213.3 ps    185.8 to 220.6 ps
global route overflow            0                    0                    0
setup at SS / hold at FF         \+40.7 / \+13.3 ps   \+12.3 / \+14.2 ps   \+18.9 / \+13.0 ps
detailed route violations        0                    0                    0
===============================  ===================  ===================  ===================

Top
---

The first top layout (partition with the 417 ps scan budget) met hold after
its scripted repair but missed setup at SS on ten scan outputs, worst
``u_lane7`` to ``scan_out[15]`` at -49.9 ps, and every other path met:

::

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by clk_half)
    Endpoint: scan_out[15] (output port clocked by clk_core)
      300.7  300.7   clock network delay (propagated)
      388.3  689.0 ^ u_lane7/scan_out[1] (fau_lane)
      ...    811.5 ^ scan_out[15] (out)
     -500.0  790.3   output external delay
                           -21.1   slack (VIOLATED)   (global route)

With the partition's 620 ps scan budget the top's setup met, but the repair
after routing stopped with hold misses at FF on two input classes
(``ahb_hwdata[17]`` to ``pilot_threshold[1]`` at -3.9 ps in func mode,
``lane_data`` into ``u_lane0`` and ``u_lane1`` at -3.3 ps in shift mode),
with RSZ-0064. Both have more than 80 ps of setup slack. The repair's cell
moves had taken the worst setup slack from 9.7 to 0.1 ps, and the repair
stops there. A second round of the same script on the first round's
database (``TOP_ECO_ROUNDS = 2``, the grade only) mended them:

::

    eco: retuned func_slow setup -1.9 ps, hold 15.4 ps
    eco: retuned func_fast setup 135.3 ps, hold -4.0 ps
    eco: retuned shift_fast setup 4696.2 ps, hold -3.4 ps
    eco: 361 cells added
    eco: after func_slow setup 0.9 ps, hold 26.4 ps
    eco: after func_fast setup 135.3 ps, hold 20.0 ps
    eco: after shift_fast setup 4693.3 ps, hold 18.6 ps
    detailed route: 0 violations, 676328 um of wire

The worst setup path at SS is now a lane input into ``u_lane0``, which
carries a hold cell for shift mode (75.6 ps at SS) beside its input buffer.
The lane inputs' window (450 ps outside, the partition's own input path and
the hold needed at FF in shift mode) is the grade's tightest class.

===============================  ======================  ======================
Top figure (final extraction)    first layout            second ECO round
===============================  ======================  ======================
func setup at SS                 -49.9 ps (scan_out)     +4.9 ps
func hold at FF                  +19.9 ps                +20.0 ps
shift hold at FF                 +11.1 ps                +18.8 ps
cells (no taps or fill)          \-                      37,901
LVT / RVT / SLVT                 \-                      7,147 / 27,263 / 3,491
===============================  ======================  ======================

The top's own checks on this layout passed: flat timing func setup at SS
+7.1 ps and hold at FF +13.0 ps (memory inputs +29.2 ps), clk_core
insertion 423.8 to 477.1 ps at SS (skew 53.3 ps), divided-clock gaps 31.7 and
16.6 ps at SS, SLVT 9.2%, channels 8.1 um, scan shift through all 20
chains.

Not done here: the sign-off runs of this layout are recorded separately;
the bench of the grade was not yet in place, so no bench, gate-level,
mutant or power run of these configurations counts yet.
