# the matched insertion delays again, on global routes
# Placement estimates price the trees' long wires higher than routing does,
# so after routing every tree came out some 50 ps earlier than its delay
# chain, and the divider's two flops stood 55 ps behind the rest. Each group
# now moves by whole buffers towards the lowest level that all can reach.

source [file join [file dirname [info script]] clock_groups.tcl]

proc refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::clock_refresh refresh

# the trunk and its delays are kept from repair, and let go while they move
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept [$inst getName]
    $inst setDoNotTouch 0
  }
}
estimate_parasitics -global_routing
global_route -start_incremental

# a group can come down by the delay buffers it has, at about 25 ps each
set step 25.0
set groups [clock_groups]
set target 0.0
dict for {name group} $groups {
  lassign $group pins anchors
  set mean [mean_of $pins]
  set chain [llength [delay_chain $name [lindex $anchors 0]]]
  set target [expr {max($target, $mean - $chain * $step)}]
}
puts [format "clock match: target %.1f ps on global routes" $target]
dict for {name group} $groups {
  lassign $group pins anchors
  match_group $name $pins $anchors $target
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(partitions|clk_core|clk_half|clk_qtr|hclk|divider)_delay} [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
foreach name [lsort -unique $kept] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# the guides were written ahead of this hook
write_guides $::env(RESULTS_DIR)/route.guide
