# setup and hold across the hierarchy in one mode at one corner
# FLAT_NAME names the mode and corner in the report, FLAT_OUT its files

source [file join [file dirname [info script]] flat_load.tcl]

# a partition read as a cell would leave its registers out
set partitions [get_cells -filter "ref_name == fau_lane" *]
if {![llength $partitions] || ![llength [get_cells -quiet [get_full_name [lindex $partitions 0]]/*]]} {
  error "flat: the partitions are not read as netlists"
}

set name $::env(FLAT_NAME)
set out $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out.setup_paths
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out.hold_paths
check_setup -verbose > $out.check_setup

# the latest and the shortest path through the partitions' edges, each way
set file [open $out.crossing w]
foreach direction {input output} {
  set edge [get_pins -of_objects $partitions -filter "direction == $direction"]
  foreach delay {max min} {
    with_output_to_variable text { report_checks -path_delay $delay -through $edge -fields {slew cap} -digits 1 }
    puts $file $text
  }
}
close $file

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "flat: %s setup %.1f ps (total %.1f ps), hold %.1f ps" $name $setup $tns $hold]

# window memories: their inputs, and the registers behind their read data
set memories [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {![llength $memories]} {
  error "flat: no window memory in the design"
}
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && is_clock == 0"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
foreach {label option pins} [list inputs -to $memory_inputs "read data" -through $memory_outputs] {
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "flat: no timed path at the memories' $label"
    }
    lappend slacks [get_property [lindex $ends 0] slack]
  }
  puts [format "flat: %s memory %s setup %.1f ps, hold %.1f ps" $name $label {*}$slacks]
  set setup [expr {min($setup, [lindex $slacks 0])}]
  set hold [expr {min($hold, [lindex $slacks 1])}]
}

if {$setup < 0 || $hold < 0} {
  puts "flat: FAIL $name"
  exit 1
}
puts "flat: PASS $name"
