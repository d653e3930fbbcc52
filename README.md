# Trailhead-FAU

Trailhead-FAU is the frame alignment unit of an 800G coherent DSP receiver.
It takes eight subcarrier lanes of 128-bit words from the demapper, finds the
block markers in each lane, removes the lanes' relative delay in a 128-word
reorder window and hands shaping blocks, aligned across the lanes and sorted
into their logical FEC lanes, to the FEC decoder at 1,024 bits per core
cycle. It is built in ASAP7 as eight copies of one hardened lane partition
(`fau_lane`) and a top (`fau_top`) with sixteen 128x64 register-file macros.
Release 2.0 runs the core clock at 1.2 GHz, releases 1.0 and 1.1 at 1.0 GHz.

<img src="doc/images/fau_top_1200_routed.png" alt="fau_top of release 2.0, routed" width="320">

The specification (`doc/specification.rst`, the grade in its section
1.2 GHz grade), the interface specification (`doc/interface.rst`) and the
design review (`doc/design_review.rst`) describe the design.
`doc/integration.rst` is the manual for the chip, with the known
limitations. Run records are in `runs/` (one line per run in
`runs/runs.csv`), and the tools are listed in `tools/README.rst`.

## Status

Release 2.0 is not signed off yet. Both levels are laid out at 0.833 ns
(run record grade_layout_1) on the development build. The partition's
sign-off run passes every check but `record`, which needs the release
build's rows in `runs/signoff.csv` (grade_signoff_2). The top's runs pass
every check of its layout (grade_signoff_1) and of its bench, coverage,
mutants, gate-level runs, power and IR (grade_signoff_2); its `levels` item
waits for the partition's PASS. No RTL fault was found, so the grade has no
RTL patch; the bench failures of releases 1.0 and 1.1 were faults of the
bench (run record bench_seeds_1).

Release 1.1 is commit 24be580 (runs `signoff_3` and `release_2`), a
functional ECO on the routed top of release 1.0 that changes the tracker's
choice of reference lane. Release 1.0 is commit fb87014 (runs `signoff_2` and
`release_1`). Their sources are locked, and `make signoff RELEASE=1.1` still
builds and signs off both.

Only SIGNOFF PASS from the sign-off command counts as signed off.

## Targets of release 2.0

Limits are those of `signoff/fau_*_1200.limits.toml` and of the
specification (Levels and targets, 1.2 GHz grade). Figures are the sign-off
command's from run grade_signoff_1 unless another run or an own check is
named. Both runs were made on the development build. Its layouts were built
from the inputs of commit 3d801b8, whose stage keys no later commit changes,
and grade_signoff_2 ran the sources and bench of commit fd36030. Neither is a
release run.

| target | limit | measured |
|---|---|---|
| throughput | 64 symbols per cycle | 64 |
| latency, latest lane | at most 11 cycles in every lock state | 11 |
| bench | every run passes at 833 ps | partition 16 of 16, top 17 of 17, 833 ps (grade_signoff_2) |
| line and branch coverage | at least 90% | 100% / 100% at both levels (grade_signoff_2) |
| mutants caught | at least 85% (control 70%) | partition 93.3% (95%), top 100% (100%) (grade_signoff_2) |
| outline | 5:4; at most 70,568 um2 (top), 2,775 um2 (partition) | 237.6 x 297.0 um, 70,567 um2; 98.82 x 28.08 um, 2,774.9 um2 |
| partition cells | about 19,000 | 6,848 after synthesis, 9,126 placed |
| top cells | about 19,000 plus hold buffers | 27,232 after synthesis, 37,901 placed, 1,184 of them hold buffers, none on memory inputs (own) |
| partition setup / hold | 0 ps or more | +25.6 ps SS / +13.0 ps FF, both modes |
| top setup / hold, func | 0 ps or more | +0.8 ps SS / +9.8 ps FF |
| top setup / hold, shift | 0 ps or more | +4,446 ps SS / +9.8 ps FF |
| flat setup / hold, func | 0 ps or more | +7.1 ps SS / +13.0 ps FF (own) |
| flat hold, shift | 0 ps or more | +26.4 ps SS / +11.4 ps FF (own) |
| clk_core insertion, flat | at most 600 ps | 423.8 to 477.1 ps SS, 237.8 to 282.1 ps FF (own) |
| clk_half / clk_qtr insertion, flat | at most 700 ps | 467.3 / 461.8 ps SS (own) |
| skew per domain, flat | at most 100 ps | clk_core 53.3 ps, clk_half 36.4 ps, clk_qtr 22.2 ps (own) |
| divided clocks to clk_core | within 100 ps | clk_half 31.7 ps, clk_qtr 28.3 ps (own) |
| clock pin slew, TT | at most 60 ps | partition 30.0 ps, top 40.1 ps |
| static IR drop | partition 1.0%, top 1.5% | partition 0.44%; top 1.26% VDD, 1.40% VSS |
| power at the workload, TT | none | 212.3 mW with 2.4 mW assumed for each memory; partition 5.6 mW (grade_signoff_2) |
| SLVT share | at most 35% | partition 2.9%, top 9.2% (own) |
| partition utilization, floorplan | 58% | 58.4% (own) |
| channels between partitions | at most 12 um | 8.1 um (own) |

## Open items

- The release runs of 2.0 are not made: `make signoff` and `make handoff`
  from a fresh clone with the lock in place, `signoff run --release` on both
  grade configurations, and the grade's rows in `runs/signoff.csv`.
- The lane inputs are the grade's tightest setup class (+0.8 ps at SS). They
  carry hold cells for shift mode, where the scan flops behind them take their
  scan inputs; a false path there would need a proof and is not made
  (specification, 1.2 GHz grade).
- `resets` at seed 104 still fails at 0.833 ns on the grade's bench, outside
  the list: the corrected check can't see the skip when every lane shown
  after the run of repeats has just entered the order (run record
  bench_seeds_1).
- A move of the reference more than 64 words earlier can skip the first word
  of a frame of the old reference, whose order is then not loaded; no section
  of the specification says what must follow, and no check covers it.
- The benches of releases 1.0 and 1.1 keep their misses, each a fault of the
  bench and corrected in the grade's: `resets` at seed 104 (a run of repeats
  cut short by an earlier move), `refused_bit` at seeds 23, 27, 32, 106, 107,
  108 and 131 (snapshot order within the bus handshake's spread), and
  `order` then `refused_bit` at 25 of seeds 101 to 150 (frame length changed
  under traffic in flight) (run record bench_seeds_1).
- Releases 1.0 and 1.1 were not signed off again on this commit; their stage
  keys are unchanged. Their hand-off's timing reports now read the hand-off's
  own constraints, so a rebuilt 1.1 set reports the shift outputs about 20 ps
  better than release_2's set (run record interface_trace_1).
- The hand-off set of 2.0 (`make handoff`, development build) stopped at
  its power report, which read the top's first run without the partitions'
  power; its timing, flat and clock reports stand (grade_signoff_1).
- The design's known limitations are listed in the integration manual.

## Building and checking

The test command is `bash .ci/run`, which runs `make ci`: the tool check,
the four-state reset check of release 1.0 and of the grade with its failing
case, the lock and design files of releases 1.0 and 1.1, the grade's design,
bench, coverage and mutant checks of both levels side by side
(`CI_JOBS`, default 7, cores each), the partition's flow through global
placement with its equivalence proof, early sign-off and floorplan, supply
and scan checks for release 1.0 and for the grade, and the early sign-off of
each top on its synthesized netlist. A fresh clone of commit 29b0307 with an
empty HOME passed it in 23 min 36 s with the defaults, beside a sign-off run
on 8 threads for part of that time.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff [RELEASE=1.1]` | both levels of the grade (or release 1.0 and the ECO of 1.1) from a clean checkout to GDS, own checks and sign-off |
| `make handoff [RELEASE=1.1]` | after `make signoff`: the hand-off set in `build/grade/handoff` (`build/handoff`) |
| `make grade-TARGET` | a target of the flow on the grade, in `build/grade` |
| `make check-reset` | no control output unknown after both resets, in four-state simulation |
| `make handoff-views` | the set from a finished build, building nothing; fails on a missing or changed input |
| `make check-handoff-fails` | the hand-off's checks on bad inputs |

`THREADS` (default 8) pins the thread count of every layout stage. Each own
check with a limit is seen to fail on a bad input by its `-fails` target.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every level, the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`, OpenROAD-flow-scripts and the ASAP7 kit in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and ImageMagick.
