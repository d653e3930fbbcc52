# every supply pin on a supply net, and every macro placed, fixed, inside the
# core and clear of the others; the placed design comes as LEF and DEF

foreach lef $::env(CONNECT_LEFS) {
  read_lef $lef
}
read_def $::env(CONNECT_DEF)

set block [ord::get_db_block]
set failures {}

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "macros $name and $other overlap"
    }
  }
}

foreach failure [lrange $failures 0 19] {
  puts "connect: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "connect: FAIL [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] == 0} {
  puts "connect: PASS $supply_pins supply pins connected, [llength $macros] macros fixed inside the core without overlap"
} else {
  exit 1
}
