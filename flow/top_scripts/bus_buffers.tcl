# port buffers of the bus path that the bands put under its pins
# The buffers come after the bands, so global placement left them between
# the pins and the write-data registers deep in the north band, 30 um from
# the gates they serve. They join the gates' region here and are moved into
# it, where detailed placement legalizes them.

set block [ord::get_db_block]
set group [$block findGroup bus_through]
if {$group ne "NULL"} {
  set members [lmap inst [$group getInsts] { $inst getName }]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count 0
  foreach port [get_ports ahb_*] {
    foreach cell [get_cells -of_objects [get_nets -of_objects $port]] {
      set near 0
      foreach neighbour [get_cells -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]] {
        if {[get_full_name $neighbour] in $members} {
          set near 1
        }
      }
      if {$near} {
        set inst [$block findInst [get_full_name $cell]]
        $group addInst $inst
        $inst setLocation $x $y
        incr count
      }
    }
  }
  puts "bus buffers: $count port buffers moved under their pins"
}
