# clock groups, the last setup misses and every hold miss of the routed top,
# in both modes at SS and FF
# The layout flow repairs setup in functional mode, and mends only the few
# hold misses that its own moves make. Hold is repaired here, on the
# extracted wires of both modes, with delay cells on the routed database, and
# only the nets that change are routed again.
# ECO_DB, ECO_OUT (folder), ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_FUNC_SDC,
# ECO_SHIFT_SDC, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), TOP_HOLD_OPTIONS, ECO_FILL_CELLS,
# LANE_VIEWS, PLATFORM_DIR

foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires reach the timer through a parasitics file; they come
# ahead of the constraints, so that the port budgets take their reference
# registers from the routed trees, and again after them
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_OUT)/$name.spef
  read_spef $::env(ECO_OUT)/$name.spef
}
extract before

# one scene for each mode and corner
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
read_spef $::env(ECO_OUT)/before.spef

proc summary {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

summary before

# setup first, then delay cells where hold misses, in room that the fillers
# give up
remove_fillers
global_route -start_incremental

# the clock groups matched once more, on the extracted wires
# Matched on global-route estimates, the groups came out up to 35 ps apart
# on the extracted wires, the partitions' registers 28 ps behind the top's,
# which every input bit of theirs paid for in hold buffers.
source [file join [file dirname [info script]] clock_groups.tcl]
set_mode func
set ::clock_scene func_slow
proc refresh {} {
  detailed_placement
  foreach net [lsort -unique $::touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::touched_nets {}
  global_route -end_incremental
  detailed_route -verbose 0
  extract retune
  global_route -start_incremental
}
set ::clock_refresh refresh
retune_groups "on extracted wires"
puts [format "eco: %3\$d memories %1\$.1f to %2\$.1f ps ahead of their read-data registers" {*}[memory_leads]]
summary retuned

set cells_before [llength [[ord::get_db_block] getInsts]]

# slew and load in both modes
# The layout flow repairs with the scan inputs held constant, so it leaves
# the partitions' chain inputs as the port buffers at the north edge drive
# them, up to 260 um away. On such a wire the sign-off extraction gave a slew
# 19% above this one's (337 against 284 ps), hence the margin.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(TOP_HOLD_OPTIONS)
detailed_placement
check_placement -verbose
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "eco: $added cells added"

# new and moved cells are routed again; the rest keeps its wires
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect

extract after
summary after

# the last setup misses at the partitions' lane inputs, whose hold cells for
# shift mode leave little room: the top's buffers and delay cells between the
# port and each such pin in the faster flavour ECO_INPUT_FLAVOUR, same size
# and place, so that no wire changes, from the pin back as long as setup
# misses the margin and hold keeps half its margin
proc faster_cell {cell flavour} {
  if {![regexp {^((BUF|HB)\w+)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} {
    return ""
  }
  set target [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
  if {![llength $target] || [catch {replace_cell $cell [lindex $target 0]}]} {
    return ""
  }
  return */${base}_ASAP7_75t_R
}

if {[info exists ::env(ECO_INPUT_FLAVOUR)]} {
  set swapped 0
  set kept_hold [expr {$::env(ECO_HOLD_MARGIN) / 2.0}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fau_lane" *] -filter "direction == input"] {
    if {![string match lane_* [get_property $pin lib_pin_name]]} {
      continue
    }
    set next $pin
    while {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
      set drivers [get_pins -of_objects [get_nets -of_objects $next] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        break
      }
      set cell [get_cells -of_objects $drivers]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set old [faster_cell $cell $::env(ECO_INPUT_FLAVOUR)]
      if {$old ne "" && [get_property $pin slack_min] < $kept_hold} {
        replace_cell $cell [lindex [get_lib_cells $old] 0]
      } elseif {$old ne ""} {
        incr swapped
      }
      set next $inputs
    }
  }
  puts "eco: $swapped cells ahead of partition lane inputs in flavour $::env(ECO_INPUT_FLAVOUR)"
  summary swapped
}

write_db $::env(ECO_OUT)/6_1_fill.odb
