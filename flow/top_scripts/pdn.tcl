# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# placed partitions and memories
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set lane_bottoms {}
set lane_tops {}
set memory_left {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    fau_lane {
      lappend lane_bottoms [expr {double([$box yMin]) / $dbu}]
      lappend lane_tops [expr {double([$box yMax]) / $dbu}]
    }
    fakeregfile_128x64 {
      if {[$inst getOrient] eq "R0"} {
        lappend memory_left [expr {double([$box xMin]) / $dbu}]
      }
    }
  }
}
set lane_bottoms [lsort -real $lane_bottoms]
set lane_tops [lsort -real $lane_tops]
set memory_left [lindex [lsort -real $memory_left] 0]

# The horizontal straps follow the partition stack. The M8 pitch is half the
# lane pitch, so that one M8 pair runs along every channel and one over every
# lane, and the M6 pitch is a third of it, with the M6 pairs midway between
# M8 pairs. A stack from M5 to M8 then never meets an M6 strap of the other
# net, which would leave that whole M8 strap without vias.
set lane_pitch [expr {[lindex $lane_bottoms 1] - [lindex $lane_bottoms 0]}]
set channel_middle [expr {([lindex $lane_tops 0] + [lindex $lane_bottoms 1]) / 2}]
set m8_pitch [expr {$lane_pitch / 2}]
set m6_pitch [expr {$lane_pitch / 6}]
set m8_offset [expr {fmod($channel_middle - 1.6 - $core_bottom + 20 * $m8_pitch, $m8_pitch)}]
# The grid starts at its offset, so a pair that would reach into the south
# band from below the core's edge is drawn by a negative offset; without it
# the band's clock root and divider hung on M5 straps 18 um long.
if {$m8_offset - $m8_pitch + 4.0 > 0.27} {
  set m8_offset [expr {$m8_offset - $m8_pitch}]
}
set m6_offset [expr {fmod($channel_middle + $m6_pitch / 2 - 0.192 - $core_bottom + 60 * $m6_pitch, $m6_pitch)}]

# The M9 pitch of 10.8 um puts one VDD and one VSS strap over each memory of
# a pair, which are 8.9 um apart, each strap at least 0.8 um inside its memory.
set m9_offset [expr {fmod($memory_left + 1.63 - $core_left, 10.8)}]

# core grid: rails, M5 and M6 straps, and the M8 and M9 mesh over the whole
# die, whose M9 straps are the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset -extend_to_boundary

# A second, wider M5 pair stands at the strip's east end, beside the memory's
# halo, because the rails of the strip's hold buffers and memory clock drivers
# otherwise reach back 5 um to the pair at the partition's side. Its vias cross
# the strip's M4 tracks at the rails, as that pair's do, so it costs the
# strip's routes no track.
set strip_offset [expr {$memory_left - 0.54 - 0.15 - 0.408 * 1.5 - 0.072 - $core_left}]
add_pdn_stripe -grid top -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset $strip_offset -number_of_straps 1

# The kit's deck allows M6 and M7 no wider than 0.64 um across their
# direction, and V6 cuts no closer than 45 nm, which the via rules' own arrays
# break. Stacks through M6 and M7 therefore take at most six cuts across a
# wide strap, at a pitch of 80 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins meet the M9 straps through via stacks
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fau_lane -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.08 0.08} -max_columns 6 -dont_use_vias {.*widePWR.*}

# window memories
# A memory draws 7.5 mW in 281 um2 at sign-off's workload, about sixty times
# the density of the logic around it, so it has a grid of its own in place of
# the core's straps: M5 pairs every 1.2 um over its M4 rails, 0.5 um clear of
# the pin edge, and narrow M8 pairs every 5.4 um up to the M9 straps above.
# The core's M6 straps give way over the memories, where only the stack pads
# stay on M6. The halo is half a row above and below, where no pins are, so
# that the core's M5 straps still reach the last rail beside the memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid memories -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid memories -layers {M4 M5}
# at an 80 nm pitch three cuts make 192 nm pads, an even multiple of the
# M6 and M7 minimum width, which the deck forbids
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.084 0.084} -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch {0.114 0.114}
