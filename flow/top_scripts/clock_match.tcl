# after the tree builder: every ratio clock and the memories matched to one
# insertion delay, then timing repair against the tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_groups.tcl]
set ::clock_refresh {estimate_parasitics -placement}

estimate_parasitics -placement
set groups [clock_groups]
set means {}
dict for {name group} $groups {
  dict set means $name [mean_of [lindex $group 0]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock match: target %.1f ps, the mean of the latest group" $target]
dict for {name group} $groups {
  lassign $group pins anchors
  match_group $name $pins $anchors $target
}
detailed_placement
estimate_parasitics -placement
puts [format "clock match: %3\$d memories %1\$.1f to %2\$.1f ps ahead of their read-data registers" {*}[memory_leads]]

# the trunk, its taps and the delays stay as built
set delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(partitions|clk_core|memories|clk_half|clk_qtr|hclk|divider)_delay} [$inst getName]]} {
    lappend delay_cells [$inst getName]
  }
}
set_dont_touch [concat [lmap inst $::trunk_cells { $inst getName }] $delay_cells]

# port budgets from the matched trees, then setup; hold waits for the
# routed ECO
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
