# port budgets count from the tree from here on
set ::clock_tree_built 1

# mean clock arrival at the registers, midway between early and late
proc mean_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} {
      continue
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$total / $count}
}

# clk_half to clk_core's insertion delay
# the top taps both pins from one trunk, so the divided tree is delayed at its
# root until the two means meet within half a buffer's delay
set delay_cell BUFx4_ASAP7_75t_L
set pin_box [[[ord::get_db_block] findBTerm clk_half] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 1.0}]]
set step 0.0
for {set count 0} {$count < 24} {incr count} {
  set core [mean_arrival clk_core slow]
  set half [mean_arrival clk_half slow]
  puts [format "clock match: clk_core %.1f ps, clk_half %.1f ps, %d delay buffers" $core $half $count]
  if {$core - $half < $step / 2} {
    break
  }
  set buffer [insert_buffer -net [get_nets clk_half] -buffer_cell $delay_cell -location $location \
    -buffer_name clk_half_delay -net_name clk_half_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set step [expr {[mean_arrival clk_half slow] - $half}]
}
detailed_placement

# port budgets from the matched trees, then setup and hold
source $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
