# Trailhead-FAU

Trailhead-FAU is the frame alignment unit of an 800G coherent DSP receiver.
It takes eight subcarrier lanes of 128-bit words from the demapper, finds the
block markers in each lane, removes the lanes' relative delay in a 128-word
reorder window and hands shaping blocks, aligned across the eight lanes and
sorted into their logical FEC lanes, to the FEC decoder at 1,024 bits per
core cycle. It is built in ASAP7 at a 1.0 GHz core clock as eight copies of
one hardened lane partition (`fau_lane`) and a top (`fau_top`) with sixteen
128x64 register-file macros.

<img src="doc/images/fau_top_placed.png" alt="fau_top after global placement" width="320">

The design is specified in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the plan review with its covering tests in
`doc/design_review.rst`. The tools and the step each one runs are listed in
`tools/README.rst`. Run records are in `runs/`.

## Status

Not signed off. At this commit both levels are implemented at full size.
The partition `fau_lane` (EF_DEPTH 12) is routed to GDS, and its whole
sign-off run (`lane_signoff_3`) ends OPEN with only mutants pending. That run
used the testbench of its time. The top `fau_top` is placed, its clock trunk
is built and it is routed. Its own timing reports after routing give setup
+32.6 ps at SS and hold +14.1 ps at FF. Those reports rest on the RTL before
the last tracker change (lock-loss counting), so the top's layout is older
than its RTL. No whole sign-off run of the top has been made yet.

Eight of the twelve testbench runs pass. The four that fail (`latest`,
`lanes`, `resets`, `registers`) stand in `signoff/pending` with their cause,
so CI reports the bench as open. Mutants and coverage are not in CI yet,
because the bench does not pass as a whole. RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 64 symbols per cycle | 64 | bench `+test=workload` |
| latency of a block's latest lane | at most 11 cycles | 10 at the latest copy, 11 one cycle ahead (largest 11) | every bench run |
| partition cells | about 19,000 (plan estimate) | 6,893 at synthesis, 9,297 routed | `lane_ef12`, `lane_route_1` |
| top cells | about 19,000 plus hold buffers | 24,288 at synthesis, 41,508 placed | `top_place_3` |
| partition setup at SS, func | 0 ps or more | +40.7 ps | `lane_signoff_3` |
| partition hold at FF, func | 0 ps or more | +13.3 ps | `lane_signoff_3` |
| top setup at SS, func (own report, routed) | 0 ps or more | +32.6 ps | top route, unrecorded in sign-off |
| top hold at FF, func (own report, routed) | 0 ps or more | +14.1 ps | top route, unrecorded in sign-off |
| clk_core insertion, partition | at most 600 ps | 208 ps at SS, 109 ps at FF | `lane_signoff_3` (own check) |
| clk_half insertion, partition | at most 700 ps | 209 ps at SS, 118 ps at FF | `lane_signoff_3` (own check) |
| skew per domain, partition | at most 100 ps | 29.7 ps clk_core, 1.0 ps clk_half | `lane_signoff_3` (own check) |
| clk_half against clk_core, partition | at most 100 ps | 21.0 ps | `lane_signoff_3` (own check) |
| static IR drop, partition | at most 1.0% | 0.28% | `lane_signoff_3` |
| SLVT share, partition | at most 35% | 0.02% | `lane_signoff_3` (own check) |
| partition utilization at the floorplan | 58% | 58.5% | `lane_place_1` |
| channels between partitions | at most 12 um | 8.1 um by plan | `top_place_3` |
| outline | 5:4, taller than wide | 237.6 x 297.0 um | `top_place_3` |
| top IR drop, top flat timing, top clocks | as the limits give | not measured yet | |

The partition's figures come from its RTL as committed in 225dbfe, which is
unchanged at d4723f2. The top's routed figures come from the RTL of ee1b53d,
before the lock-loss change of d4723f2. The bench figures are from d4723f2.
Figures of the top are estimates where they rest on the SRAM's single typical
Liberty view, which carries a 10% derate.

## Building and checking

The test command is `bash .ci/run`, which runs `make ci`: the testbench,
lock and design checks on the sources (`signoff run --only
lock,design,bench,mutants`), the partition's flow through global placement
with its equivalence proof, early sign-off and floorplan, supply, macro and
scan-chain checks, and the top's early sign-off on its synthesized netlist.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make lane-signoff` | the partition to GDS, its own clock, cell and scan checks, and its whole sign-off |
| `make top-place top-early` | the top through global placement and its early sign-off |

`build/` holds every result. Point it at a folder outside the checkout
(`ln -s /var/cache/fau/build build`) before the first run; `make` rebuilds
each stage when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, together with OpenROAD-flow-scripts and the ASAP7 kit in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and ImageMagick.
