# scan chains of the top by location, after the first global placement
# The top's flops go on scan_in[19:16] and scan_out[19:16] in four chains of
# equal length, ordered by clock root (hclk, clk_qtr, clk_half, the divider's
# muxed clock, clk_core) and, within a root, in a serpentine over bands of
# four microns from north to south. A lockup latch on the launching clock
# stands wherever a chain passes from one root to the next. The partitions'
# chains are wired to scan_in and scan_out[15:0] in the RTL.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {4 * $dbu}]
set first_chain 16
set chains 4
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# the cells whose outputs are the clock roots, by name in the netlist
set roots {
  u_clock_reset.u_hclk_mux.u_cell hclk
  u_clock_reset.u_qtr_gate.u_cell clk_qtr
  u_clock_reset.u_half_gate.u_cell clk_half
  u_clock_reset.u_core_mux.u_cell clk_core_muxed
  u_clock_reset.u_core_gate.u_cell clk_core
}
set ::root_order [dict values $roots]
set ::root_cells $roots

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the root behind clock gates and buffers
proc clock_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::root_cells $name]} {
      return [dict get $::root_cells $name]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# serpentine from north to south over bands of the given height
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {-$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# flops by clock root
set by_root {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock root found for [$inst getName]"
  }
  dict lappend by_root $root $inst
}

set ordered {}
foreach root $::root_order {
  if {![dict exists $by_root $root]} {
    continue
  }
  set flops [dict get $by_root $root]
  puts "scan: [llength $flops] flops on $root"
  foreach inst [serpentine $flops $band] {
    lappend ordered [list $root $inst]
  }
}

# four chains of equal length
set total [llength $ordered]
set length [expr {($total + $chains - 1) / $chains}]
set pieces {}
for {set index 0} {$index < $chains} {incr index} {
  lappend pieces [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}

# chain ends
# In functional mode the last flop of a chain drives its scan output against
# the fec outputs' budget, so each chain ends on the free flop nearest its
# pin, wherever it stood. A synchronizer's first stage never ends a chain.
proc distance_to {inst box} {
  lassign [centre $inst] x y
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

for {set index 0} {$index < $chains} {incr index} {
  set box [[$block findBTerm "scan_out\[[expr {$first_chain + $index}]\]"] getBBox]
  set best ""
  set best_distance 0
  for {set other 0} {$other < $chains} {incr other} {
    set piece [lindex $pieces $other]
    # the ends already chosen stay where they are
    set free [expr {$other < $index ? [llength $piece] - 1 : [llength $piece]}]
    for {set position 0} {$position < $free} {incr position} {
      set inst [lindex $piece $position 1]
      if {[regexp {sync[^.]*\.capture} [$inst getName]]} {
        continue
      }
      set distance [distance_to $inst $box]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $other $position]
        set best_distance $distance
      }
    }
  }
  lassign $best other position
  set item [lindex $pieces $other $position]
  lset pieces $other [lreplace [lindex $pieces $other] $position $position]
  lset pieces $index [concat [lindex $pieces $index] [list $item]]
  puts [format "scan: chain %d ends on %s, %.1f um from its pin" [expr {$first_chain + $index}] \
    [[lindex $item 1] getName] [expr {double($best_distance) / $dbu}]]
}

# scan in: the port's buffer, made if the port has none
proc chain_input {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set box [$bterm getBBox]
  set buffer [new_cell $block $master [string map {[ _ ] {}} $port]_buffer [$box xMin] [$box yMin]]
  set loads [input_pins $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set out [new_net $block [string map {[ _ ] {}} $port]_buffered]
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm connect $out
  }
  return $out
}

# scan out: the input of the port's buffer, made if the port has none
proc chain_output {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    return $input
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set box [$bterm getBBox]
  set buffer [new_cell $block $master [string map {[ _ ] {}} $port]_buffer [$box xMin] [$box yMin]]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# the partitions' chains enter through buffers of their own too, since the
# layout flow buffers no input under case analysis
for {set index 0} {$index < $first_chain} {incr index} {
  chain_input $block "scan_in\[$index\]" $port_buffer_master
}

# stitch, with a lockup latch on the launching flop's clock where the root changes
# The latch stands beside the launching flop, so that it adds no length to
# that flop's clock net; a chain end moved to the north would otherwise drag
# a root clock net across the die.
set lockups 0
for {set index 0} {$index < $chains} {incr index} {
  set piece [lindex $pieces $index]
  set port_index [expr {$first_chain + $index}]
  set net [chain_input $block "scan_in\[$port_index\]" $port_buffer_master]
  set previous ""
  set previous_flop ""
  foreach item $piece {
    lassign $item root inst
    if {$previous ne "" && $root ne $previous} {
      incr lockups
      lassign [centre $previous_flop] x y
      set lockup [new_cell $block $lockup_master scan_lockup_$lockups $x $y]
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [new_net $block scan_lockup_${lockups}_q]
      [$lockup findITerm Q] connect $net
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block scan_[string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]_qn]
      [$inst findITerm QN] connect $net
    }
    set previous $root
    set previous_flop $inst
  }
  [chain_output $block "scan_out\[$port_index\]" $port_buffer_master] connect $net
  puts "scan: chain $port_index holds [llength $piece] flops"
}
puts "scan: $lockups lockup latches"

# tie cells left without loads
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# scan enable tree: clusters of at most 24 pins by bisection, level by level
proc clusters {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads [input_pins $enable_net]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set level 0
while {1} {
  set pins {}
  foreach iterm [input_pins $enable_net] {
    lassign [centre [$iterm getInst]] x y
    lappend pins [list $iterm $x $y]
  }
  if {[llength $pins] <= 24} {
    break
  }
  incr level
  set count 0
  foreach group [clusters $pins 24] {
    incr count
    set xs [lmap pin $group { lindex $pin 1 }]
    set ys [lmap pin $group { lindex $pin 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [new_cell $block $buffer_master scan_enable_${level}_$count $x $y]
    set leaf [new_net $block scan_enable_${level}_$count]
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $enable_net
  }
  puts "scan: scan_en level $level has $count buffers"
}

# the new buffers and latches join the supply nets
global_connect
