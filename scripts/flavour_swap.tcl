# data cells of a level in a faster flavour, same size and place, in the
# timer only: FLAVOUR L or SL for every data cell, then with SLVT_MARGIN
# the cells of every path below that slack in SLVT, in three rounds

# Clock buffers, clock gates, the clock and reset control and the lockup
# latches keep their flavour, so that the clock arrivals stay those of the
# layout.
proc clock_cell {inst base} {
  expr {[string match ICG* $base] || [regexp {clk|clock|scan_lockup|_trunk|_branch} [get_full_name $inst]]}
}

proc faster {inst to} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> base flavour]} {
    return 0
  }
  if {[dict get {R 0 L 1 SL 2} $flavour] >= [dict get {R 0 L 1 SL 2} $to] || [clock_cell $inst $base]} {
    return 0
  }
  set target [get_lib_cells -quiet */${base}_ASAP7_75t_$to]
  # dont_touch cells refuse a new master
  if {![llength $target] || [catch {replace_cell $inst [lindex $target 0]}]} {
    return 0
  }
  return 1
}

set swapped 0
foreach inst [get_cells -hierarchical *] {
  incr swapped [faster $inst $::env(FLAVOUR)]
}
puts "flavour: $swapped cells to $::env(FLAVOUR)"

# a list written by an earlier session, to take the same cells to another corner
if {[info exists ::env(SLVT_CELLS)] && [file exists $::env(SLVT_CELLS)]} {
  set file [open $::env(SLVT_CELLS)]
  set swapped 0
  foreach name [split [string trim [read $file]] \n] {
    set inst [get_cells -quiet $name]
    if {[llength $inst]} {
      incr swapped [faster $inst SL]
    }
  }
  close $file
  puts "flavour: $swapped cells to SL from $::env(SLVT_CELLS)"
} elseif {[info exists ::env(SLVT_MARGIN)]} {
  set chosen {}
  for {set round 1} {$round <= 3} {incr round} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $::env(SLVT_MARGIN) -group_path_count 200000 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        if {[catch {get_property $point pin} pin]} continue
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set inst [get_cells -of_objects $pin]
          dict set cells [get_full_name $inst] $inst
        }
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      if {[faster $inst SL]} {
        incr swapped
        lappend chosen $name
      }
    }
    puts [format "flavour: round %d, %d cells on paths below %s ps, %d to SL, worst setup %.1f ps" \
      $round [dict size $cells] $::env(SLVT_MARGIN) $swapped [worst_slack -max]]
  }
  if {[info exists ::env(SLVT_CELLS)]} {
    set file [open $::env(SLVT_CELLS) w]
    puts $file [join $chosen \n]
    close $file
  }
}

set counts [dict create rest,R 0 rest,L 0 rest,SL 0 partitions,R 0 partitions,L 0 partitions,SL 0]
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAP|DECAP)} $ref] || ![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} continue
  dict incr counts [expr {[string match u_lane* [get_full_name $inst]] ? "partitions" : "rest"}],$flavour
}
puts "flavour: cells $counts"
