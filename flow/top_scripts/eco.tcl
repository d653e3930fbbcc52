# the last setup and hold misses of the routed top, in both modes at SS and FF
# The layout flow repairs functional mode alone, with scan_en free; shift
# mode times scan_clk through every tree at once and the ports against its
# mean arrival, which leaves a few hold misses at the partitions' inputs and
# in the bus registers. They are repaired here with delay cells on the routed
# database, and only the nets that change are routed again.
# ECO_DB, ECO_OUT (folder), ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_FUNC_SDC,
# ECO_SHIFT_SDC, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_FILL_CELLS,
# PLATFORM_DIR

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
set cells_before [llength [[ord::get_db_block] getInsts]]

# slew and load in both modes
# The layout flow repairs with the scan inputs held constant, so it leaves
# the partitions' chain inputs as the port buffers at the north edge drive
# them, up to 260 um away.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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
write_db $::env(ECO_OUT)/6_1_fill.odb
