# the specification's insertion delays, skew per domain and the gap at every
# crossing register pair, in ps
set insertion_limit {clk_core 600 clk_half 700}
set skew_limit 100
set gap_limit 100

foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCKS_DB)]} {
  read_db $::env(CLOCKS_DB)
} else {
  foreach lef $::env(CLOCKS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CLOCKS_NETLIST)
  link_design fau_lane
}
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]

# extracted wires reach the timer through a parasitics file, read after the
# constraints because their loads would otherwise be timed without it
if {[info exists ::env(CLOCKS_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CLOCKS_SPEF)
  read_spef $::env(CLOCKS_SPEF)
}

# arrival of each register's rising clock edge, midway between early and late
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clocks: no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2}]
  }
  if {![llength $found]} {
    error "clocks: $clock reaches no register"
  }
  return $found
}

set corner $::env(CLOCKS_CORNER)
set failed {}
dict for {clock limit} $insertion_limit {
  set times [arrivals $clock]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set range $clock [list $least $most]
  puts [format "clocks: %s %s, %d registers, insertion %.1f to %.1f ps (mean %.1f, limit %d), skew %.1f ps (limit %d)" \
    $corner $clock [llength $times] $least $most $mean $limit [expr {$most - $least}] $skew_limit]
  if {$most > $limit} {
    lappend failed "$clock insertion"
  }
  if {$most - $least > $skew_limit} {
    lappend failed "$clock skew"
  }
}

# every pair of a clk_core and a clk_half register, whether a path joins them or not
lassign [dict get $range clk_core] core_least core_most
lassign [dict get $range clk_half] half_least half_most
set gap [expr {max($core_most - $half_least, $half_most - $core_least)}]
puts [format "clocks: %s clk_core to clk_half, largest gap %.1f ps (limit %d)" $corner $gap $gap_limit]
if {$gap > $gap_limit} {
  lappend failed "gap"
}

if {[llength $failed]} {
  puts "clocks: FAIL [join $failed {, }]"
  exit 1
}
puts "clocks: PASS"
