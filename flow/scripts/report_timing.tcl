# timing of a saved stage in one mode at one corner
# REPORT_STAGE is placed (ideal clocks), global (tree and global routes) or
# routed (tree and extracted wires)

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage placed
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}

# extraction reaches the timer through a parasitics file
proc estimate {stage} {
  switch -- $stage {
    placed { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    routed {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $::env(REPORT_OUT).spef
      read_spef $::env(REPORT_OUT).spef
    }
  }
}

# behind the tree, port budgets count from the mean arrival, which needs wires
if {$stage ne "placed"} {
  set ::clock_tree_built 1
  estimate $stage
}
read_sdc $::env(REPORT_SDC)
estimate $stage

set out $::env(REPORT_OUT)
report_tns > $out.tns
report_wns > $out.wns
report_worst_slack -max > $out.setup
report_worst_slack -min > $out.hold
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold_paths
report_check_types -max_slew -max_capacitance -violators > $out.electrical
check_setup -verbose > $out.check_setup

report_worst_slack -max
report_tns
report_worst_slack -min

# a stage is judged before the next one starts
set setup [worst_slack -max]
set hold [worst_slack -min]
if {[info exists ::env(REPORT_SETUP_FLOOR)] && $setup < $::env(REPORT_SETUP_FLOOR)} {
  error "setup slack $setup is under $::env(REPORT_SETUP_FLOOR)"
}
if {[info exists ::env(REPORT_HOLD_FLOOR)] && $hold < $::env(REPORT_HOLD_FLOOR)} {
  error "hold slack $hold is under $::env(REPORT_HOLD_FLOOR)"
}
