# abstract and timing view of the placed partition at one corner
# the constraints have no port drivers, because the top's own cells drive the pins

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name fau_lane_$corner $::env(VIEW_DIR)/fau_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fau_lane.lef
}
