# die of the top from the partition's and the memory's abstracts
# The stack of partitions sets the height; the width is four fifths of it,
# unless the partitions, the memory pair and the east logic need more.

source [file join [file dirname [info script]] plan.tcl]

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}

set db [ord::get_db]
proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no LEF master $name"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size $db fau_lane] lane_width lane_height
lassign [master_size $db fakeregfile_128x64] memory_width memory_height

# height: bands and the stack
set stack [expr {$plan_lanes * $lane_height + ($plan_lanes - 1) * $plan_channel}]
set height [expr {2 * $plan_margin + $plan_north_band + $stack + $plan_south_band}]

# width: west gap, partition, strip, memory pair and east logic
set least_width [expr {2 * $plan_margin + $plan_west_gap + $lane_width + $plan_strip + 2 * $memory_width + $plan_memory_gap + $plan_east_width}]

set width [expr {0.8 * $height}]
if {$width < $least_width} {
  set width $least_width
  set height [expr {1.25 * $width}]
}
set width [plan_snap_up $width $plan_site]
set height [plan_snap_up $height $plan_row]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "# partition %.3f x %.3f um, stack %.3f um high, least width %.3f um" $lane_width $lane_height $stack $least_width]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $plan_margin $plan_margin [expr {$width - $plan_margin}] [expr {$height - $plan_margin}]]
close $out

puts [format "outline: %.3f x %.3f um (height to width %.3f), partition %.3f x %.3f um" $width $height [expr {$height / $width}] $lane_width $lane_height]
