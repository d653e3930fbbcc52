# Trailhead-FAU

Trailhead-FAU is the frame alignment unit of an 800G coherent DSP receiver.
It takes eight subcarrier lanes of 128-bit words from the demapper, finds the
block markers in each lane, removes the lanes' relative delay in a 128-word
reorder window and hands shaping blocks, aligned across the lanes and sorted
into their logical FEC lanes, to the FEC decoder at 1,024 bits per core
cycle. It is built in ASAP7 as eight copies of one hardened lane partition
(`fau_lane`) and a top (`fau_top`) with sixteen 128x64 register-file macros.
Releases 2.0 and 2.1 run the core clock at 1.2 GHz, releases 1.0 and 1.1 at
1.0 GHz.

<img src="doc/images/fau_top_1200_eco_routed.png" alt="fau_top of release 2.1, routed" width="320">

The specification (`doc/specification.rst`, the grade in its section
1.2 GHz grade), the interface specification (`doc/interface.rst`) and the
design review (`doc/design_review.rst`) describe the design.
`doc/integration.rst` is the manual for the chip, with the known
limitations. Run records are in `runs/` (one line per run in
`runs/runs.csv`), and the tools are listed in `tools/README.rst`.

## Status

Release 2.1 is commit 15f42e3, the design of commit 4a9fed5 with its rows of
`runs/signoff.csv` (runs `grade_eco_1` and `release_4`). It is a functional
ECO on the routed top of release 2.0: the refused lanes that an armed switch
takes are the locked lanes that its own skews refuse, so that LANE_INFO bit
7 and the read delay agree from the switch on (integration manual, Errata).
Its sources are the grade's with the patches of `grade/eco/`, and
`grade/eco/edits.tcl` moves one input of each of the eight `switch_refused`
load gates onto a new gate, with 11 cells added and none of release 2.0's
moved or removed. A bench case of the fault, `refused_switch`, fails on the
RTL of release 2.0 and passes on that of release 2.1 (run record
grade_eco_1). `make grade-eco-signoff` on commit 4a9fed5 passed with every
own check: SIGNOFF PASS `fau_top_1200_eco`, 30 checks passed, with the
frozen check against release 2.0's routed top. Its release run says SIGNOFF
PASS, 31 checks passed with its record and lock checks (run release_4), and
`make handoff` built its hand-off set (run grade_handoff_3). `make signoff`
from a fresh clone of commit 99152f2 with an empty HOME built and signed off
the partition, release 2.0's top and the ECO in 128 minutes, each with
SIGNOFF PASS and every own check, on the same layouts (run signoff_6).

Release 2.0 is commit 7c66ae1 (`make signoff RELEASE=2.0` builds it alone),
the design of commit 40e6cee with its rows of `runs/signoff.csv` (runs
`signoff_5` and `release_3`). `make signoff` on
that commit passes at both levels with every own check (signoff_5). Its
release runs (`signoff run --release`) say SIGNOFF PASS at both levels:
`fau_lane_1200` 28 checks passed and `fau_top_1200` 31, each with its
record and lock checks. Its RTL is release 1.1's with the patch of
`grade/rtl.patch`, which mends five faults that releases 1.0 and 1.1 share
(integration manual, Errata); the grade's bench shows each of them (run
record grade_rtl_1). Both levels were laid out again from those sources
(run record grade_layout_2). `make signoff` from a fresh clone of commit
03121e7 signed off the partition and failed the top only on its goals item,
whose throughput figure the bench no longer printed (run record signoff_4);
commit 40e6cee mends the bench, and the release runs and the hand-off set
(run grade_handoff_2) judge that commit on the same layouts.

Release 1.1 is commit 24be580 (runs `signoff_3` and `release_2`), a
functional ECO on the routed top of release 1.0 that changes the tracker's
choice of reference lane. Release 1.0 is commit fb87014 (runs `signoff_2` and
`release_1`). Their sources are locked, and `make signoff RELEASE=1.1` still
builds and signs off both.

Only SIGNOFF PASS from the sign-off command counts as signed off.

## Targets of release 2.1

Limits are those of `signoff/fau_*_1200.limits.toml` and of the
specification (Levels and targets, 1.2 GHz grade). The top's figures are the
sign-off command's from run grade_eco_1 (`fau_top_1200_eco` on commit
4a9fed5), equal in its release run release_4 on commit 15f42e3 and in
signoff_6 on commit 99152f2; the own checks (own) ran in the build of
grade_eco_1 and again in signoff_6. The partition is release 2.0's, and its
figures come from the release runs of release_3 on commit 7c66ae1, equal in
signoff_5 (7c66ae1) and signoff_6.

| target | limit | measured |
|---|---|---|
| throughput | 64 symbols per cycle | 64 |
| latency, latest lane | at most 11 cycles in every lock state | 11 |
| bench | every run passes at 833 ps | partition 16 of 16, top 17 of 17 |
| line and branch coverage | at least 90% | 100% / 100% at both levels |
| mutants caught | at least 85% (control 70%) | partition 90% (95%); top 100% (100%), 30 of 30 caught and 20 of 20 control |
| outline | 5:4; at most 70,568 um2 (top), 2,775 um2 (partition) | 237.6 x 297.0 um, 70,567 um2; 98.82 x 28.08 um, 2,774.9 um2 |
| partition cells | about 19,000 | 6,776 after synthesis |
| top cells | about 19,000 plus hold buffers | 27,413 after synthesis, 39,435 placed, 1,862 of them hold buffers, none on memory inputs (own) |
| partition setup / hold | 0 ps or more | func +22.3 ps SS / +13.9 ps FF; shift +4,821.9 ps SS / +13.9 ps FF |
| top setup / hold, func | 0 ps or more | +2.9 ps SS / +16.5 ps FF |
| top setup / hold, shift | 0 ps or more | +4,480.6 ps SS / +12.7 ps FF |
| flat setup / hold, func | 0 ps or more | +3.1 ps SS / +13.4 ps FF (own) |
| flat hold, shift | 0 ps or more | +31.8 ps SS / +9.7 ps FF (own) |
| clk_core insertion, flat | at most 600 ps | 439.1 to 494.7 ps SS, 246.7 to 285.2 ps FF (own) |
| clk_half / clk_qtr insertion, flat | at most 700 ps | 454.6 to 479.5 / 447.5 to 483.6 ps SS (own) |
| skew per domain, flat | at most 100 ps | clk_core 55.6 ps, clk_half 24.9 ps, clk_qtr 36.0 ps, at SS (own) |
| divided clocks to clk_core | within 100 ps | clk_half 23.3 ps, clk_qtr 26.3 ps, worst of SS and FF (own) |
| clock pin slew, TT | at most 60 ps | partition 30.8 ps, top 36.0 ps |
| static IR drop | partition 1.0%, top 1.5% | partition 0.31% VDD, 0.32% VSS; top 1.37% VDD, 1.47% VSS |
| power at the workload, TT | none | 213.6 mW with 2.4 mW assumed for each memory; partition 5.78 mW |
| SLVT share | at most 35% | top 6.6% (own) |
| channels between partitions | at most 12 um | 8.1 um (own) |

## Open items

- The top's static IR drop on VSS (1.47% against 1.5%) and its func setup
  at SS (+2.9 ps) are the nearest figures to their limits.
- `refused_switch` checks LANE_INFO bit 7 only between the two switches and
  after the second. Before the switch to the lane ahead, while the reference
  of the loss is in force and both lanes are locked, the interface
  specification (Registers: bit 7 is 1 while the lane is locked and refused
  by the reference in force) and the specification (Lanes beyond the
  window: the switch sets or clears it when it fires) read differently, and
  no check covers that interval.
- The lane inputs are the grade's tightest setup class. They carry hold cells
  for shift mode, where the scan flops behind them take their scan inputs,
  and the layout's last ECO round puts the top's buffers ahead of those that
  still miss in LVT (run record grade_layout_2). A false path there would
  need a proof and is not made (specification, 1.2 GHz grade).
- The partition's mutant draw leaves survivors 8 (the FIFO's `head_valid`
  stuck at 1), 9 (the pilot correlator's `word_valid` stuck at 1 in its
  compare select), 25 (the shifter's held word not flushed) and control 98
  (`desc_count` loaded while `desc_valid` is low). Survivor 9 is new in this
  draw and has no test (run record grade_rtl_1).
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
- Releases 1.0 and 1.1 were not signed off again on this commit. The scripts
  that place the top's bands and run its ECO, and the top's make include,
  changed in ways that only the grade's settings switch on, but they are part
  of the stage keys, so a rebuild of release 1.0 or 1.1 reruns its top from
  synthesis; release 1.0's top floorplan was rebuilt and came out the same.
- No script or patch of an earlier layout was dropped. Release 2.1 keeps
  release 2.0's layout and adds the ECO stage on it. The cones that the
  patched netlist gives missed setup by 531 ps at SS, so the ECO takes the
  edits of `grade/eco/edits.tcl` instead (run record grade_eco_1). The
  ECO's make variables leave every stage key of releases 1.0, 1.1 and 2.0
  as it was (compared before and after the change).
- The design's known limitations are listed in the integration manual.

## Building and checking

The test command is `bash .ci/run`, which runs `make ci`: the tool check,
the four-state reset check of release 1.0, of the grade with its failing
case and of release 2.1's sources, the lock and design files of releases
1.0, 1.1 and 2.0, the design, bench, coverage and mutant checks of the
grade's partition and of release 2.1's top side by side (`CI_JOBS`, default
7, cores each), the partition's flow through global placement with its
equivalence proof, early sign-off and floorplan, supply and scan checks for
release 1.0 and for the grade, and the early sign-off of each top on its
synthesized netlist. A fresh clone of commit 15f42e3 with an empty HOME
passed it in 21 min 25 s with the defaults, beside a sign-off run on 8
threads.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff [RELEASE=2.0\|1.1]` | both levels of the grade and the ECO of 2.1 (or the grade alone, or release 1.0 and the ECO of 1.1) from a clean checkout to GDS, own checks and sign-off |
| `make handoff [RELEASE=2.0\|1.1]` | after `make signoff`: the hand-off set in `build/grade/handoff` (`build/handoff`) |
| `make grade-TARGET` | a target of the flow on the grade, in `build/grade` |
| `make grade-eco-TARGET` | a target of the ECO (`eco-TARGET`) on the grade, release 2.1, in `build/grade/eco` |
| `make check-reset` | no control output unknown after both resets, in four-state simulation |
| `make handoff-views` | the set from a finished build, building nothing; fails on a missing or changed input |
| `make check-handoff-fails` | the hand-off's checks on bad inputs |

`THREADS` (default 8) pins the thread count of every layout stage. Each own
check with a limit is seen to fail on a bad input by its `-fails` target.
The test that release 2.1's ECO removed no cell and added no flop has no
such target and was seen to fail by hand (run record grade_eco_1).

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every level, the synthesis, place-and-route, simulation and equivalence tools
listed in `tools/README.rst`, OpenROAD-flow-scripts and the ASAP7 kit in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and ImageMagick.
