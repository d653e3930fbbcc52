Lane partition: elastic FIFO depth
==================================

The FIFO depth is the one parameter that moves the partition's size, and the
plan sets it at the first synthesis to come nearest the estimate of 19,000
cells per partition. The partition was synthesized at 1.0 GHz against its
functional constraints, with registers kept by name and clock gates on the
register enables, at three depths.

=========  ======  =========  ============
EF_DEPTH   cells   registers  area (um2)
=========  ======  =========  ============
4          5,279   1,782      923.7
8          6,029   2,297      1,122.9
12         6,893   2,811      1,325.1
=========  ======  =========  ============

Every depth meets the clock by the synthesis estimate. Each entry adds about
200 cells, 128 flops and their clock gates among them, so even the largest legal
depth stays near a third of the estimate. The depth is set to 12, the RTL's
default, which is nearest. The plan's estimate and outline
(about 185 um by 28 um) are too large by the same factor: the partition
comes out at 98.82 um by 28.08 um at 58% utilization.

A depth of 12 is no power of two, so the FIFO's 4-bit read pointer could
address entries 12 to 15. It never does, as the pointer wraps at 11, but the
reference netlist of the equivalence check gives x there, which the job
allows for.
