# timing of a saved stage in one mode at one corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
