# macro and pin plan of the top
# Partitions stack on the west edge, lane 0 at the north. Each lane's memory
# pair stands east of its partition in the same row: the low half faces the
# partition, the high half is mirrored to face the east logic. Lane pins meet
# their partition's pins straight across; fec pins leave each lane's row on
# the east edge in the same order.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# the flow sources this file inside a procedure, so the die edges that the
# pin procedures read are global
set die [$block getDieArea]
set ::die_left [um [$die xMin]]
set ::die_right [um [$die xMax]]
set ::die_bottom [um [$die yMin]]
set ::die_top [um [$die yMax]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the placer nudges each macro until its pins lie on their layers' tracks,
# which the router needs to reach them
proc place_macro_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set lanes {}
foreach inst [instances_of fau_lane] {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no lane number"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != $plan_lanes} {
  error "floorplan: [dict size $lanes] partitions, $plan_lanes expected"
}

set memories {}
foreach inst [instances_of fakeregfile_128x64] {
  if {![regexp {u_ram(\d+)_(lo|hi)} [$inst getName] -> index half]} {
    error "floorplan: memory [$inst getName] has no lane and half"
  }
  dict set memories $index $half $inst
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set memory_master [[dict get $memories 0 lo] getMaster]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]

# stack, with any height beyond the plan shared by the two bands
set stack [expr {$plan_lanes * $lane_height + ($plan_lanes - 1) * $plan_channel}]
set spare [expr {$core_top - $core_bottom - $plan_north_band - $plan_south_band - $stack}]
set stack_top [expr {$core_top - $plan_north_band - [plan_snap [expr {$spare / 2}] $plan_row]}]
set lane_x [expr {$::die_left + $plan_west_gap}]
set low_x [expr {$lane_x + $lane_width + $plan_strip}]
set high_x [expr {$low_x + $memory_width + $plan_memory_gap}]

# partitions and their memory pairs, row by row from the north
set rows {}
for {set index 0} {$index < $plan_lanes} {incr index} {
  set lane_y [expr {$stack_top - ($index + 1) * $lane_height - $index * $plan_channel}]
  place_macro_at [dict get $lanes $index] $lane_x $lane_y R0
  dict set rows $index $lane_y

  set memory_y [plan_snap [expr {$lane_y + ($lane_height - $memory_height) / 2}] $plan_row]
  place_macro_at [dict get $memories $index lo] $low_x $memory_y R0
  place_macro_at [dict get $memories $index hi] $high_x $memory_y MY
}

# The router reaches the memory pins on M4 from the side. A via from M5 onto
# a pin overlaps the end of the supply rail beside it, so M5 is kept out of
# each memory's pin column.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [instances_of fakeregfile_128x64] {
  set column {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column left bottom right top
      set column [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
  }
  lassign $column left bottom right top
  odb::dbObstruction_create $block $m5 [expr {$left - [dbu 0.1]}] $bottom [expr {$right + [dbu 0.1]}] $top
}

# pins on the tracks of their layer
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc place_on_edge {name side position} {
  switch -- $side {
    west  { place_pin -pin_name $name -layer M4 -location [list [expr {$::die_left + 0.096}] $position] -pin_size {0.192 0.024} }
    east  { place_pin -pin_name $name -layer M4 -location [list [expr {$::die_right - 0.096}] $position] -pin_size {0.192 0.024} }
    north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::die_top - 0.096}]] -pin_size {0.024 0.192} }
    south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::die_bottom + 0.096}]] -pin_size {0.024 0.192} }
  }
}

# a row of pins centred on a point, four tracks apart
proc place_group {names side centre} {
  set position [on_track [expr {$centre - ([llength $names] - 1) * 0.192 / 2}]]
  foreach name $names {
    place_on_edge $name $side $position
    set position [expr {$position + 0.192}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# height of a partition pin in the die, for a partition in R0
proc pin_height {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin_name"
  }
  set box [$mterm getBBox]
  expr {[um [lindex [$inst getLocation] 1]] + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}
}

# lane inputs on the west edge, straight across from their partition pins;
# the fec outputs of logical lane k leave on the east edge at the same heights
# in row k
set word 128
for {set index 0} {$index < $plan_lanes} {incr index} {
  set inst [dict get $lanes $index]
  for {set bit 0} {$bit < $word} {incr bit} {
    set y [on_track [pin_height $inst "lane_data\[$bit\]"]]
    place_on_edge "lane_data\[[expr {$index * $word + $bit}]\]" west $y
    place_on_edge "fec_data\[[expr {$index * $word + $bit}]\]" east $y
  }
  place_on_edge "lane_valid\[$index\]" west [on_track [pin_height $inst lane_valid]]
  place_on_edge "lane_fault\[$index\]" west [on_track [pin_height $inst lane_fault]]
}

# fec flags at mid-height, in the channel between rows 3 and 4
set middle [expr {[dict get $rows 3] - $plan_channel / 2}]
set flags {fec_valid fec_block_start fec_frame_start fec_aligned}
set y [on_track [expr {$middle + ([llength $flags] - 1) * 0.192 / 2}]]
foreach name $flags {
  place_on_edge $name east $y
  set y [expr {$y - 0.192}]
}

# north band: scan over the partitions' own scan pins at mid-length, the bus
# over the east logic
set lane_middle [expr {$lane_x + $lane_width / 2}]
set east_middle [expr {($high_x + $memory_width + $::die_right) / 2}]
set test_pins [concat {scan_clk scan_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
place_group $test_pins north $lane_middle
set bus_inputs [lsort -dictionary [lmap port [get_ports -filter "direction == input" ahb_*] { get_name $port }]]
set bus_outputs [lsort -dictionary [lmap port [get_ports -filter "direction == output" ahb_*] { get_name $port }]]

place_group [concat $bus_inputs {hclk hresetn} $bus_outputs] north $east_middle

# south band: clock and reset under the partitions' mid-length, where the
# root and the dividers sit at the foot of the trunk
place_group {rst_n clk_core} south $lane_middle
