# setup and hold of one level in one mode at one corner, on the hand-off's
# extracted wires: worst and total slack, the worst slack at each port bus,
# and the ten worst paths each way

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# wires before the constraints, so that the port budgets count from the mean
# arrival behind the trees, and again after them, because their loads drop
# the wires
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

set name $::env(TIMING_NAME)
set out [open $::env(TIMING_OUT) w]
puts $out "$name: setup and hold in ps, on [file tail $::env(TIMING_SPEF)] and [file tail $::env(TIMING_SDC)]"
puts $out ""

# summary
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $out [format "setup  worst %9.1f  total negative %9.1f" $setup [total_negative_slack -max]]
puts $out [format "hold   worst %9.1f  total negative %9.1f" $hold [total_negative_slack -min]]
puts $out ""

# clock sources are no data ports
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

# worst slack of the paths that start or end at each port bus
proc worst_of {option ports delay} {
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "untimed"
  }
  format %.1f $worst
}

set buses {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$port_name in $sources || $direction ni {input output}} {
    continue
  }
  regsub {\[[0-9]+\]$} $port_name {} bus
  dict lappend buses [list $bus $direction] $port
}
puts $out [format "%-24s %-6s %5s %10s %10s" port dir bits setup hold]
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key bus direction
  set ports [dict get $buses $key]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $out [format "%-24s %-6s %5d %10s %10s" $bus $direction [llength $ports] \
    [worst_of $option $ports max] [worst_of $option $ports min]]
}
puts $out ""

# ten worst paths each way, whatever their group, listed and then in full
set count 10
foreach {delay label} {max setup min hold} {
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  dict set worst $delay $ends
  puts $out "ten worst $label paths"
  puts $out [format "%9s  %-10s %-10s  %s" slack launch capture "startpoint -> endpoint"]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [format "%9.1f  %-10s %-10s  %s -> %s" [get_property $end slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $out ""
}
close $out

# the same paths in full, in the report format that report_checks sets
foreach delay {max min} {
  with_output_to_variable ignored { report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 }
  with_output_to_variable text {
    foreach end [dict get $worst $delay] {
      sta::report_path_end $end
    }
  }
  set out [open $::env(TIMING_OUT) a]
  puts $out $text
  close $out
}

puts [format "timing: %s setup %.1f ps, hold %.1f ps" $name $setup $hold]
