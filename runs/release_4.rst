Release 2.1: release run of the top
===================================

The release run judges commit 15f42e3 in the clone of run signoff_5, which
holds the layouts of release 2.0 and the ECO of run grade_eco_1, after ``git
pull`` to that commit, which adds the rows of ``fau_top_1200_eco`` to
``runs/signoff.csv`` and changes no input of the run. It was ``signoff run
signoff/fau_top_1200_eco.toml -j 8 --release --out
build/signoff/fau_top_1200_eco``. Its ``levels`` item reads the partition's
run named in the configuration, that of signoff_5 (PASS), on the same
partition. The partition keeps its release run of release_3, and release
2.0's top its own.

::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fau_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 44.2 minutes on 8 cores, beside the CI run of a fresh clone of
the same commit, and its report.json carries release true. Its figures are
those of grade_eco_1: slack, ps, setup / hold, func SS +2.9 / +21.7, TT
+115.7 / +26.3, FF +155.8 / +16.5; shift SS +4,480.6 / +21.7, TT +4,642.0 /
+26.3, FF +4,736.5 / +12.7. Bench 17 of 17 items with 64 symbols per cycle
and 11 cycles of latency at 833 ps, coverage 100% / 100%, mutants 100%
(control 100%), gate-level 24 of 24, frozen ports, pins, pin order, outline,
placement and clock tree 0 changes against release 2.0's routed top, 11
cells added and 38 nets routed again, IR 1.37% on VDD and 1.47% on VSS
(limit 1.5%), power 213.6 mW, clock pin slew at TT 36.0 ps.

The hand-off set (``make handoff``, release 2.1 by default) was assembled
beside the release run from the runs of signoff_5 (partition) and
grade_eco_1 (top); its reports are run grade_handoff_3. It took 1 min 17 s,
and its manifest lists 63 files at commit 15f42e3 with a clean tree. Its
timing summary, with the router's own extraction beside the sign-off runs'::

    level     mode   corner     setup      hold  sign-off setup  sign-off hold
    fau_lane  func   SS          13.2      30.9            22.3           30.1
    fau_lane  func   FF          82.6      13.3            83.5           13.9
    fau_top   func   SS           8.2      31.9             2.9           21.7
    fau_top   func   FF         120.5      18.4           155.8           16.5
    fau_top   shift  FF        4726.4      15.3          4736.5           12.7

The set's constraints count the clk_core budgets from
``u_window.capture_data[333]``, where release 2.0's counted from
``u_window.read_data[450]``: the register nearest the mean clock arrival
changed when the mean moved by 0.1 ps. The set of release 2.0 was built again
in the same clone to compare (``make handoff RELEASE=2.0``, then the set of
release 2.1 once more). The port reports differ by that reference alone:

=====================================  ===========  ===========
Worst port slack, ps                   release 2.0  release 2.1
=====================================  ===========  ===========
fec outputs, func setup SS             78.0         64.2
lane inputs, func hold FF              34.8         32.4
lane inputs, shift hold FF             11.2         15.3
shift outputs, hold FF                 12.5         17.2
lane inputs, func setup SS             8.0          8.2
=====================================  ===========  ===========

The LEF abstracts, the partition's views and the IR and power reports of
both sets are the same files or figures.

The four-state reset check of release 2.1's sources (``make
grade-eco-check-reset``) passed in the development build: no control output
unknown in 400 cycles after both resets.
