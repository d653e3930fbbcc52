# placement regions of the top's bands, after the scan flops are in
# Each region holds its group's cells and admits others, so that port,
# repair and clock buffers can still sit beside them.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# placed macros by lane
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fau_lane" && [regexp {u_lane(\d+)$} $name -> index]} {
    dict set lanes $index [$inst getBBox]
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_ram(\d+)_(lo|hi)} $name -> index half]} {
    dict set memories $index $half [$inst getBBox]
  }
}

proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  return $group
}

# cells by the name of the register or unit they belong to
proc fill_group {group pattern {select {}}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> index]} {
      continue
    }
    if {$select ne "" && ![apply $select $index]} {
      continue
    }
    $group addInst $inst
    incr count
  }
  return $count
}

set word 128
set column 3.24

# cell area of a group, to size its band
proc group_area {group} {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# east output register column, each lane in its own row beside its fec pins
for {set index 0} {$index < $plan_lanes} {incr index} {
  set box [dict get $lanes $index]
  set bottom [expr {[um [$box yMin]] - $plan_channel / 2}]
  set top [expr {[um [$box yMax]] + $plan_channel / 2}]
  set group [make_region output_$index [list [list [expr {$core_right - $column}] [expr {max($bottom, $core_bottom)}] $core_right [expr {min($top, $core_top)}]]]]
  set count [fill_group $group {^u_crossbar\.fec_data\[(\d+)\]} [list bit "expr {\$bit / $word == $index}"]]
  puts "bands: output_$index holds $count cells"
}

# memory output registers beside each lane's memory pair
for {set index 0} {$index < $plan_lanes} {incr index} {
  set box [dict get $memories $index hi]
  set left [expr {[um [$box xMax]] + $plan_row_halo}]
  set group [make_region capture_$index [list [list $left [um [$box yMin]] [expr {$left + $column}] [um [$box yMax]]]]]
  set count [fill_group $group {^u_window\.capture_data\[(\d+)\]} [list bit "expr {\$bit / $word == $index}"]]
  puts "bands: capture_$index holds $count cells"
}

# crossbar band in the east half of the space between the memory registers
# and the output column, centred between lanes 3 and 4
# The selects fan out to every row, so the band sits nearer the outputs. The
# band is only as tall as its cells need: the eight read-data words of a bit
# then meet in one place, and the wires from the rows and to the outputs run
# straight to it.
set middle [expr {([um [[dict get $lanes 3] yMin]] + [um [[dict get $lanes 4] yMax]]) / 2}]
set capture_right [expr {[um [[dict get $memories 0 hi] xMax]] + $plan_row_halo + $column}]
set right [expr {$core_right - $column - $plan_row_halo}]
set left [expr {max($capture_right + $plan_row_halo, ($capture_right + $right) / 2)}]
set register_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_window\.read_data\[|^u_crossbar\.(select|pending_select)\[} [string map {\\ {}} [$inst getName]]]} {
    set master [$inst getMaster]
    set register_area [expr {$register_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set half_height [expr {[plan_snap_up [expr {$register_area * $plan_logic_factor / $::env(PLACE_DENSITY) / ($right - $left)}] $plan_row] / 2}]

# Every bit position is a crossbar of its own, from the eight lanes' read-data
# registers of that bit to the eight output registers of that bit, so the
# band is cut into slices of bits side by side, each holding its bits'
# read-data registers and output multiplexers. Left free, the multiplexers
# gathered at the band's east end, and the 1,024 outputs ran to their rows in
# the few um beside the output column, which global routing overflowed.
set slices 8
set slice_bits [expr {$word / $slices}]
set slice_width [expr {($right - $left) / $slices}]

# each multiplexer cell by the bit it serves; the select decoding that
# several bits share stays free
set served {}
foreach inst [$block getInsts] {
  if {![regexp {^u_crossbar\.fec_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    continue
  }
  set data [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
  foreach cell [get_fanin -to $data -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    set slice [expr {$bit % $word / $slice_bits}]
    if {[dict exists $served $name] && [dict get $served $name] != $slice} {
      dict set served $name shared
    } else {
      dict set served $name $slice
    }
  }
}

set count 0
for {set slice 0} {$slice < $slices} {incr slice} {
  set slice_left [expr {$left + $slice * $slice_width}]
  set box [list $slice_left [expr {$middle - $half_height}] [expr {$slice_left + $slice_width}] [expr {$middle + $half_height}]]
  set group [make_region crossbar_$slice [list $box]]
  incr count [fill_group $group {^u_window\.read_data\[(\d+)\]} [list bit "expr {\$bit % $word / $slice_bits == $slice}"]]
  dict for {name owner} $served {
    set inst [$block findInst $name]
    if {$owner eq $slice && $inst ne "NULL"} {
      $group addInst $inst
      incr count
    }
  }
}
puts [format "bands: crossbar holds %d cells in %d slices of %.1f by %.1f um" $count $slices $slice_width [expr {2 * $half_height}]]

# tracker, advance and window control at mid-height, west of the crossbar
# band, where the eight partitions' descriptor pins and memories are nearest
# on average
# Left free, the advance control's registers followed the partitions' push
# pins into the channel between lanes 3 and 4, and the repair buffers of the
# routes through it overfilled that channel five times over.
set control_right [expr {$left - $plan_row_halo}]
set control_left [expr {$capture_right + $plan_row_halo}]
set group [make_region control {}]
set count [fill_group $group {^u_tracker\.(.*)}]
incr count [fill_group $group {^u_advance\.(.*)}]
incr count [fill_group $group {^u_window\.(.*)} {name {expr {![string match capture_data* $name] && ![string match read_data* $name]}}}]

# tracker logic without a name, traced back from the tracker's registers to
# the partitions' pins and the other units' registers
# Left free, about 5,000 of these cells gathered above the band, which held
# only the tracker's registers, and the first global route overflowed by 182
# tracks along the band's north edge.
set tracker_data {}
foreach inst [$group getInsts] {
  if {![string match {u_tracker.*} [$inst getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend tracker_data {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
foreach cell [get_fanin -to $tracker_data -only_cells -flat] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    continue
  }
  $group addInst $inst
  incr count
}

set half_height [expr {[plan_snap_up [expr {[group_area $group] * $plan_logic_factor / $::env(PLACE_DENSITY) / ($control_right - $control_left)}] $plan_row] / 2}]
odb::dbBox_create [$group getRegion] {*}[lmap value [list $control_left [expr {$middle - $half_height}] $control_right [expr {$middle + $half_height}]] { dbu $value }]
puts [format "bands: control holds %d cells in %.1f um" $count [expr {2 * $half_height}]]

# north band: bus registers, configuration, statistics and shadows, with the
# hclk reset synchronizer, over the east region under the bus pins
# A strip across the whole die would spread the counters over 200 um, so the
# band takes the width east of the memories and the depth its cells need.
set group [make_region north {}]
set count [fill_group $group {^u_control\.(.*)}]
incr count [fill_group $group {^u_clock_reset\.(u_hclk_reset_sync.*)}]

set north_right [expr {$core_right - $column - $plan_row_halo}]
set depth [plan_snap_up [expr {[group_area $group] * $plan_logic_factor / $::env(PLACE_DENSITY) / ($north_right - $control_left)}] $plan_row]
set north_bottom [expr {$core_top - $depth}]

odb::dbBox_create [$group getRegion] {*}[lmap value [list $control_left $north_bottom $north_right $core_top] { dbu $value }]

# The band is sized for its registers, with room for their logic. Without
# that logic in the group, the registers gather at the band's lower edge and
# their counters and read multiplexer pile up under it, so that every wire
# between them crosses that edge.
if {[info exists ::env(PLAN_NORTH_CONES)]} {
  set north_data {}
  foreach inst [$group getInsts] {
    set cell [get_cells [$inst getName]]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend north_data {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  foreach cell [get_fanin -to $north_data -only_cells -flat] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    $group addInst $inst
    incr count
  }
}

puts [format "bands: north holds %d cells in %.1f um" $count $depth]

# south band: test muxes, root gates, dividers and reset synchronizers at the
# foot of the clock trunk
# The hclk test mux stands here too, so that in shift mode scan_clk enters
# every tree at one place and the trees can be matched from there.
set lane_box [dict get $lanes 7]
set trunk [expr {([um [$lane_box xMin]] + [um [$lane_box xMax]]) / 2}]
set group [make_region south [list [list [expr {$trunk - 10.0}] $core_bottom [expr {$trunk + 10.0}] [expr {[um [$lane_box yMin]] - $plan_row_halo}]]]]
# the partitions' registered resets stay free, to sit by their partitions
set count [fill_group $group {^u_clock_reset\.(.*)} {name {expr {![string match u_hclk_reset_sync* $name] && ![string match lane_reset* $name]}}}]
puts "bands: south holds $count cells"
