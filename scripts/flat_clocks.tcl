# the specification's clock targets across the hierarchy at one corner, in
# ps: insertion delay, skew per domain, and the gap between a divided clock's
# register and every clk_core register that it exchanges data with
set insertion_limit {clk_core 600 clk_half 700 clk_qtr 700}
set skew_limit 100
set gap_limit 100

source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_NAME)
if {![llength [get_cells -quiet u_lane0/*]]} {
  error "clocks: the partitions are not read as netlists"
}

# arrival of each register's rising clock edge, midway between early and late
set arrival {}
dict for {clock limit} $insertion_limit {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    # a clock generated from this one is counted under its own name
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set time [expr {($early + $late) / 2}]
    dict set arrival [get_full_name $cell] [list $clock $time]
    lappend times $time
    if {![info exists first($clock)] || $time < [lindex $first($clock) 0]} {
      set first($clock) [list $time [get_full_name $cell]]
    }
    if {![info exists last($clock)] || $time > [lindex $last($clock) 0]} {
      set last($clock) [list $time [get_full_name $cell]]
    }
  }
  if {![llength $times]} {
    error "clocks: $clock reaches no register"
  }
  dict set spread $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

set failed {}
dict for {clock limit} $insertion_limit {
  lassign [dict get $spread $clock] least most mean count
  puts [format "clocks: %s %s, %d registers, insertion %.1f to %.1f ps (mean %.1f, limit %d), skew %.1f ps (limit %d)" \
    $corner $clock $count $least $most $mean $limit [expr {$most - $least}] $skew_limit]
  puts "clocks: $corner $clock earliest [lindex $first($clock) 1], latest [lindex $last($clock) 1]"
  if {$most > $limit} {
    lappend failed "$clock insertion"
  }
  if {$most - $least > $skew_limit} {
    lappend failed "$clock skew"
  }
}

# every register pair across a divided clock and clk_core that a path joins,
# found from the divided clock's side in both directions
proc registers_of {cells} {
  set names {}
  foreach cell $cells {
    # the top instance stands for the ports, which end no pair
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend names $name
    }
  }
  lsort -unique $names
}

foreach clock {clk_half clk_qtr} {
  set widest 0.0
  set widest_pair ""
  set pairs 0
  dict for {cell entry} $arrival {
    lassign $entry own time
    if {$own ne $clock} {
      continue
    }
    set data [get_pins -quiet -of_objects [get_cells $cell] -filter "name == D"]
    set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set others {}
    if {[llength $data]} {
      set others [registers_of [get_fanin -to $data -startpoints_only -only_cells]]
    }
    lappend others {*}[registers_of [get_fanout -from $outputs -endpoints_only -only_cells]]
    foreach other [lsort -unique $others] {
      if {![dict exists $arrival $other] || [lindex [dict get $arrival $other] 0] ne "clk_core"} {
        continue
      }
      incr pairs
      set gap [expr {abs([lindex [dict get $arrival $other] 1] - $time)}]
      if {$gap > $widest} {
        set widest $gap
        set widest_pair "$other and $cell"
      }
    }
  }
  puts [format "clocks: %s clk_core to %s, %d register pairs, largest gap %.1f ps (limit %d)%s" \
    $corner $clock $pairs $widest $gap_limit [expr {$widest_pair eq "" ? "" : ", $widest_pair"}]]
  if {!$pairs} {
    lappend failed "no $clock crossing found"
  }
  if {$widest > $gap_limit} {
    lappend failed "$clock gap"
  }
}

if {[llength $failed]} {
  puts "clocks: FAIL [join $failed {, }]"
  exit 1
}
puts "clocks: PASS"
