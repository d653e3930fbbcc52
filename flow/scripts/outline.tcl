set utilization 0.58
set core_rows 100
set margin_rows 2

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area, each flop at its scan twin's size
# the flops are swapped right after the floorplan, which must still start at
# the target utilization
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core of the lane pitch's height, as long as the area needs
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($cell_area / $utilization / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set margin [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "# %.1f um2 of cells, %d flops as scan flops, at %.0f%%" $cell_area $flops [expr {$utilization * 100}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out

puts [format "outline: %.3f x %.3f um die, %.3f x %.3f um core, %.1f um2 of cells" $die_width $die_height $core_width $core_height $cell_area]
