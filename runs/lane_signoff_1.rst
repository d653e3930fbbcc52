Lane partition: first whole sign-off
====================================

The routed partition was given to sign-off as its routed DEF, its GDS and the
synthesized netlist, with the functional and shift modes at SS, TT and FF. A
short run of the logic checks came first, and found the two clocks unrelated:

::

  OPEN  crossings    3 of 4 items passed, 68 s
          fail unlisted/func: 174 crossings with no [[crossing]] entry: rst_n (clk_core) to u_check.desc_valid (clk_half), ...
          note: if clk_core and clk_half keep a fixed phase, say so: related_clocks = [["clk_core", "clk_half"]]

clk_half is clk_core passed by the top's root gate on every second edge, and
both pins are tapped from one trunk, so the configuration now declares them
related. Crossings then passed, with the paths between them left to timing.

The whole run ended in SIGNOFF FAIL with 22 checks passed. Three failures had
one cause:

::

  FAIL  parasitics   0 of 3 items passed, 163 s
          fail SS: 8 of 9510 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], scan_in[1], scan_out[0], scan_out[1], _00206_ and 3 more
  ERROR power        0 of 1 items passed, 708 s
          error run: the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)

The scan stitching had named the scan ports' buffers and their nets after the
port bits (``scan_in[0]_buffer``, ``scan_in[0]_buffered``). The parasitics file
escapes the brackets of such a name, and the timer then finds no instance of
that name, so every net at those four buffers went without parasitics. The
stitching script now names them without brackets (``scan_in_0_buffer``), as
the top's script already did, and the partition was rebuilt from its
floorplan. Placement, tree and routes came out unchanged but for the names.

The fourth failure belongs to the testbench:

::

  FAIL  mutants      1 of 2 items passed, 777 s
          fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)

A second whole run on the rebuilt layout passed parasitics, power and ir. Its
only failure was ``record``, because the first run had recorded no power
figure, and a run of the power check alone with ``--record`` added it.

=====================  ====================  ====================
Check                  first run             second run
=====================  ====================  ====================
parasitics             8 nets unannotated    pass
power                  error                 4.90 mW at TT
ir                     error                 0.28% (1.98 mV)
mutants                60% of 30             60% of 30 (pending)
record                 written               power_mw missing
verdict                FAIL, 22 passed       FAIL, 25 passed
=====================  ====================  ====================

Nothing was waived. The scan chains, which sign-off does not trace, were
shifted in the project's own simulation of the routed netlist.
