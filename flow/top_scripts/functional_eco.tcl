foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::start_cells {}
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [$inst getPlacementStatus]
}

proc fill_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# fill is recorded, so that it can be given back wherever no new cell lands
set fills {}
foreach inst [$block getInsts] {
  if {[fill_cell $inst]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the patch: new gates and flops, data pins moved to the new cones
source $::env(ECO_EDITS)
puts "functional eco: [llength $eco::new_cells] cells created, [llength $eco::new_flops] of them flops"

# removed flops close their scan chains behind them: what their outputs
# drive outside the old cones (the next flop, lockup latch or scan output)
# takes their scan input instead
set old_cone {}
foreach name $eco::candidates {
  dict set old_cone $name 1
}
set removed_names {}
foreach name $eco::removed_flops {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $old_cone [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach bterm [$output getBTerms] {
    error "functional eco: removed flop $name drives port [$bterm getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend eco::touched [$iterm getNet]
    }
  }
  lappend removed_names $name
  odb::dbInst_destroy $inst
}

# gates left without load, until none is left
set candidates $eco::candidates
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $::start_cells $name]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend eco::touched $net
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [[$other getInst] getName]
          }
        }
      }
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
  }
  set candidates $next
}

set empty_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets [$net getName]
  }
}
foreach name $empty_nets {
  odb::dbNet_destroy [$block findNet $name]
}
set report [open $::env(ECO_OUT)/removed.txt w]
puts $report [join $removed_names \n]
close $report
set report [open $::env(ECO_OUT)/added_flops.txt w]
puts $report [join [lmap flop $eco::new_flops { $flop getName }] \n]
close $report
puts "functional eco: [llength $removed_names] cells removed, [llength $empty_nets] nets left empty and removed"

# first places: the middle of the placed cells that share a net; a new cell
# that sees only new cells waits for them in a later pass
set placed {}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $eco::new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$name ne [$inst getName] && ([dict exists $::start_cells $name] || [dict exists $placed $name])} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $eco::new_cells]} {
  error "functional eco: [expr {[llength $eco::new_cells] - [dict size $placed]}] new cells share no net with a placed cell"
}

# every start cell stays where it stands while new cells are legalized
proc hold_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [dict get $::start_cells $name]
    }
  }
}

# every net of a cell that the ECO placed
proc new_cell_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

proc reroute {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    if {[catch {$net getName} name] == 0 && [$net getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1
}

# the pins of every signal net and the master and place of every new cell,
# so that the second routing takes only what the repair changed
proc routed_state {} {
  set block [ord::get_db_block]
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set state net [$net getName] [lsort $pins]
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set state cell [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc changed_nets {before} {
  set after [routed_state]
  set nets {}
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  dict for {name cell} [dict get $after cell] {
    if {![dict exists $before cell $name] || [dict get $before cell $name] ne $cell} {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

set ::rerouted {}

# each new flop on the nearest clock leaf of its domain, at most three new
# flops to a leaf, and right ahead of a flop of that leaf in its scan chain,
# so that it lies inside the chain wherever that flop stands in it; joined
# before the new cells are spread, so that the placer pulls each flop towards
# its leaf
# Joined to the leaf of the nearest flop of its domain instead, 35 clock pins
# broke the 60 ps slew limit at TT. Joined after the spreading, with four
# flops to a leaf, the second target stage missed setup by 228 ps at SS.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "functional eco: clock net [$net getName] has no driver"
}

set leaf_flops {}
foreach {name pairs} $eco::siblings {
  set flop [$block findInst $name]
  lassign [centre $flop] x y
  set choices {}
  foreach pair $pairs {
    set sibling [$block findInst [lindex $pair 0]]
    set leaf [[$sibling findITerm CLK] getNet]
    lassign [centre [leaf_driver $leaf]] leaf_x leaf_y
    lappend choices [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $sibling $leaf]
  }
  set chosen ""
  foreach choice [lsort -integer -index 0 $choices] {
    set leaf_name [[lindex $choice 2] getName]
    if {![dict exists $leaf_flops $leaf_name] || [dict get $leaf_flops $leaf_name] < 3} {
      set chosen $choice
      break
    }
  }
  if {$chosen eq ""} {
    error "functional eco: every clock leaf of $name has three new flops"
  }
  lassign $chosen length sibling leaf
  dict incr leaf_flops [$leaf getName]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
  set scan_in [$sibling findITerm SI]
  set chain [$scan_in getNet]
  set output [[$flop findITerm QN] getNet]
  $scan_in disconnect
  $scan_in connect $output
  [$flop findITerm SI] connect $chain
  lappend eco::touched $chain $output [[$flop findITerm SE] getNet] $leaf
  puts [format "functional eco: %s on %s, %.1f um from its buffer, ahead of %s" $name [$leaf getName] \
    [expr {double($length) / [$block getDefUnits]}] [$sibling getName]]
}

# the new cells spread by the global placer around their first places, the
# start cells locked as obstacles
# Legalized straight from the first places, the new cells piled up in the
# control band, and the incremental global route left 2,413 tracks over
# capacity; spread first, it left 83. At a density of 0.6 the router moved
# about 880 wires of release 1.0 beside the new ones to make way, at 0.45
# about 700, and setup at SS gained 23 ps.
hold_start_cells
global_placement -incremental -density 0.45

detailed_placement
check_placement -verbose
reroute [concat $eco::touched [new_cell_nets]]
set routed [routed_state]

# timing on extracted wires, one scene for each mode and corner
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_OUT)/$name.spef
}
extract placed

set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
define_scene func_slow -mode func -liberty $::env(ECO_SLOW_LIBS)
define_scene func_fast -mode func -liberty $::env(ECO_FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(ECO_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(ECO_FAST_LIBS)
read_spef $::env(ECO_OUT)/placed.spef
set_mode func

proc summary {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "functional eco: %s %s setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
summary placed

# repair sizes and buffers only the cells that the ECO placed and the nets
# that reach them
# Left free, the hold repair also padded about 1,100 ends of release 1.0
# whose slack lay under its margin but above zero, as 1.0 signed them off.
set ::untouched_before {}
foreach inst [$block getInsts] {
  dict set ::untouched_before [$inst getName] [$inst isDoNotTouch]
}
set ::nets_untouched_before {}
foreach net [$block getNets] {
  dict set ::nets_untouched_before [$net getName] [$net isDoNotTouch]
}
proc start_cells_untouched {flag} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setDoNotTouch [expr {$flag || [dict get $::untouched_before $name]}]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::nets_untouched_before $name]} {
      continue
    }
    set eco_net 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
        set eco_net 1
        break
      }
    }
    $net setDoNotTouch [expr {($flag && !$eco_net) || [dict get $::nets_untouched_before $name]}]
  }
}
start_cells_untouched 1
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(TOP_HOLD_OPTIONS)
start_cells_untouched 0
hold_start_cells
detailed_placement
check_placement -verbose
set changed [changed_nets $routed]
puts "functional eco: [llength [lsort -unique $changed]] nets changed by the repair"
reroute $changed

# fill given back where no new cell stands, the rest filled anew
set rows {}
foreach inst [$block getInsts] {
  if {![dict exists $::start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set db [ord::get_db]
set fill_restored 0
set fill_removed {}
foreach record $fills {
  lassign $record name master x y orient
  set cell [$db findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set clash 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_restored
}
filler_placement $::env(ECO_FILL_CELLS)
release_start_cells
global_connect
check_placement -verbose

set report [open $::env(ECO_OUT)/fill_removed.txt w]
puts $report [join $fill_removed \n]
close $report
puts "functional eco: fill cells kept [expr {$fill_restored}], taken out [llength $fill_removed]"

extract final
read_spef $::env(ECO_OUT)/final.spef
summary final

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $::start_cells [$inst getName]] && ![fill_cell $inst]} {
    incr added
  }
}
puts "functional eco: $added cells added, [llength $removed_names] removed, [dict size $::rerouted] nets routed again"

write_db $::env(ECO_OUT)/6_1_fill.odb
