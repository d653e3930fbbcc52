# clock trunks of the top, built ahead of the tree builder
# clk_core and clk_half each leave their root gate in the south band on a
# trunk that runs north at the partitions' mid-length, on M7, the only layer
# that the partitions leave free. At mid-height a spine
# driver feeds a spine over the stack with a tap in the channel above each
# partition for its clock pin, and a branch feeds the tree of the top's own
# registers in the east region. clk_core has a second branch for the window
# memories. Only the branches are left to the tree builder.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fau_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != $plan_lanes} {
  error "clock trunk: [dict size $lanes] partitions, $plan_lanes expected"
}
set top_box [[dict get $lanes 0] getBBox]
set bottom_box [[dict get $lanes [expr {$plan_lanes - 1}]] getBBox]
set trunk_x [expr {([um [$top_box xMin]] + [um [$top_box xMax]]) / 2}]
set south_y [expr {([um [[$block getCoreArea] yMin]] + [um [$bottom_box yMin]]) / 2}]
set middle_y [expr {([um [[[dict get $lanes 3] getBBox] yMin]] + [um [[[dict get $lanes 4] getBBox] yMax]]) / 2}]

# the east region starts past the memories and their column of output
# registers, 3.24 um wide between halos
set east_x 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set east_x [expr {max($east_x, [um [[$inst getBBox] xMax]] + 2 * $plan_row_halo + 3.24 + 1.0)}]
  }
}

proc root_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock trunk: no root cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock trunk: $name drives no net"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# the two trunks run side by side, either side of the partitions' clock pins
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx4_ASAP7_75t_L
set ::trunk_nets {}
set ::trunk_cells {}
foreach {clock gate offset} {clk_core u_core_gate -2.0 clk_half u_half_gate 2.0} {
  set root [root_net u_clock_reset.$gate.u_cell]
  set x [expr {$trunk_x + $offset}]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set trunk [new_net ${clock}_trunk]
  set spine [new_net ${clock}_spine]
  set east [new_net ${clock}_east]
  foreach iterm $loads {
    $iterm disconnect
  }
  lappend ::trunk_cells [new_buffer $trunk_cell ${clock}_trunk_driver $x $south_y $root $trunk]
  lappend ::trunk_cells [new_buffer $trunk_cell ${clock}_spine_driver $x $middle_y $trunk $spine]
  # the branch buffer stands at the east region's edge, so that only one wire
  # of each clock runs along the middle channel
  lappend ::trunk_cells [new_buffer $branch_cell ${clock}_branch $east_x [expr {$middle_y + $offset}] $trunk $east]
  lappend ::trunk_nets $trunk $spine

  # each partition's tap stands in the channel just above its clock pins
  dict for {index lane} $lanes {
    set tap [new_net ${clock}_tap_$index]
    set y [expr {[um [[$lane getBBox] yMax]] + $plan_row_halo + 0.27}]
    lappend ::trunk_cells [new_buffer $tap_cell ${clock}_tap_buffer_$index $x $y $spine $tap]
    lappend ::trunk_nets $tap
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fau_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
      $iterm connect [$block findNet ${clock}_tap_$index]
    } else {
      $iterm connect $east
    }
  }
  puts [format "clock trunk: %s at x %.2f um, %d loads on its east branch" $clock $x [llength [$east getITerms]]]
}


# the window memories get a clk_core branch of their own, from a buffer
# beside their column at mid-height, so that the tree builder sizes their tree
# for its load; clock matching then sets their lead over the registers
set memory_net [new_net clk_core_memory]
set memory_x 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set memory_x [expr {max($memory_x, [um [[$inst getBBox] xMax]] + $plan_row_halo + 0.54)}]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $memory_net
  }
}
lappend ::trunk_cells [new_buffer $branch_cell clk_core_memory_branch $memory_x $middle_y \
  [$block findNet clk_core_trunk] $memory_net]
puts [format "clock trunk: clk_core memory branch at x %.2f um, %d memory clock pins" $memory_x \
  [expr {[llength [$memory_net getITerms]] - 1}]]

# clk_qtr and hclk serve the north band alone; each root drives a buffer at
# the east region's south-west corner, from where its tree rises through the
# east region and keeps out of the partitions' channels
foreach {clock root} {clk_qtr u_clock_reset.u_qtr_gate.u_cell hclk u_clock_reset.u_hclk_mux.u_cell} {
  set net [root_net $root]
  set east [new_net ${clock}_east]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $east
    }
  }
  lappend ::trunk_cells [new_buffer $branch_cell ${clock}_branch $east_x $south_y $net $east]
}

# the hclk pin stands in the north band and its test mux in the south band,
# so repeaters carry hclk down the east region's west edge to the mux
set mux_pin [[$block findInst u_clock_reset.u_hclk_mux.u_cell] findITerm A1]
set net [$mux_pin getNet]
set pin_box [[$block findBTerm hclk] getBBox]
set feed_top [expr {[um [$pin_box yMin]] - 8.0}]
set feed_points [list [list $east_x $feed_top]]
for {set y [expr {$feed_top - 70.0}]} {$y > $south_y + 35.0} {set y [expr {$y - 70.0}]} {
  lappend feed_points [list $east_x $y]
}
lappend feed_points [list $east_x $south_y] [list [expr {($east_x + [um [lindex [[$mux_pin getInst] getLocation] 0]]) / 2}] $south_y]
$mux_pin disconnect
set count 0
foreach point $feed_points {
  incr count
  set next [new_net hclk_feed_$count]
  lappend ::trunk_cells [new_buffer $branch_cell hclk_feed_buffer_$count {*}$point $net $next]
  set net $next
}
$mux_pin connect $net
puts "clock trunk: hclk carried to its test mux by $count repeaters"

# the tree builder builds the five branches; the trunks stay as they are
set tree_nets {clk_core_east clk_core_memory clk_half_east clk_qtr_east hclk_east}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tree_nets]]
puts "clock trunk: trees on $tree_nets"

global_connect
