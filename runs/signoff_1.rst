Both levels from a clean checkout: make signoff of a508e46, top not signed off
==============================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit a508e46 with an empty build folder (52 minutes wall time, largest
process 8.3 GB). The partition's whole sign-off passed. The top's failed in
drc and lvs, which could not start because the top's GDS was missing:

::

  SIGNOFF PASS fau_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  ERROR drc          0 of 1 items passed, 87 s
          error run: files.gds: there is no file build/fau_top/final.gds
  SIGNOFF FAIL fau_top (not signed off): 26 passed; failed: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record

Cause
-----

The top's synthesis key hashed the content of the partition's slow timing
view, which a clean build makes only inside ``make top-signoff``. Make read
the key once before the view existed and built the top to GDS under it. The
own checks run as sub-makes, which read the key again with the view in
place, found no stage under the new key and rebuilt the top from synthesis
to its final database. That rebuild removed the GDS stamp and file, and
nothing in the own checks asks for the GDS. The two builds' logs agree line
for line, so the figures of the own checks describe the layout that
sign-off timed.

The top's synthesis key now takes the partition's views by their stage key,
a name that make knows before the views exist (commit dfaad0f). The run was
repeated as signoff_2.

What passed
-----------

The partition passed every check with setup +40.7 ps (SS) and hold +13.3 ps
(FF), as in lane_signoff_7; its layout is bit for bit that of lane_signoff_4.
The top passed its other 26 checks, among them slack (setup +85.0 ps,
hold +12.7 ps), electrical, ir, mutants (100% and 100% of control mutants),
bench (17 of 17), coverage, gatesim and goals (die area 70,567 um2). The own
checks of both levels passed with the figures of run top_route_11's layout,
with two more cells from the ECO's slew margin: 1,679 hold buffers, flat
setup +44.5 ps at SS and hold +13.4 ps at FF, clk_core skew 47.8 ps at SS.

``make handoff`` then ran and rebuilt the top's GDS; that GDS has not been
through drc or lvs.
