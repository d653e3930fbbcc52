# floorplan sizes of the top in um, shared by the outline and the floorplan
# Rows are 0.27 um and sites 0.054 um, so every size is a whole number of them.

# die edge to core, and die edge to the partitions' west side (input buffers)
set plan_margin 1.08
set plan_west_gap 4.05

# partition stack: 30 rows between partitions, for the clock taps and the
# buffers of the nets that cross
set plan_channel 8.1

# bands above and below the stack
set plan_north_band 8.1
set plan_south_band 5.4

# partition to its first memory, and between the two memories of a lane
# The strip holds the hold buffers of the memory inputs and every route
# between the partition's east pins, the memory's west pins and the channels;
# at 2.16 um its routes overflowed, so it takes 6.48 um.
set plan_strip 6.48
set plan_memory_gap 0.54

# least width east of the memories: read-data registers, crossbar and the
# output register column
set plan_east_width 24.0

# a band's registers take about a third of its cells' area: the multiplexers,
# counters and compares beside them and their buffers take the rest
set plan_logic_factor 3.0

# halo of standard cell rows around every macro
set plan_row_halo 0.54

set plan_site 0.054
set plan_row 0.27
set plan_lanes 8

proc plan_snap {value step} {
  expr {round($value / $step) * $step}
}

proc plan_snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
