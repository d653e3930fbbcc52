set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_middle_x [expr {($die_left + $die_right) / 2}]
set die_middle_y [expr {($die_bottom + $die_top) / 2}]

# neighbours four tracks apart on M4 and M5
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

proc place_column {names x middle} {
  set y [on_track [expr {$middle + [llength $names] * 0.192 / 2}]]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024}
    set y [expr {$y - 0.192}]
  }
}

proc place_row {names y left} {
  set x [on_track $left]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    set x [expr {$x + 0.192}]
  }
}

# west: lane inputs, bit 0 at the north end, as lane 0 is the die's northernmost
place_column [concat {lane_valid lane_fault} [port_names lane_data*]] [expr {$die_left + 0.096}] $die_middle_y

# east: shifted words to the SRAM pair
place_column [port_names sym_data*] [expr {$die_right - 0.096}] $die_middle_y

# north, mid-length: clocks side by side under the top's trunk tap
set north_y [expr {$die_top - 0.096}]
set test_pins [concat [port_names scan_in*] scan_en rst_n clk_core clk_half [port_names scan_out*]]
place_row $test_pins $north_y [expr {$die_middle_x - 5 * 0.192}]

# north, east end: configuration and pilot status
set status_pins [concat [port_names cfg_pilot_symbol*] [port_names cfg_pilot_threshold*] [port_names pilot_*]]
place_row $status_pins $north_y [expr {$die_right - 2.0 - [llength $status_pins] * 0.192}]

# south, east end: pop schedule, offset and descriptors, towards the
# advance control and tracker at mid-height
set south_y [expr {$die_bottom + 0.096}]
set control_pins [concat {ef_pop ef_flush ef_push ef_fault ef_overflow ef_underrun} [port_names offset_value*] [port_names desc_*]]
place_row $control_pins $south_y [expr {$die_right - 2.0 - [llength $control_pins] * 0.192}]
