Lane partition: routing
=======================

The partition was routed on M2 to M6 from the clock tree database, with M1
left to the cells' pins and M7 free for the top's trunk. Global routing
repairs setup and hold once more on global-route wires, and the stage is
judged before detailed routing starts: no overflow, setup at SS no worse than
-10 ps, and hold met at FF in both modes.

::

  [INFO GRT-9038] Overflow of the first routes: 140 tracks on 119 gcell edges, 2 edges short of tracks.
  [INFO GRT-9011] Tightest area (26.2, 14.8) (28.5, 17.1) um: 80% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO RSZ-0032] Inserted 161 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

The first routes overflowed on 119 edges, which the router's extra rounds
cleared. The busiest layers are M4 and M6 at 45% of their tracks. Detailed
routing ended clean after seven rounds, with 55,175 um of wire. Filler and
decap cells fill the rows, and the GDS is merged from the cells' layouts with
every pin shape copied to its drawn metal.

=============================  ==============  ==============  ==============
Figure                         clock tree      global route    routed
=============================  ==============  ==============  ==============
setup WNS, func, SS            +41.5 ps        +24.0 ps        +36.7 ps
hold WNS, func, FF             +15.0 ps        +15.0 ps        +13.4 ps
hold WNS, shift, FF            n/a             +15.0 ps        +13.4 ps
overflow                       n/a             0               n/a
router violations              n/a             n/a             0
cells (taps and fill aside)    9,136           9,297           9,297
area with taps                 1,740 um2       1,756 um2       1,756 um2
utilization                    66.0%           66.5%           66.5%
=============================  ==============  ==============  ==============

Clock tree figures rest on placement wires, global route figures on
global-route wires, and routed figures on extracted wires, each at one corner
a session. The latest path at SS is ``scan_en`` to the scan-enable pins of the
FIFO entries (``u_fifo.entry``), through its buffer tree. The latest
register-to-register paths are still those of the pilot correlator
(``u_pilot.tracked_score``) found at placement.

The routed timing was first read as +43 ps at SS with a hold of +5.5 ps at FF.
Extraction had not reached the timer, which then saw no wires. The report and
clock check scripts now write the extracted parasitics to a SPEF file and read
it back, and the figures above agree with sign-off's within 4 ps.
