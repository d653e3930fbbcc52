set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band [expr {4 * $dbu}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set lockup_latch [$db findMaster DLLx1_ASAP7_75t_L]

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

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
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

# the clock port behind clock gates and buffers
proc clock_port {net} {
  for {set step 0} {$step < 16} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc compare_keys {a b} {
  foreach p [lindex $a 0] q [lindex $b 0] {
    if {$p != $q} {
      return [expr {$p < $q ? -1 : 1}]
    }
  }
  return 0
}

# out from the scan pins at mid-length along the north half and back along
# the south half, snaking across bands of four microns
proc chain_order {flops middle_x middle_y band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set step [expr {abs($x - $middle_x) / $band}]
    set height [expr {$step % 2 ? $y : -$y}]
    if {$y >= $middle_y} {
      lappend keyed [list [list 0 $step $height] $inst]
    } else {
      lappend keyed [list [list 1 [expr {-$step}] $height] $inst]
    }
  }
  lmap item [lsort -command compare_keys $keyed] { lindex $item 1 }
}

# a bit of a bus gives its new cells and nets names without brackets, which
# the parasitics files would otherwise read as bus bits and leave unannotated
proc plain_name {port} {
  string map {\[ _ \] {}} $port
}

# the port's input buffer, made if the port has none
proc chain_input {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [input_pins $net] {
    if {[is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set box [$bterm getBBox]
  set buffer [new_cell $block $master [plain_name $port]_buffer [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $net
  set out [new_net $block [plain_name $port]_buffered]
  [$buffer findITerm Y] connect $out
  return $out
}

# the input of the port's output buffer, made if the port has none
proc chain_output {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    return $input
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set box [$bterm getBBox]
  set buffer [new_cell $block $master [plain_name $port]_buffer [$box xMin] [$box yMin]]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# flops by clock
set core_flops {}
set half_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk_core { lappend core_flops $inst }
    clk_half { lappend half_flops $inst }
    default { error "scan: [$inst getName] is clocked from '$clock'" }
  }
}

# chain 0 takes the west clk_core flops, chain 1 the east ones and then the
# clk_half flops, so that both hold half of all flops
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]]
set west_count [expr {([llength $core_flops] + [llength $half_flops]) / 2}]
set west [lmap item [lrange $by_x 0 [expr {$west_count - 1}]] { lindex $item 1 }]
set east [lmap item [lrange $by_x $west_count end] { lindex $item 1 }]
set chains [list [chain_order $west $middle_x $middle_y $band] [chain_order $east $middle_x $middle_y $band]]

# a lockup latch on the clk_core tree holds the last clk_core flop's bit
# through the high phase, where the chain passes to the clk_half tree
set half_order [chain_order $half_flops $middle_x $middle_y $band]
set lockup ""
if {[llength $half_order]} {
  lassign [centre [lindex $half_order 0]] x y
  set lockup [new_cell $block $lockup_latch scan_lockup_1 $x $y]
  [$lockup findITerm CLK] connect [[[lindex $chains 1 end] findITerm CLK] getNet]
  lset chains 1 [concat [lindex $chains 1] [list $lockup] $half_order]
}

# stitch, QN to SI
foreach chain $chains index {0 1} {
  set net [chain_input $block scan_in\[$index\] $port_buffer]
  foreach inst $chain {
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $net
      set net [new_net $block scan_lockup_1_q]
      [$inst findITerm Q] connect $net
      continue
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  [chain_output $block scan_out\[$index\] $port_buffer] connect $net
  puts "scan: chain $index holds [llength $chain] cells"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# scan_en tree: levels of buffers over clusters of at most 24 pins, added
# until no net of the tree drives more, over what placement has buffered
proc clusters {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads [input_pins $enable_net]
if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set level 0
while {[llength [input_pins $enable_net]] > 24} {
  incr level
  set pins [lmap iterm [input_pins $enable_net] { concat [list $iterm] [centre [$iterm getInst]] }]
  set count 0
  foreach group [clusters $pins 24] {
    incr count
    set xs [lmap pin $group { lindex $pin 1 }]
    set ys [lmap pin $group { lindex $pin 2 }]
    set buffer [new_cell $block $tree_buffer scan_enable_${level}_$count \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set leaf [new_net $block scan_enable_${level}_$count]
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $leaf
    }
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $enable_net
  }
  puts "scan: scan_en level $level of $count buffers"
}
puts "scan: scan_en root drives [llength [input_pins $enable_net]] pins"

# the new buffers and latches join the supply nets
global_connect
