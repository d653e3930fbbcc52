# after the tree builder: memories onto the register tree, every ratio clock
# matched to one insertion delay, then timing repair against the tree

set block [ord::get_db_block]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source [file join [file dirname [info script]] clock_groups.tcl]
set ::clock_refresh {estimate_parasitics -placement}

# each memory gets a leaf buffer of its own beside its clock pins, on the
# register tree of the memory output registers next to it, at the depth
# whose arrival leads those registers by about 120 ps at SS
# A memory clocked with the registers around it needs some 3,900 hold
# buffers on its inputs: the partition's output registers launch the write
# data a few ps after the common edge, and the model asks 50 ps of hold. The
# lead covers that at FF, and at SS stays under the 196 ps that the memory's
# own clock to output gives the read data into the registers.
set memory_lead 120.0
estimate_parasitics -placement
set capture_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_window.capture_data*} [string map {\\ {}} [$inst getName]]]} {
    lappend capture_pins [$inst findITerm CLK]
  }
}
set memories [lsort -unique [lmap item $::memory_clock_pins { lindex $item 0 }]]
set leads {}
foreach name $memories {
  set inst [$block findInst $name]
  lassign [centre_of [[$inst findITerm rclk] getBBox]] x y
  set best ""
  foreach candidate $capture_pins {
    lassign [centre_of [$candidate getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }

  # up the tree from the registers' leaf buffer to the branch
  set leaf_driver [[$best getNet] getFirstOutput]
  set leaf_time [arrival [get_pins [[$leaf_driver getInst] getName]/A] clk_core]
  set driver [$leaf_driver getInst]
  set source [[$driver findITerm A] getNet]
  set lead 0.0
  while {[$source getName] ne "clk_core_east"} {
    set upper [[$source getFirstOutput] getInst]
    set upper_time [arrival [get_pins [$upper getName]/A] clk_core]
    if {abs($leaf_time - $upper_time - $memory_lead) >= abs($lead - $memory_lead)} {
      break
    }
    set lead [expr {$leaf_time - $upper_time}]
    set source [[$upper findITerm A] getNet]
  }
  dict set leads $name $lead

  set leaf [odb::dbNet_create $block ${name}_clock]
  $leaf setSigType CLOCK
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_clock_driver]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $leaf
  }
  lappend ::trunk_cells $buffer
}

# tree buffers that now also drive memories' leaf buffers
# The builder sized each for its own few loads. Ten memory drivers over the
# die's height on one BUFx4 gave a 198 ps slew, and its whole subtree arrived
# 100 ps behind the rest of clk_core.
set widened {}
foreach name $memories {
  set upper [[[[$block findInst ${name}_clock_driver] findITerm A] getNet] getFirstOutput]
  set driver [$upper getInst]
  if {![string match clkbuf_* [$driver getName]] || [$driver getName] in $widened} {
    continue
  }
  regsub {^BUFx[0-9a-z]+_} [[$driver getMaster] getName] {BUFx24_} strong
  $driver swapMaster [[ord::get_db] findMaster $strong]
  lappend widened [$driver getName]
}
puts "clock match: [llength $widened] tree buffers widened for the memories' drivers"
global_connect
detailed_placement
estimate_parasitics -placement
set lead_values [dict values $leads]
puts [format "clock match: %d memories on the register tree, %.0f to %.0f ps ahead of their output registers" \
  [llength $memories] [tcl::mathfunc::min {*}$lead_values] [tcl::mathfunc::max {*}$lead_values]]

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

# the trunk, its taps and the delays stay as built
set delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(partitions|clk_core|clk_half|clk_qtr|hclk|divider)_delay} [$inst getName]]} {
    lappend delay_cells [$inst getName]
  }
}
set_dont_touch [concat [lmap inst $::trunk_cells { $inst getName }] $delay_cells]

# port budgets from the matched trees, then setup and hold
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
