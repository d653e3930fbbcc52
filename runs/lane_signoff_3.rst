Lane partition: sign-off of the routed partition
================================================

The third whole run took the rebuilt layout with the scan port buffers
renamed, and the recorded figures that now include power. Every check
passed but one, which stands in the pending list:

::

  PASS  slack        30 of 30 items passed, 129 s
  PASS  clocks       13 of 13 items passed, 436 s
  PASS  drc          3 of 3 items passed, 676 s
          note: 14956 markers lie in 10 rules that stock blocks break too, and are not judged
  OPEN  mutants      1 of 2 items passed, 732 s
          fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN fau_lane (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Timing, with extracted wires and 5% derates, one session a mode and corner:

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +40.7 ps    +29.9 ps
func     TT      +175.1 ps   +20.9 ps
func     FF      +251.1 ps   +13.3 ps
shift    SS      +4,825 ps   +30.3 ps
shift    TT      +4,874 ps   +21.2 ps
shift    FF      +4,901 ps   +13.3 ps
=======  ======  ==========  ==========

No endpoint misses, so TNS is 0 everywhere. The latest setup path runs from
``scan_en`` to the FIFO entries' scan enables. The least hold is on the scan
path from ``input_fault`` into ``u_pilot.score``.

=================================  =====================================
Figure                             Value
=================================  =====================================
clock arrival, SS                  clk_core 206.9 ps, clk_half 209.1 ps
clock arrival, FF                  clk_core 107.9 ps, clk_half 118.4 ps
clock skew                         29.3 ps
port register skew                 19.0 ps (at most 50)
clock pin slew, TT                 30.6 ps (at most 60)
power, TT, workload                4.90 mW (1.94 mW clock)
static IR drop                     0.28% (1.98 mV, at most 1.0%)
router and deck violations         0 (14,956 stock markers not judged)
cells, utilization                 9,297, 66.5%
line and branch coverage           99.0% and 98.8%
=================================  =====================================

The mutants that survive are in the pilot correlator (eight of the twelve
in the general draw), the descriptor check, the FIFO, the shifter and the
marker search. The partition's bench lists only the workload run of the
top's testbench, whose token, pilot and lane runs are not listed. The
project's own checks (clock trees, cell share and scan shift) passed on the
same layout.

After this run the GDS is written without dates in its header, so that a
rebuild gives the same file. The partition was rebuilt once more: the DEF and
the netlist came out byte for byte as signed off, and drc and lvs, the only
checks that read the GDS, passed again on the new file.
