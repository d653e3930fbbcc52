Top: first whole sign-off
=========================

The routed top was given to sign-off as its final DEF, its GDS with the
partitions' layouts merged in and the synthesized netlist, with the
functional and shift modes at SS, TT and FF, from a copy of the work tree
whose design description held the twelve bench runs without seeds. drc ran
alone afterwards, because it takes most of a top's run. The run ended in
SIGNOFF FAIL with 21 checks passed:

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.4661 % (at most 1.5), 17.3 mV at u_ram4_lo.u_macro_clock_driver (107.676, 144.45)
          fail drop/VSS: 3.3801 % (at most 1.5), 23.7 mV at u_ram5_lo.u_macro (113.53, 92.736)
  FAIL  levels       0 of 1 items passed
          fail fau_lane: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL fau_top (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, ir, levels

A first run had found two more faults. Seventeen bus inputs that the slave
never reads (bursts, protection, lock, ``htrans[0]`` and write data above
bit 23) are now listed with their reason, and one shift path from
``scan_in[16]`` missed hold by 0.6 ps, which the last repair now covers with
a 10 ps margin.

Timing, with extracted wires and 5% derates, one session a mode and corner:

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     SS      +21.1 ps    +35.5 ps
func     TT      +162.5 ps   +22.5 ps
func     FF      +234.2 ps   +12.7 ps
shift    SS      +4,375 ps   +35.5 ps
shift    TT      +4,570 ps   +22.5 ps
shift    FF      +4,678 ps   +12.7 ps
=======  ======  ==========  ==========

=================================  ======================================
Figure                             Value
=================================  ======================================
power, TT, workload                145.4 mW (120.6 mW in the macros)
static IR drop                     2.47% on VDD, 3.38% on VSS (at most 1.5%)
port register skew                 30.1 ps
clock pin slew, TT                 45.8 ps (at most 60)
cells, SLVT share, utilization     54,849, 3.8%, 16.9% of the rows
cell area                          6,624.9 um2
=================================  ======================================

The bench fails four of its twelve runs on the RTL (``test=latest``,
``lanes``, ``resets`` and ``registers``, each in the pending list), and the
same four fail on both netlists from every start in gatesim, so coverage
and mutants cannot run. levels stays open while the partition's own run is
OPEN on its mutants. The drop stands where the memories and the strip beside
each partition draw their current along thin M5 straps (``top_route_1.rst``).

The project's own checks passed on the same layout: flat timing at SS and FF
in both modes, the clock targets measured flat, the cell share, the channels
(8.112 um at most) and the scan shift through all twenty chains with the
partitions flat.
